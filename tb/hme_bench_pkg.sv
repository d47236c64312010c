`timescale 1ns/1ps

package hme_bench_pkg;

  localparam int LATENCY_CYCLES = 40;
  localparam int BEAT_BYTES = 64;
  localparam int PARSE_BYTES = 128;
  localparam int MAX_RECORDS = 8;
  localparam int FCS_BYTES = 4;
  localparam int GAP_BYTES = 20;

  localparam int TABLE_STATE = 0;
  localparam int TABLE_POLICY = 1;
  localparam int TABLE_PROFILE = 2;

  localparam int KIND_OTHER = 0;
  localparam int KIND_IPV4 = 1;
  localparam int KIND_IPV6 = 2;
  localparam int KIND_UDP = 3;

  localparam int DROP_NONE = 0;
  localparam int DROP_PARSE = 1;
  localparam int DROP_CONTEXT = 2;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_COMMAND = 12'h008;
  localparam bit [11:0] REG_DATA0 = 12'h020;
  localparam bit [11:0] REG_RX_FRAMES = 12'h040;
  localparam bit [11:0] REG_TX_FRAMES = 12'h044;
  localparam bit [11:0] REG_DROP_NO_CONTEXT = 12'h048;
  localparam bit [11:0] REG_DROP_PARSE = 12'h04C;
  localparam bit [11:0] REG_INTERFACE_ERRORS = 12'h050;
  localparam bit [11:0] REG_STRIP_ERRORS = 12'h054;
  localparam bit [31:0] ID_VALUE = 32'h484D4501;

  localparam int COUNTER_RX = 0;
  localparam int COUNTER_TX = 1;
  localparam int COUNTER_NO_CONTEXT = 2;
  localparam int COUNTER_PARSE = 3;
  localparam int COUNTER_INTERFACE = 4;
  localparam int COUNTER_STRIP = 5;
  localparam int COUNTERS = 6;

  typedef struct packed {
    bit        valid;
    bit [5:0]  next;
    bit [15:0] mask;
    bit [15:0] value;
  } candidate_t;

  typedef struct packed {
    bit [15:0]           reserved;
    bit [5:0]            loop_next;
    bit [1:0]            kind;
    bit                  leaf;
    bit [5:0]            default_next;
    candidate_t [3:0]    candidate;
    bit [15:0]           loop_mask;
    bit [15:0]           loop_value;
    bit [4:0]            loop_offset;
    bit                  loop_enable;
    bit [7:0]            length_base;
    bit [1:0]            length_scale;
    bit [2:0]            length_shift;
    bit [7:0]            length_mask;
    bit [4:0]            length_offset;
    bit [4:0]            key_offset;
  } state_entry_t;

  typedef struct packed {
    bit [7:0]  reserved_high;
    bit [16:0] reserved_low;
    bit [9:0]  truncate_length;
    bit [1:0]  truncate_mode;
    bit [5:0]  strip_length;
    bit [5:0]  strip_start;
    bit        strip_last;
    bit [5:0]  strip_state;
    bit        strip_enable;
    bit        mask_enable;
    bit [5:0]  profile;
  } policy_entry_t;

  typedef struct packed {
    bit [7:0] reserved;
    bit [7:0] length;
    bit [7:0] start;
    bit       enable;
    bit       last;
    bit [5:0] state;
  } rule_t;

  typedef rule_t [7:0] profile_t;

  typedef struct packed {
    bit         valid;
    bit         sop;
    bit         eop;
    bit [5:0]   empty;
    bit [8:0]   policy;
    bit [511:0] data;
  } beat_t;

  typedef enum int {
    H_ETH, H_VLAN, H_MPLS, H_IPV4, H_IPV6, H_UDP, H_TCP, H_VXLAN, H_PAYLOAD
  } header_e;

  localparam int HEADER_TYPES = 9;

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  // xorshift64*, so runs repeat whatever the simulator seeds
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = next();
      return value;
    endfunction

    function bit [511:0] beat();
      bit [511:0] value;
      for (int i = 0; i < 16; i++) value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // table encoding

  function automatic candidate_t candidate(bit [15:0] value, bit [15:0] mask, int next);
    candidate_t result;
    result.valid = 1;
    result.next = 6'(next);
    result.mask = mask;
    result.value = value;
    return result;
  endfunction

  function automatic policy_entry_t policy_pass(int profile);
    policy_entry_t policy;
    policy = '0;
    policy.profile = 6'(profile);
    return policy;
  endfunction

  function automatic rule_t rule(int state, bit last, int start, int length);
    rule_t result;
    result = '0;
    result.state = 6'(state);
    result.last = last;
    result.enable = 1;
    result.start = 8'(start);
    result.length = 8'(length);
    return result;
  endfunction

  // parse graph built from the protocols that the bench generates
  class parse_graph;
    int state_of[HEADER_TYPES];
    bit leaf_of[HEADER_TYPES];
    bit [255:0] entry[64];
    bit used[64];

    function void clear();
      for (int i = 0; i < 64; i++) begin
        entry[i] = '0;
        used[i] = 0;
      end
    endfunction

    function void place(header_e header, state_entry_t value);
      entry[state_of[header]] = value;
      used[state_of[header]] = 1;
    endfunction

    function int state(header_e header);
      return state_of[header];
    endfunction

    // the reference graph: Ethernet, 802.1Q and 802.1ad, MPLS, IPv4, IPv6,
    // UDP, TCP, VXLAN with inner Ethernet on state 0, and a payload leaf
    function void build_standard();
      int numbers[HEADER_TYPES] = '{0, 1, 2, 3, 4, 5, 6, 7, 9};
      for (int i = 0; i < HEADER_TYPES; i++) begin
        state_of[i] = numbers[i];
        leaf_of[i] = (i == H_TCP) || (i == H_PAYLOAD);
      end
      build(null);
    endfunction

    // same protocols with shuffled state numbers, candidate order, decoys,
    // other leaves and other but equal length encodings
    function void build_random(random_source source);
      int pool[$];
      for (int i = 1; i < 64; i++) pool.push_back(i);
      state_of[H_ETH] = 0;
      for (int i = 1; i < HEADER_TYPES; i++) begin
        int pick = source.below(pool.size());
        state_of[i] = pool[pick];
        pool.delete(pick);
      end
      for (int i = 0; i < HEADER_TYPES; i++) leaf_of[i] = (i == H_TCP) || (i == H_PAYLOAD);
      leaf_of[H_UDP] = source.chance(25);
      leaf_of[H_IPV6] = source.chance(15);
      leaf_of[H_IPV4] = !leaf_of[H_IPV6] && source.chance(15);
      build(source);
    endfunction

    function candidate_t decoy(random_source source);
      candidate_t result;
      result.value = 16'(source.next());
      result.mask = 16'(source.next());
      result.next = 6'(source.next());
      result.valid = 0;
      return result;
    endfunction

    function state_entry_t shape(random_source source, state_entry_t value, candidate_t options[$], int default_next);
      int order[$];
      state_entry_t result = value;
      for (int i = 0; i < 4; i++) order.push_back(i);
      if (source != null) begin
        for (int i = 3; i > 0; i--) begin
          int j = source.below(i + 1);
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
        result.reserved = 16'(source.next());
      end
      for (int i = 0; i < 4; i++) begin
        if (i < options.size()) result.candidate[order[i]] = options[i];
        else if (source != null) result.candidate[order[i]] = decoy(source);
        else result.candidate[order[i]] = '0;
      end
      result.default_next = 6'(default_next);
      return result;
    endfunction

    function void fixed_length(random_source source, ref state_entry_t value, input int bytes, input int key_offset);
      value.length_base = 8'(bytes);
      value.length_mask = 0;
      value.length_offset = 5'(key_offset);
      value.length_shift = 0;
      value.length_scale = 0;
      if (source != null) begin
        value.length_offset = 5'(source.below(4));
        value.length_shift = 3'(source.next());
        value.length_scale = 2'(source.next());
      end
    endfunction

    function void build(random_source source);
      state_entry_t value;
      candidate_t options[$];
      int payload = state_of[H_PAYLOAD];
      clear();

      // ethernet, with 802.1ad on the loop field as a fifth successor
      value = '0;
      value.key_offset = 12;
      fixed_length(source, value, 14, 12);
      value.loop_enable = 1;
      value.loop_offset = 12;
      value.loop_value = 16'h88A8;
      value.loop_mask = 16'hFFFF;
      value.loop_next = 6'(state_of[H_VLAN]);
      options = '{};
      options.push_back(candidate(16'h8100, 16'hFFFF, state_of[H_VLAN]));
      options.push_back(candidate(16'h8847, 16'hFFFF, state_of[H_MPLS]));
      options.push_back(candidate(16'h0800, 16'hFFFF, state_of[H_IPV4]));
      options.push_back(candidate(16'h86DD, 16'hFFFF, state_of[H_IPV6]));
      place(H_ETH, shape(source, value, options, payload));

      // vlan tag, looping on an inner 802.1Q tag
      value = '0;
      value.key_offset = 2;
      fixed_length(source, value, 4, 2);
      value.loop_enable = 1;
      value.loop_offset = 2;
      value.loop_value = 16'h8100;
      value.loop_mask = 16'hFFFF;
      if (source != null && source.chance(50)) value.loop_next = 6'(state_of[H_VLAN]);
      options = '{};
      options.push_back(candidate(16'h8847, 16'hFFFF, state_of[H_MPLS]));
      options.push_back(candidate(16'h0800, 16'hFFFF, state_of[H_IPV4]));
      options.push_back(candidate(16'h86DD, 16'hFFFF, state_of[H_IPV6]));
      place(H_VLAN, shape(source, value, options, payload));

      // mpls label, looping until the bottom of stack bit
      value = '0;
      value.key_offset = 4;
      fixed_length(source, value, 4, 0);
      value.loop_enable = 1;
      value.loop_offset = 2;
      value.loop_value = source == null ? 16'h0000 : 16'(source.next()) & 16'hFEFF;
      value.loop_mask = 16'h0100;
      options = '{};
      options.push_back(candidate(16'h4000, 16'hF000, state_of[H_IPV4]));
      options.push_back(candidate(16'h6000, 16'hF000, state_of[H_IPV6]));
      place(H_MPLS, shape(source, value, options, payload));

      // ipv4, length from the IHL nibble
      value = '0;
      value.kind = KIND_IPV4;
      value.key_offset = 9;
      value.length_offset = 0;
      value.length_mask = 8'h0F;
      value.length_shift = 0;
      value.length_scale = 2;
      value.leaf = leaf_of[H_IPV4];
      options = '{};
      if (!value.leaf) begin
        options.push_back(candidate(16'h1100, 16'hFF00, state_of[H_UDP]));
        options.push_back(candidate(16'h0600, 16'hFF00, state_of[H_TCP]));
        options.push_back(candidate(16'h2900, 16'hFF00, state_of[H_IPV6]));
        if (source != null && source.chance(50)) begin
          value.loop_enable = 1;
          value.loop_offset = 9;
          value.loop_value = 16'h0400;
          value.loop_mask = 16'hFF00;
        end
        else begin
          options.push_back(candidate(16'h0400, 16'hFF00, state_of[H_IPV4]));
        end
      end
      place(H_IPV4, shape(source, value, options, payload));

      // ipv6, fixed 40 bytes
      value = '0;
      value.kind = KIND_IPV6;
      value.key_offset = 6;
      fixed_length(source, value, 40, 6);
      value.leaf = leaf_of[H_IPV6];
      options = '{};
      if (!value.leaf) begin
        options.push_back(candidate(16'h1100, 16'hFF00, state_of[H_UDP]));
        options.push_back(candidate(16'h0600, 16'hFF00, state_of[H_TCP]));
        options.push_back(candidate(16'h2900, 16'hFF00, state_of[H_IPV6]));
        if (source != null && source.chance(50)) begin
          value.loop_enable = 1;
          value.loop_offset = 6;
          value.loop_value = 16'h0400;
          value.loop_mask = 16'hFF00;
          value.loop_next = 6'(state_of[H_IPV4]);
        end
        else begin
          options.push_back(candidate(16'h0400, 16'hFF00, state_of[H_IPV4]));
        end
      end
      place(H_IPV6, shape(source, value, options, payload));

      // udp, vxlan on port 4789
      value = '0;
      value.kind = KIND_UDP;
      value.key_offset = 2;
      fixed_length(source, value, 8, 2);
      value.leaf = leaf_of[H_UDP];
      options = '{};
      if (!value.leaf) options.push_back(candidate(16'd4789, 16'hFFFF, state_of[H_VXLAN]));
      place(H_UDP, shape(source, value, options, payload));

      // tcp leaf, length from the data offset nibble
      value = '0;
      value.leaf = 1;
      value.length_offset = 12;
      value.length_mask = 8'h0F;
      value.length_shift = 4;
      value.length_scale = 2;
      if (source != null && source.chance(50)) begin
        value.length_mask = 8'h3C;
        value.length_shift = 2;
        value.length_scale = 0;
      end
      if (source != null) value.key_offset = 5'(source.next());
      place(H_TCP, shape(source, value, options, payload));

      // vxlan, the I flag leads to the inner ethernet on state 0
      value = '0;
      value.key_offset = 0;
      fixed_length(source, value, 8, 0);
      options = '{};
      options.push_back(candidate(16'h0800, 16'hFF00, state_of[H_ETH]));
      place(H_VXLAN, shape(source, value, options, payload));

      // payload leaf of no length
      value = '0;
      value.leaf = 1;
      value.length_offset = 0;
      if (source != null) value.key_offset = 5'(source.next());
      options = '{};
      place(H_PAYLOAD, shape(source, value, options, payload));
    endfunction
  endclass

  // one header of a generated frame
  class header_spec;
    header_e kind;
    int words;
    int datagram_end;
    bit bad_checksum;
    bit outer_tag;

    function new(header_e header_kind, int word_count = 0);
      kind = header_kind;
      words = word_count;
      this.datagram_end = -1;
      this.bad_checksum = 0;
      this.outer_tag = 0;
    endfunction

    function int size();
      case (kind)
        H_ETH: return 14;
        H_VLAN: return 4;
        H_MPLS: return 4;
        H_IPV4: return 4 * (words == 0 ? 5 : words);
        H_IPV6: return 40;
        H_UDP: return 8;
        H_TCP: return 4 * (words == 0 ? 5 : words);
        H_VXLAN: return 8;
        default: return 0;
      endcase
    endfunction
  endclass

  // frame bytes from a header stack, with fields that lead the parse along it
  class frame_builder;
    header_spec headers[$];
    int length;
    int datagram_end;

    function new();
      length = 64;
      datagram_end = -1;
    endfunction

    function void add(header_e kind, int words = 0);
      header_spec header = new(kind, words);
      headers.push_back(header);
    endfunction

    function header_spec last();
      return headers[headers.size() - 1];
    endfunction

    function int header_bytes();
      int total = 0;
      foreach (headers[i]) total += headers[i].size();
      return total;
    endfunction

    function bit [15:0] type_for(header_e next, bit outer_tag, random_source source);
      case (next)
        H_VLAN: return outer_tag ? 16'h88A8 : 16'h8100;
        H_MPLS: return 16'h8847;
        H_IPV4: return 16'h0800;
        H_IPV6: return 16'h86DD;
        default: return source.chance(50) ? 16'h88B5 : 16'h9000;
      endcase
    endfunction

    function bit [7:0] protocol_for(header_e next, random_source source);
      bit [7:0] others[4] = '{8'd1, 8'd47, 8'd50, 8'd59};
      case (next)
        H_UDP: return 8'd17;
        H_TCP: return 8'd6;
        H_IPV4: return 8'd4;
        H_IPV6: return 8'd41;
        default: return others[source.below(4)];
      endcase
    endfunction

    static function void poke(ref byte unsigned data[], input int position, input bit [7:0] value);
      if (position < data.size()) data[position] = value;
    endfunction

    static function bit [7:0] peek(ref byte unsigned data[], input int position);
      return position < data.size() ? data[position] : 8'h00;
    endfunction

    static function void put16(ref byte unsigned data[], input int position, input bit [15:0] value);
      poke(data, position, value[15:8]);
      poke(data, position + 1, value[7:0]);
    endfunction

    static function bit [15:0] ipv4_checksum(ref byte unsigned data[], input int position, input int bytes);
      bit [31:0] sum = 0;
      for (int i = 0; i < bytes; i += 2) begin
        if (i != 10) sum += {peek(data, position + i), peek(data, position + i + 1)};
      end
      while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
      return ~sum[15:0];
    endfunction

    function void build(random_source source, ref byte unsigned data[]);
      int position = 0;
      int end_default;
      data = new[length];
      for (int i = 0; i < length; i++) data[i] = 8'(source.next());
      end_default = datagram_end >= 0 ? datagram_end : length - FCS_BYTES;
      foreach (headers[i]) begin
        header_spec header = headers[i];
        header_e next = i + 1 < headers.size() ? headers[i + 1].kind : H_PAYLOAD;
        bit next_tag = i + 1 < headers.size() ? headers[i + 1].outer_tag : 0;
        int finish = header.datagram_end >= 0 ? header.datagram_end : end_default;
        case (header.kind)
          H_ETH: begin
            put16(data, position + 12, type_for(next, next_tag, source));
          end
          H_VLAN: begin
            put16(data, position + 2, next == H_VLAN ? 16'h8100 : type_for(next, 0, source));
          end
          H_MPLS: begin
            poke(data, position + 2, {peek(data, position + 2) & 8'hFE} | 8'(next != H_MPLS));
            poke(data, position + 4, next == H_PAYLOAD ? 8'h00 : peek(data, position + 4));
          end
          H_IPV4: begin
            int bytes = header.size();
            poke(data, position, {4'h4, 4'(bytes / 4)});
            put16(data, position + 2, 16'(finish - position));
            poke(data, position + 6, peek(data, position + 6) & 8'h40);
            poke(data, position + 7, 0);
            poke(data, position + 9, protocol_for(next, source));
            put16(data, position + 10, ipv4_checksum(data, position, bytes) ^ (header.bad_checksum ? 16'h0101 : 16'h0000));
          end
          H_IPV6: begin
            poke(data, position, 8'h60 | (peek(data, position) & 8'h0F));
            put16(data, position + 4, 16'(finish - position - 40));
            poke(data, position + 6, protocol_for(next, source));
          end
          H_UDP: begin
            bit [15:0] port = 16'(source.next());
            if (port == 16'd4789) port = 16'd4790;
            put16(data, position + 2, next == H_VXLAN ? 16'd4789 : port);
            put16(data, position + 4, 16'(finish - position));
          end
          H_TCP: begin
            poke(data, position + 12, {4'(header.size() / 4), 4'(peek(data, position + 12))});
          end
          H_VXLAN: begin
            poke(data, position, next == H_ETH ? 8'h08 : 8'h00);
            poke(data, position + 1, 0);
          end
          default: ;
        endcase
        position += header.size();
      end
    endfunction
  endclass

  // what the model reads back for one header of a parse
  class parse_result;
    bit complete;
    int count;
    int state[MAX_RECORDS];
    int offset[MAX_RECORDS];
    int kind[MAX_RECORDS];
    int leaf_end;
    int visited;
    int stop_offset;

    function bit same(parse_result other);
      if (complete != other.complete || count != other.count) return 0;
      if (!complete) return 1;
      if (leaf_end != other.leaf_end) return 0;
      for (int i = 0; i < count; i++) begin
        if (state[i] != other.state[i] || offset[i] != other.offset[i] || kind[i] != other.kind[i]) return 0;
      end
      return 1;
    endfunction

    function int find(int wanted, bit last);
      int found = -1;
      for (int i = 0; i < count; i++) begin
        if (state[i] == wanted) begin
          found = offset[i];
          if (!last) return found;
        end
      end
      return found;
    endfunction
  endclass

  // one possible result of a frame
  class outcome;
    int drop;
    bit strip_error;
    parse_result parsed;
    bit [63:0] policy;
    bit [255:0] profile;
    int length;
    byte unsigned data[];

    function bit same(outcome other);
      if (drop != other.drop || strip_error != other.strip_error || length != other.length) return 0;
      for (int i = 0; i < length; i++) begin
        if (data[i] != other.data[i]) return 0;
      end
      return 1;
    endfunction

    // a frame left with no byte leaves no beat
    function int beats();
      if (drop != DROP_NONE) return 0;
      return (length + BEAT_BYTES - 1) / BEAT_BYTES;
    endfunction

    function void beat(int index, output bit [511:0] value, output bit [511:0] mask, output bit eop, output bit [5:0] empty);
      int count = beats();
      value = '0;
      mask = '0;
      // unused bytes at the top of the last beat are zero
      for (int i = 0; i < BEAT_BYTES; i++) begin
        int position = index * BEAT_BYTES + i;
        value[8*i +: 8] = position < length ? data[position] : 8'h00;
        mask[8*i +: 8] = 8'hFF;
      end
      eop = index == count - 1;
      empty = eop ? 6'(count * BEAT_BYTES - length) : 6'd0;
    endfunction
  endclass

  // one frame as accepted at ingress
  class frame_record;
    int number;
    bit closed;
    beat_t seen[$];
    longint seen_cycle[$];
    longint sop_cycle;
    int policy;
    int length;
    byte unsigned data[];
    bit at_risk;
    bit rule_drop;
    bit scheduled;
    int schedule_drop;
    bit discarded;
    string note;
    outcome alternatives[$];
  endclass

  // a table command as the model tracks it for frames in flight
  class command_record;
    int table_id;
    int index;
    bit [255:0] old_value;
    bit [255:0] new_value;
    longint start_cycle;
    longint end_cycle;
  endclass

  // reference model of the tables, the parse and frame processing
  class hme_model;
    bit [255:0] state_table[64];
    bit [63:0] policy_table[512];
    bit [255:0] profile_table[64];
    command_record log[$];
    longint window_start;
    longint window_end;

    function new();
      for (int i = 0; i < 64; i++) begin
        state_table[i] = '0;
        profile_table[i] = '0;
      end
      for (int i = 0; i < 512; i++) policy_table[i] = '0;
    endfunction

    function bit [255:0] current(int table_id, int index);
      case (table_id)
        TABLE_STATE: return state_table[index];
        TABLE_POLICY: return {192'b0, policy_table[index]};
        default: return profile_table[index];
      endcase
    endfunction

    // a write command as it starts; the entry is known from then on
    function command_record start_write(int table_id, int index, bit [255:0] value, longint cycle);
      command_record command = new();
      command.table_id = table_id;
      command.index = index;
      command.old_value = current(table_id, index);
      command.new_value = value;
      command.start_cycle = cycle;
      command.end_cycle = NEVER;
      log.push_back(command);
      case (table_id)
        TABLE_STATE: state_table[index] = value;
        TABLE_POLICY: policy_table[index] = value[63:0];
        default: profile_table[index] = value;
      endcase
      return command;
    endfunction

    function void prune(longint cycle);
      while (log.size() > 0 && log[0].end_cycle != NEVER && log[0].end_cycle + 200 < cycle) void'(log.pop_front());
    endfunction

    // inside on a queue of wide values is not relied on, since one simulator gets it wrong
    static function void add_value(ref bit [255:0] values[$], input bit [255:0] value);
      foreach (values[i]) if (values[i] == value) return;
      values.push_back(value);
    endfunction

    // every value that a frame in [window_start, window_end] may see
    function void lookup(int table_id, int index, ref bit [255:0] values[$]);
      bit [255:0] value = current(table_id, index);
      values = '{};
      for (int i = log.size() - 1; i >= 0; i--) begin
        command_record command = log[i];
        if (command.table_id != table_id || command.index != index) continue;
        if (command.start_cycle > window_end + 2) begin
          value = command.old_value;
          continue;
        end
        if (command.end_cycle < window_start) break;
        add_value(values, value);
        value = command.old_value;
      end
      add_value(values, value);
    endfunction

    function parse_result parse(ref byte unsigned data[], input int length, input int choices, output int used);
      parse_result result = new();
      int offset = 0;
      int state = 0;
      int limit = min2(length, PARSE_BYTES);
      bit [255:0] values[$];
      used = 0;
      result.complete = 0;
      result.count = 0;
      forever begin
        state_entry_t entry;
        int length_position;
        int key_position;
        int loop_position;
        int header_length;
        bit [7:0] length_byte;
        bit [15:0] key;
        bit [15:0] loop_field;
        bit hit;
        int next;

        lookup(TABLE_STATE, state, values);
        if (values.size() > 1) begin
          int width = $clog2(values.size());
          int pick = (choices >> used) & ((1 << width) - 1);
          used += width;
          entry = state_entry_t'(values[pick % values.size()]);
        end
        else begin
          entry = state_entry_t'(values[0]);
        end

        // fields; a fixed length reads no byte, but no header starts at 128 or later
        length_position = offset + entry.length_offset;
        key_position = offset + entry.key_offset;
        loop_position = offset + entry.loop_offset;
        result.visited = result.count;
        if (offset >= PARSE_BYTES) return result;

        // a header whose fields fail is still a step of its own, unless eight are recorded
        result.visited = min2(result.count + 1, MAX_RECORDS);
        result.stop_offset = offset;
        if (entry.length_mask != 0 && length_position >= limit) return result;
        if (!entry.leaf && key_position + 1 >= limit) return result;
        if (!entry.leaf && entry.loop_enable && loop_position + 1 >= limit) return result;

        // record
        if (result.count == MAX_RECORDS) return result;
        result.state[result.count] = state;
        result.offset[result.count] = offset;
        result.kind[result.count] = entry.kind;
        result.count++;
        result.visited = result.count;

        // length
        length_byte = entry.length_mask != 0 ? data[length_position] : 8'h00;
        header_length = entry.length_base + (((length_byte >> entry.length_shift) & entry.length_mask) << entry.length_scale);

        // leaf
        if (entry.leaf) begin
          result.leaf_end = offset + header_length;
          result.complete = 1;
          return result;
        end

        // loop, then match
        key = {data[key_position], data[key_position + 1]};
        hit = 0;
        next = entry.default_next;
        if (entry.loop_enable) begin
          loop_field = {data[loop_position], data[loop_position + 1]};
          if ((loop_field & entry.loop_mask) == (entry.loop_value & entry.loop_mask)) begin
            hit = 1;
            next = entry.loop_next != 0 ? int'(entry.loop_next) : state;
          end
        end
        for (int i = 0; i < 4 && !hit; i++) begin
          if (entry.candidate[i].valid && (key & entry.candidate[i].mask) == (entry.candidate[i].value & entry.candidate[i].mask)) begin
            hit = 1;
            next = entry.candidate[i].next;
          end
        end
        state = next;
        offset += header_length;
      end
    endfunction

    static function bit [7:0] byte_at(ref byte unsigned data[], input int position);
      return position >= 0 && position < data.size() ? data[position] : 8'h00;
    endfunction

    static function void put(ref byte unsigned data[], input int position, input bit [7:0] value);
      if (position >= 0 && position < data.size()) data[position] = value;
    endfunction

    function outcome apply(ref byte unsigned data[], input int length, input parse_result parsed, input policy_entry_t policy, input profile_t profile);
      outcome result = new();
      int strip_start = 0;
      int strip_length = 0;
      int first_ip = -1;
      int stripped_length;
      int truncation;
      bit truncated;
      bit masked[];
      byte unsigned original[];
      byte unsigned masked_copy[];
      int source;
      int slots;
      int ipv4_seen;
      int nearest_ip;

      result.strip_error = 0;
      if (!parsed.complete) begin
        result.drop = DROP_PARSE;
        result.length = 0;
        return result;
      end
      result.drop = DROP_NONE;

      // strip
      for (int i = 0; i < parsed.count; i++) begin
        if (parsed.kind[i] != KIND_OTHER) begin
          first_ip = parsed.offset[i];
          break;
        end
      end
      if (policy.strip_enable && policy.strip_length != 0) begin
        int header = parsed.find(policy.strip_state, policy.strip_last);
        if (header >= 0) begin
          int start = header + $signed(policy.strip_start);
          int bytes = policy.strip_length;
          if (start >= 0 && start + bytes <= min2(length, PARSE_BYTES) && (first_ip < 0 || start + bytes <= first_ip)) begin
            strip_start = start;
            strip_length = bytes;
          end
          else begin
            result.strip_error = 1;
          end
        end
      end
      stripped_length = length - strip_length;

      // truncation
      truncated = 0;
      truncation = stripped_length;
      if (policy.truncate_mode == 1 || policy.truncate_mode == 2) begin
        int point = policy.truncate_mode == 1 ? int'(policy.truncate_length) : parsed.leaf_end - strip_length + int'(policy.truncate_length);
        if (point < 64) point = 64;
        if (point < stripped_length) begin
          truncated = 1;
          truncation = point;
        end
      end

      // mask
      masked = new[length];
      foreach (masked[i]) masked[i] = 0;
      if (policy.mask_enable) begin
        for (int r = 0; r < 8; r++) begin
          rule_t item = profile[r];
          int header;
          if (!item.enable) continue;
          header = parsed.find(item.state, item.last);
          if (header < 0) continue;
          for (int i = header + item.start; i < header + item.start + item.length && i < length; i++) masked[i] = 1;
        end
      end

      // stripped and masked bytes, before truncation
      original = new[stripped_length];
      result.data = new[stripped_length];
      for (int j = 0; j < stripped_length; j++) begin
        source = j < strip_start ? j : j + strip_length;
        original[j] = data[source];
        result.data[j] = masked[source] ? 8'h00 : data[source];
      end

      // length and checksum patches
      masked_copy = result.data;
      slots = 0;
      ipv4_seen = 0;
      nearest_ip = KIND_OTHER;
      for (int i = 0; i < parsed.count && slots < 4; i++) begin
        int kind = parsed.kind[i];
        int position;
        int extent;
        int field;
        int old_length;
        int datagram_end;
        int written;
        bit write_length;
        if (kind == KIND_OTHER) continue;
        if (kind == KIND_IPV4) begin
          ipv4_seen++;
          if (ipv4_seen > 2) begin
            nearest_ip = KIND_IPV4;
            continue;
          end
        end
        slots++;
        position = parsed.offset[i] - strip_length;
        if (kind == KIND_IPV4) extent = 4 * (byte_at(original, position) & 8'h0F);
        else if (kind == KIND_IPV6) extent = 40;
        else extent = 8;
        if (position + extent > PARSE_BYTES || (kind == KIND_IPV4 && extent < 20)) begin
          if (kind != KIND_UDP) nearest_ip = kind;
          continue;
        end

        // old length from before the mask; bytes past the stripped frame read as zero
        field = kind == KIND_IPV4 ? position + 2 : position + 4;
        old_length = {byte_at(original, field), byte_at(original, field + 1)};
        if (kind == KIND_IPV6) begin
          datagram_end = position + 40 + old_length;
          written = truncation - FCS_BYTES - position - 40;
          write_length = truncated && datagram_end > truncation - FCS_BYTES && written >= 0;
        end
        else begin
          datagram_end = position + old_length;
          written = truncation - FCS_BYTES - position;
          write_length = truncated && datagram_end > truncation - FCS_BYTES && written >= extent;
        end

        if (write_length) begin
          put(result.data, field, 8'(written >> 8));
          put(result.data, field + 1, 8'(written));
          if (kind == KIND_UDP && nearest_ip == KIND_IPV4) begin
            put(result.data, position + 6, 8'h00);
            put(result.data, position + 7, 8'h00);
          end
        end

        // the checksum sees the header as output: masked, with its own new total length only, and zero from the
        // end of the output frame, which is the truncation point when the frame is cut inside the header
        if (kind == KIND_IPV4) begin
          bit [31:0] sum = 0;
          for (int k = 0; k < extent; k += 2) begin
            bit [7:0] high = position + k < truncation ? byte_at(masked_copy, position + k) : 8'h00;
            bit [7:0] low = position + k + 1 < truncation ? byte_at(masked_copy, position + k + 1) : 8'h00;
            if (k == 10) continue;
            if (k == 2 && write_length) {high, low} = 16'(written);
            sum += {high, low};
          end
          while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
          put(result.data, position + 10, 8'(~sum[15:8]));
          put(result.data, position + 11, 8'(~sum[7:0]));
        end

        if (kind != KIND_UDP) nearest_ip = kind;
      end

      // cut to the output length
      result.length = truncation;
      if (truncation < stripped_length) begin
        result.data = new[truncation](result.data);
      end
      return result;
    endfunction

    // every result the frame may have, given commands in flight
    function void process(frame_record frame);
      bit [255:0] policies[$];
      parse_result parses[$];
      int widest = 0;
      int used;
      window_start = frame.sop_cycle;
      window_end = frame.sop_cycle + LATENCY_CYCLES;
      frame.alternatives = '{};
      if (frame.rule_drop || (frame.at_risk && frame.scheduled && frame.schedule_drop != DROP_NONE)) begin
        outcome dropped = new();
        dropped.drop = frame.rule_drop ? DROP_CONTEXT : frame.schedule_drop;
        dropped.strip_error = 0;
        dropped.length = 0;
        frame.alternatives.push_back(dropped);
        return;
      end

      for (int choices = 0; choices < 4096 && (choices == 0 || choices < (1 << widest)); choices++) begin
        parse_result parsed = parse(frame.data, frame.length, choices, used);
        bit known = 0;
        if (used > widest) widest = used;
        if ((choices >> used) != 0) continue;
        foreach (parses[i]) if (parses[i].same(parsed)) known = 1;
        if (!known) parses.push_back(parsed);
      end

      lookup(TABLE_POLICY, frame.policy, policies);
      foreach (parses[p]) begin
        foreach (policies[q]) begin
          policy_entry_t policy = policy_entry_t'(policies[q][63:0]);
          bit [255:0] profiles[$];
          lookup(TABLE_PROFILE, policy.profile, profiles);
          foreach (profiles[r]) begin
            outcome result = apply(frame.data, frame.length, parses[p], policy, profile_t'(profiles[r]));
            bit known = 0;
            result.parsed = parses[p];
            result.policy = policy;
            result.profile = profiles[r];
            foreach (frame.alternatives[k]) if (frame.alternatives[k].same(result)) known = 1;
            if (!known) frame.alternatives.push_back(result);
          end
        end
      end
    endfunction
  endclass

  // the parse units' schedule, cycle by cycle
  class scheduled_frame;
    frame_record frame;
    longint sop;
    int unit;
    int slot;
    bit prepared;
    bit second_beat;
    int steps;
    int offset[MAX_RECORDS];
    int issued;
    bit waiting;
    longint step_end;
  endclass

  class parse_schedule;
    localparam int UNITS = 4;
    localparam int CONTEXTS = 4;
    localparam int LAST_GRANT = 29;
    localparam int LAST_CONTINUE = 26;
    localparam int DEADLINE = 31;

    scheduled_frame slots[UNITS][CONTEXTS];
    bit held_valid[UNITS];
    int held_slot[UNITS];
    scheduled_frame arrivals[$];
    longint next_cycle;
    int claimed;
    int no_context;
    int missed;

    function new();
      clear();
      next_cycle = 0;
      claimed = 0;
      no_context = 0;
      missed = 0;
    endfunction

    function void clear();
      for (int u = 0; u < UNITS; u++) begin
        for (int c = 0; c < CONTEXTS; c++) slots[u][c] = null;
        held_valid[u] = 0;
        held_slot[u] = 0;
      end
      arrivals = '{};
    endfunction

    function void arrive(frame_record frame);
      scheduled_frame item = new();
      item.frame = frame;
      item.sop = frame.sop_cycle;
      item.prepared = 0;
      item.issued = 0;
      item.waiting = 0;
      item.step_end = -1;
      frame.scheduled = 0;
      frame.schedule_drop = DROP_NONE;
      arrivals.push_back(item);
    endfunction

    function void finish(scheduled_frame item, int drop);
      item.frame.scheduled = 1;
      item.frame.schedule_drop = drop;
      if (drop == DROP_CONTEXT) no_context++;
      if (drop == DROP_PARSE) missed++;
    endfunction

    // fewest busy contexts, ties to the lowest unit, then the lowest free context
    function void claim(scheduled_frame item);
      int best = -1;
      int best_busy = CONTEXTS;
      for (int u = 0; u < UNITS; u++) begin
        int busy = 0;
        for (int c = 0; c < CONTEXTS; c++) if (slots[u][c] != null) busy++;
        if (busy < best_busy) begin
          best = u;
          best_busy = busy;
        end
      end
      if (best < 0) begin
        finish(item, DROP_CONTEXT);
        return;
      end
      for (int c = CONTEXTS - 1; c >= 0; c--) if (slots[best][c] == null) item.slot = c;
      item.unit = best;
      slots[best][item.slot] = item;
      claimed++;
    endfunction

    function void run(longint cycle);
      while (arrivals.size() > 0 && arrivals[0].sop < cycle) void'(arrivals.pop_front());
      if (arrivals.size() > 0 && arrivals[0].sop == cycle) claim(arrivals.pop_front());
      for (int u = 0; u < UNITS; u++) unit_cycle(u, cycle);
      next_cycle = cycle + 1;
    endfunction

    // one bank operation of a unit, and the results of the edge that ends the cycle
    function void unit_cycle(int u, longint cycle);
      scheduled_frame second_beat;
      bit first_here;
      bit second_here;
      bit ready[CONTEXTS];
      bit needs[CONTEXTS];
      bit freed[CONTEXTS];
      bit late[CONTEXTS];
      bit resume[CONTEXTS];
      bit any_ready;
      bit held_needed;
      bit step;
      bit held_write;
      bit direct_write;
      int grant;

      // set here and not at the declarations, whose values the simulator kept from one call to the next
      second_beat = null;
      first_here = 0;
      second_here = 0;
      any_ready = 0;
      held_needed = 0;
      grant = -1;

      for (int c = 0; c < CONTEXTS; c++) begin
        scheduled_frame item = slots[u][c];
        ready[c] = 0;
        needs[c] = 0;
        freed[c] = 0;
        late[c] = 0;
        resume[c] = 0;
        if (item == null) continue;
        if (item.sop == cycle - 1) first_here = 1;
        if (item.sop == cycle - 2 && item.second_beat) begin
          second_beat = item;
          second_here = 1;
        end
        if (item.sop > cycle - 2 || !item.waiting) continue;
        needs[c] = item.offset[item.issued + 1] >= 32;
        if (needs[c] && held_valid[u] && held_slot[u] == c) held_needed = 1;
        else if (cycle - item.sop <= LAST_GRANT) ready[c] = 1;
        any_ready |= ready[c];
      end

      // bank slot: beat 0, a held beat pushed out by a new beat 1, a held beat that a step waits for, a step,
      // a held beat, an arriving beat 1
      step = !first_here && !(second_here && held_valid[u]) && !held_needed && any_ready;
      held_write = held_valid[u] && !first_here && (second_here || held_needed || !any_ready);
      direct_write = second_here && !held_valid[u] && !any_ready;

      // a context at its last grant first, then the least slack, then the older frame
      if (step) begin
        for (int c = 0; c < CONTEXTS; c++) if (ready[c] && cycle - slots[u][c].sop == LAST_GRANT) grant = c;
        if (grant < 0) begin
          for (int c = 0; c < CONTEXTS; c++) begin
            if (!ready[c]) continue;
            if (grant < 0) grant = c;
            else begin
              longint slack = 3 * (1 + slots[u][c].issued) + slots[u][c].sop;
              longint best = 3 * (1 + slots[u][grant].issued) + slots[u][grant].sop;
              if (slack < best || (slack == best && slots[u][c].sop < slots[u][grant].sop)) grant = c;
            end
          end
        end
      end

      // step ends, deadlines and root results
      for (int c = 0; c < CONTEXTS; c++) begin
        scheduled_frame item = slots[u][c];
        longint age;
        if (item == null || item.sop > cycle - 2) continue;
        age = cycle - item.sop;
        if (item.step_end == cycle) begin
          if (item.issued == item.steps) freed[c] = 1;
          else if (age - 2 > LAST_CONTINUE) begin
            freed[c] = 1;
            late[c] = 1;
          end
          else resume[c] = 1;
        end
        else if (age == DEADLINE) begin
          freed[c] = 1;
          late[c] = 1;
        end
        if (item.sop == cycle - 2) begin
          if (item.steps == 0) freed[c] = 1;
          else resume[c] = 1;
        end
      end

      // holding register
      if (second_here && !direct_write) begin
        held_valid[u] = !freed[second_beat.slot];
        held_slot[u] = second_beat.slot;
      end
      else begin
        held_valid[u] = held_valid[u] && !held_write && !freed[held_slot[u]];
      end

      if (grant >= 0) begin
        slots[u][grant].issued++;
        slots[u][grant].waiting = 0;
        slots[u][grant].step_end = cycle + 2;
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        if (resume[c]) slots[u][c].waiting = 1;
        if (freed[c]) begin
          finish(slots[u][c], late[c] ? DROP_PARSE : DROP_NONE);
          slots[u][c] = null;
        end
      end
    endfunction
  endclass

  function automatic bit leaf_type(parse_graph graph, header_e header);
    return graph.leaf_of[header];
  endfunction

  function automatic void next_types(parse_graph graph, header_e header, ref header_e options[$]);
    options = '{};
    if (graph.leaf_of[header]) return;
    case (header)
      H_ETH: options = '{H_VLAN, H_MPLS, H_IPV4, H_IPV6, H_PAYLOAD};
      H_VLAN: options = '{H_VLAN, H_MPLS, H_IPV4, H_IPV6, H_PAYLOAD};
      H_MPLS: options = '{H_MPLS, H_IPV4, H_IPV6, H_PAYLOAD};
      H_IPV4: options = '{H_UDP, H_TCP, H_IPV4, H_IPV6, H_PAYLOAD};
      H_IPV6: options = '{H_UDP, H_TCP, H_IPV4, H_IPV6, H_PAYLOAD};
      H_UDP: options = '{H_VXLAN, H_PAYLOAD};
      H_VXLAN: options = '{H_ETH, H_PAYLOAD};
      default: ;
    endcase
  endfunction

  // a random header stack of exactly the given number of records
  function automatic frame_builder random_stack(parse_graph graph, random_source source, int records, int length);
    for (int attempt = 0; attempt < 400; attempt++) begin
      frame_builder builder = new();
      header_e current = H_ETH;
      bit failed = 0;
      builder.length = length;
      builder.add(H_ETH);
      while (builder.headers.size() < records && !failed) begin
        header_e options[$];
        header_e fitting[$];
        bit need_leaf = builder.headers.size() + 1 == records;
        next_types(graph, current, options);
        foreach (options[i]) if (leaf_type(graph, options[i]) == need_leaf) fitting.push_back(options[i]);
        if (fitting.size() == 0) begin
          failed = 1;
        end
        else begin
          current = fitting[source.below(fitting.size())];
          if (current == H_IPV4) builder.add(current, source.chance(80) ? 5 : source.between(6, 10));
          else if (current == H_TCP) builder.add(current, source.chance(80) ? 5 : source.between(6, 8));
          else builder.add(current);
          if (current == H_VLAN && builder.headers[builder.headers.size() - 2].kind == H_ETH) builder.last().outer_tag = source.chance(30);
        end
      end
      if (failed || leaf_type(graph, current) == 0) continue;
      if (builder.header_bytes() + (current == H_PAYLOAD ? 1 : 0) > min2(length, PARSE_BYTES)) continue;
      return builder;
    end
    return null;
  endfunction

  // bench constants

  localparam int ACTION_NONE = 0;
  localparam int ACTION_ASSERT = 1;
  localparam int ACTION_RELEASE = 2;

  localparam int MIX_UNIFORM_64 = 0;
  localparam int MIX_UNIFORM_69 = 1;
  localparam int MIX_UNIFORM_128 = 2;
  localparam int MIX_PERIODIC_64 = 3;
  localparam int MIX_PERIODIC_69 = 4;
  localparam int MIX_ENVELOPE = 5;
  localparam int MIX_HALF = 6;
  localparam int MIX_SHORT = 7;

  typedef struct packed {
    bit        risk;
    bit [1:0]  action;
    beat_t     beat;
  } item_t;

  localparam int POLICY_PASS = 0;
  localparam int POLICY_MASK_ADDRESSES = 1;
  localparam int POLICY_SLICE_128 = 2;
  localparam int POLICY_STRIP_TAG = 3;
  localparam int POLICY_HEADERS_ONLY = 4;
  localparam int POLICY_STRIP_LABEL = 5;
  localparam int POLICY_MASK_PAYLOAD = 6;
  localparam int POLICY_SLICE_64 = 7;
  localparam int POLICY_UPPER = 256;
  localparam int STATE_OVERLAP = 10;

  localparam int PROFILE_ADDRESSES = 1;
  localparam int PROFILE_INNER = 2;
  localparam int PROFILE_PORTS = 3;

endpackage
