`timescale 1ns / 1ps

module hme_datapath_unit_tb;

  localparam int CYCLES = 1800;
  localparam int LATENCY = 38;
  localparam int HANDOFF_DEPTH = 20;

  localparam int KIND_OTHER = 0;
  localparam int KIND_IPV4 = 1;
  localparam int KIND_IPV6 = 2;
  localparam int KIND_UDP = 3;

  localparam int STATE_ETHERNET = 0;
  localparam int STATE_VLAN = 1;
  localparam int STATE_IPV4 = 2;
  localparam int STATE_UDP = 3;
  localparam int STATE_VXLAN = 4;
  localparam int STATE_INNER_ETHERNET = 5;
  localparam int STATE_IPV6 = 8;
  localparam int STATE_FILLER = 9;
  localparam int STATE_LABEL = 10;

  localparam int ETHERTYPE_IPV4 = 16'h0800;
  localparam int ETHERTYPE_VLAN = 16'h8100;
  localparam int ETHERTYPE_LOCAL = 16'h88b5;
  localparam int ETHERTYPE_IPV6 = 16'h86dd;

  typedef byte unsigned frame_t [$];

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = !clk;

  // stream and hand-off, driven by the bench
  logic                 stream_valid = 1'b0;
  logic                 stream_sop = 1'b0;
  logic                 stream_eop = 1'b0;
  logic [5:0]           stream_empty = '0;
  logic [4:0]           stream_tag = '0;
  logic [8:0]           stream_policy = '0;
  logic [511:0]         stream_data = '0;
  logic [4:0]           handoff_valid = '0;
  logic [4:0][4:0]      handoff_tag = '0;
  logic [4:0][1:0]      handoff_status = '0;
  logic [4:0][3:0]      handoff_count = '0;
  logic [4:0][7:0][5:0] handoff_state = '0;
  logic [4:0][7:0][6:0] handoff_offset = '0;
  logic [4:0][7:0][1:0] handoff_kind = '0;
  logic [4:0][11:0]     handoff_leaf_end = '0;
  logic                 table_request = 1'b0;
  logic [1:0]           table_select = '0;
  logic                 table_write = 1'b0;
  logic [8:0]           table_index = '0;
  logic [255:0]         table_write_data = '0;

  logic                 resolver_table_done;
  logic [255:0]         resolver_table_read_data;
  logic                 control_valid;
  logic                 control_drop;
  logic [6:0]           control_strip_start;
  logic [5:0]           control_strip_length;
  logic                 control_truncate;
  logic [12:0]          control_truncate_point;
  logic                 control_truncated;
  logic [7:0][9:0]      control_mask_start;
  logic [7:0][9:0]      control_mask_end;
  logic [3:0]           control_slot_valid;
  logic [3:0][1:0]      control_slot_kind;
  logic [3:0][6:0]      control_slot_position;
  logic [3:0]           control_slot_clear;
  logic [1:0]           control_checksum_valid;
  logic [1:0][1:0]      control_checksum_slot;
  logic [1:0][6:0]      control_checksum_position;
  logic                 count_drop_no_context;
  logic                 count_drop_parse;
  logic                 count_strip_error;
  logic                 out_valid;
  logic                 out_sop;
  logic                 out_eop;
  logic [5:0]           out_empty;
  logic [511:0]         out_data;
  logic                 count_tx_frame;

  hme_resolver u_resolver (
    .clk                       (clk),
    .reset                     (reset),
    .test_enable               (1'b0),
    .stream_valid              (stream_valid),
    .stream_sop                (stream_sop),
    .stream_eop                (stream_eop),
    .stream_empty              (stream_empty),
    .stream_tag                (stream_tag),
    .stream_policy             (stream_policy),
    .handoff_valid             (handoff_valid),
    .handoff_tag               (handoff_tag),
    .handoff_status            (handoff_status),
    .handoff_count             (handoff_count),
    .handoff_state             (handoff_state),
    .handoff_offset            (handoff_offset),
    .handoff_kind              (handoff_kind),
    .handoff_leaf_end          (handoff_leaf_end),
    .table_request             (table_request),
    .table_select              (table_select),
    .table_write               (table_write),
    .table_index               (table_index),
    .table_write_data          (table_write_data),
    .resolver_table_done       (resolver_table_done),
    .resolver_table_read_data  (resolver_table_read_data),
    .control_valid             (control_valid),
    .control_drop              (control_drop),
    .control_strip_start       (control_strip_start),
    .control_strip_length      (control_strip_length),
    .control_truncate          (control_truncate),
    .control_truncate_point    (control_truncate_point),
    .control_truncated         (control_truncated),
    .control_mask_start        (control_mask_start),
    .control_mask_end          (control_mask_end),
    .control_slot_valid        (control_slot_valid),
    .control_slot_kind         (control_slot_kind),
    .control_slot_position     (control_slot_position),
    .control_slot_clear        (control_slot_clear),
    .control_checksum_valid    (control_checksum_valid),
    .control_checksum_slot     (control_checksum_slot),
    .control_checksum_position (control_checksum_position),
    .count_drop_no_context     (count_drop_no_context),
    .count_drop_parse          (count_drop_parse),
    .count_strip_error         (count_strip_error)
  );

  hme_datapath u_datapath (
    .clk                       (clk),
    .reset                     (reset),
    .test_enable               (1'b0),
    .stream_valid              (stream_valid),
    .stream_sop                (stream_sop),
    .stream_eop                (stream_eop),
    .stream_empty              (stream_empty),
    .stream_tag                (stream_tag),
    .stream_data               (stream_data),
    .control_valid             (control_valid),
    .control_drop              (control_drop),
    .control_strip_start       (control_strip_start),
    .control_strip_length      (control_strip_length),
    .control_truncate          (control_truncate),
    .control_truncate_point    (control_truncate_point),
    .control_truncated         (control_truncated),
    .control_mask_start        (control_mask_start),
    .control_mask_end          (control_mask_end),
    .control_slot_valid        (control_slot_valid),
    .control_slot_kind         (control_slot_kind),
    .control_slot_position     (control_slot_position),
    .control_slot_clear        (control_slot_clear),
    .control_checksum_valid    (control_checksum_valid),
    .control_checksum_slot     (control_checksum_slot),
    .control_checksum_position (control_checksum_position),
    .out_valid                 (out_valid),
    .out_sop                   (out_sop),
    .out_eop                   (out_eop),
    .out_empty                 (out_empty),
    .out_data                  (out_data),
    .count_tx_frame            (count_tx_frame)
  );

  // per-cycle schedule of the stream, the hand-off writes and the expected egress
  bit           stream_valid_at [CYCLES];
  bit           stream_sop_at [CYCLES];
  bit           stream_eop_at [CYCLES];
  bit [5:0]     stream_empty_at [CYCLES];
  bit [4:0]     stream_tag_at [CYCLES];
  bit [8:0]     stream_policy_at [CYCLES];
  bit [511:0]   stream_data_at [CYCLES];
  bit           reset_at [CYCLES];

  bit           write_valid_at [CYCLES][5];
  bit [4:0]     write_tag_at [CYCLES][5];
  bit [1:0]     write_status_at [CYCLES][5];
  bit [3:0]     write_count_at [CYCLES][5];
  bit [47:0]    write_state_at [CYCLES][5];
  bit [55:0]    write_offset_at [CYCLES][5];
  bit [15:0]    write_kind_at [CYCLES][5];
  bit [11:0]    write_leaf_end_at [CYCLES][5];

  bit           expect_valid_at [CYCLES];
  bit           expect_sop_at [CYCLES];
  bit           expect_eop_at [CYCLES];
  bit [5:0]     expect_empty_at [CYCLES];
  bit [511:0]   expect_data_at [CYCLES];

  int cycle = 0;
  int errors = 0;
  int next_tag = 0;
  int random_state = 12345;
  int expected_tx = 0;
  int expected_drop_parse = 0;
  int expected_drop_no_context = 0;
  int expected_strip_error = 0;
  int seen_tx = 0;
  int seen_drop_parse = 0;
  int seen_drop_no_context = 0;
  int seen_strip_error = 0;
  int checked_beats = 0;

  class handoff_c;
    int status = 0;
    int count = 0;
    int state [8];
    int offset [8];
    int kind [8];
    int leaf_end = 0;
    int edge_number = 0;
    int port = -1;

    function void add(input int state_in, input int offset_in, input int kind_in);
      state[count] = state_in;
      offset[count] = offset_in;
      kind[count] = kind_in;
      count++;
    endfunction
  endclass

  function automatic int random_below(input int limit);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h7fffff) % limit;
  endfunction

  // frame building
  function automatic void put8(ref frame_t frame, input int value);
    frame.push_back(8'(value));
  endfunction

  function automatic void put16(ref frame_t frame, input int value);
    put8(frame, value >> 8);
    put8(frame, value);
  endfunction

  function automatic void put32(ref frame_t frame, input int value);
    put16(frame, value >>> 16);
    put16(frame, value);
  endfunction

  function automatic void ethernet(ref frame_t frame, input int ethertype);
    put32(frame, 32'h02000000);
    put16(frame, 16'h0001);
    put32(frame, 32'h02000000);
    put16(frame, 16'h0002);
    put16(frame, ethertype);
  endfunction

  function automatic void vlan(ref frame_t frame);
    put16(frame, 16'h0064);
    put16(frame, ETHERTYPE_IPV4);
  endfunction

  function automatic void ipv4(ref frame_t frame, input int total_length, input int checksum);
    put16(frame, 16'h4500);
    put16(frame, total_length);
    put16(frame, 16'h1c46);
    put16(frame, 16'h4000);
    put16(frame, 16'h4011);
    put16(frame, checksum);
    put32(frame, 32'h0a010203);
    put32(frame, 32'h0a040506);
  endfunction

  function automatic void inner_ipv4(ref frame_t frame, input int total_length, input int checksum);
    put16(frame, 16'h4500);
    put16(frame, total_length);
    put16(frame, 16'h0101);
    put16(frame, 16'h4000);
    put16(frame, 16'h4011);
    put16(frame, checksum);
    put32(frame, 32'hc0a80001);
    put32(frame, 32'hc0a80002);
  endfunction

  function automatic void udp(ref frame_t frame, input int port, input int length, input int checksum);
    put16(frame, 16'h1234);
    put16(frame, port);
    put16(frame, length);
    put16(frame, checksum);
  endfunction

  function automatic void filler(ref frame_t frame, input int length);
    repeat (length) begin
      put8(frame, 8'h5a);
    end
  endfunction

  function automatic void payload(ref frame_t frame, input int length, input int seed);
    while (frame.size() < length) begin
      put8(frame, seed * 37 + frame.size() * 11 + 5);
    end
  endfunction

  // edits of an expected frame
  function automatic void set16(ref frame_t frame, input int position, input int value);
    frame[position] = 8'(value >> 8);
    frame[position + 1] = 8'(value);
  endfunction

  function automatic void zero(ref frame_t frame, input int position, input int length);
    for (int index = 0; index < length; index++) begin
      frame[position + index] = 8'd0;
    end
  endfunction

  function automatic void remove(ref frame_t frame, input int position, input int length);
    repeat (length) begin
      frame.delete(position);
    end
  endfunction

  function automatic void cut(ref frame_t frame, input int length);
    while (frame.size() > length) begin
      void'(frame.pop_back());
    end
  endfunction

  // schedule
  function automatic void place_expected(input int start, input frame_t frame);
    int beats;
    beats = (frame.size() + 63) / 64;
    for (int beat = 0; beat < beats; beat++) begin
      int at;
      at = start + beat;
      if (expect_valid_at[at]) begin
        $error("bench: two expected beats in cycle %0d", at);
      end
      expect_valid_at[at] = 1'b1;
      expect_sop_at[at] = beat == 0;
      expect_eop_at[at] = beat == beats - 1;
      expect_empty_at[at] = beat == beats - 1 ? 6'(64 * beats - frame.size()) : 6'd0;
      expect_data_at[at] = '0;
      for (int lane = 0; lane < 64 && 64 * beat + lane < frame.size(); lane++) begin
        expect_data_at[at][8 * lane +: 8] = frame[64 * beat + lane];
      end
    end
  endfunction

  // A hand-off write at edge e of a frame whose stream beat 0 is in cycle s is in
  // cycle s + e - 3, since the stream runs two cycles behind the ingress pins.
  function automatic void place_handoff(input int start, input int tag, input handoff_c handoff);
    int at;
    int port;
    if (handoff.edge_number == 0) begin
      return;
    end
    at = start + handoff.edge_number - 3;
    // port 4 is the ingress port, which writes parses of one record only
    port = handoff.port;
    if (port < 0) begin
      port = random_below(4);
      for (int tries = 0; tries < 4 && write_valid_at[at][port]; tries++) begin
        port = (port + 1) % 4;
      end
    end
    if (write_valid_at[at][port]) begin
      $error("bench: port %0d busy in cycle %0d", port, at);
    end
    write_valid_at[at][port] = 1'b1;
    write_tag_at[at][port] = 5'(tag);
    write_status_at[at][port] = 2'(handoff.status);
    write_count_at[at][port] = 4'(handoff.count);
    write_leaf_end_at[at][port] = 12'(handoff.leaf_end);
    for (int record = 0; record < 8; record++) begin
      if (record < handoff.count) begin
        write_state_at[at][port][6 * record +: 6] = 6'(handoff.state[record]);
        write_offset_at[at][port][7 * record +: 7] = 7'(handoff.offset[record]);
        write_kind_at[at][port][2 * record +: 2] = 2'(handoff.kind[record]);
      end else begin
        // records past the count carry junk, which must not matter
        write_state_at[at][port][6 * record +: 6] = 6'(random_below(64));
        write_offset_at[at][port][7 * record +: 7] = 7'(random_below(128));
        write_kind_at[at][port][2 * record +: 2] = 2'(random_below(4));
      end
    end
  endfunction

  function automatic int send(input int start, input frame_t frame, input int policy, input handoff_c handoff,
                              input frame_t expected, input bit dropped);
    int beats;
    int tag;
    beats = (frame.size() + 63) / 64;
    tag = next_tag;
    next_tag = (next_tag + 1) % HANDOFF_DEPTH;
    for (int beat = 0; beat < beats; beat++) begin
      int at;
      at = start + beat;
      if (stream_valid_at[at]) begin
        $error("bench: two stream beats in cycle %0d", at);
      end
      stream_valid_at[at] = 1'b1;
      stream_sop_at[at] = beat == 0;
      stream_eop_at[at] = beat == beats - 1;
      stream_empty_at[at] = beat == beats - 1 ? 6'(64 * beats - frame.size()) : 6'd0;
      stream_tag_at[at] = 5'(tag);
      stream_policy_at[at] = beat == 0 ? 9'(policy) : 9'(random_below(512));
      stream_data_at[at] = '0;
      for (int lane = 0; lane < 64; lane++) begin
        if (64 * beat + lane < frame.size()) begin
          stream_data_at[at][8 * lane +: 8] = frame[64 * beat + lane];
        end else begin
          stream_data_at[at][8 * lane +: 8] = 8'(random_below(256));
        end
      end
    end
    place_handoff(start, tag, handoff);
    if (!dropped) begin
      place_expected(start + LATENCY, expected);
      expected_tx++;
    end
    return tag;
  endfunction

  // handoffs of the usual stacks
  function automatic handoff_c stack_ipv4_udp(input int ip_offset);
    handoff_c handoff;
    handoff = new();
    handoff.add(STATE_ETHERNET, 0, KIND_OTHER);
    if (ip_offset == 18) begin
      handoff.add(STATE_VLAN, 14, KIND_OTHER);
    end else if (ip_offset > 14) begin
      handoff.add(STATE_FILLER, 14, KIND_OTHER);
    end
    handoff.add(STATE_IPV4, ip_offset, KIND_IPV4);
    handoff.add(STATE_UDP, ip_offset + 20, KIND_UDP);
    handoff.leaf_end = ip_offset + 28;
    handoff.edge_number = 4 + random_below(29);
    return handoff;
  endfunction

  // plain frame: Ethernet, IPv4 at 14, UDP at 34
  function automatic frame_t plain_frame(input int length, input int total_length, input int ip_checksum,
                                         input int udp_length, input int seed);
    frame_t frame;
    ethernet(frame, ETHERTYPE_IPV4);
    ipv4(frame, total_length, ip_checksum);
    udp(frame, 16'h0035, udp_length, 16'h2222);
    payload(frame, length, seed);
    return frame;
  endfunction

  function automatic frame_t vlan_frame(input int length, input int total_length, input int ip_checksum,
                                        input int udp_length, input int seed);
    frame_t frame;
    ethernet(frame, ETHERTYPE_VLAN);
    vlan(frame);
    ipv4(frame, total_length, ip_checksum);
    udp(frame, 16'h0035, udp_length, 16'h3333);
    payload(frame, length, seed);
    return frame;
  endfunction

  // tables, through the table port as the core registers run it
  task automatic table_command(input int select, input bit write, input int index, input bit [255:0] data,
                               output bit [255:0] read_data);
    @(negedge clk);
    table_request = 1'b1;
    table_select = 2'(select);
    table_write = write;
    table_index = 9'(index);
    table_write_data = data;
    for (int wait_cycles = 0; wait_cycles < 300; wait_cycles++) begin
      @(negedge clk);
      if (resolver_table_done) begin
        break;
      end
    end
    if (!resolver_table_done) begin
      errors++;
      $error("table command %0d %0d %0d has no done", select, write, index);
    end
    read_data = resolver_table_read_data;
    @(negedge clk);
    if (resolver_table_done) begin
      errors++;
      $error("table done longer than one cycle");
    end
    table_request = 1'b0;
  endtask

  task automatic write_entry(input int select, input int index, input bit [255:0] data);
    bit [255:0] unused;
    table_command(select, 1'b1, index, data, unused);
  endtask

  task automatic check_entry(input int select, input int index, input bit [255:0] data);
    bit [255:0] read_data;
    table_command(select, 1'b0, index, '0, read_data);
    if (read_data != data) begin
      errors++;
      $error("table %0d entry %0d reads %h, expected %h", select, index, read_data, data);
    end
  endtask

  function automatic bit [63:0] policy_entry(input int profile, input bit mask, input bit strip, input int strip_state,
                                             input int strip_start, input int strip_length, input int mode,
                                             input int truncate_length);
    bit [63:0] entry;
    entry = '0;
    entry[5:0] = 6'(profile);
    entry[6] = mask;
    entry[7] = strip;
    entry[13:8] = 6'(strip_state);
    entry[20:15] = 6'(strip_start);
    entry[26:21] = 6'(strip_length);
    entry[28:27] = 2'(mode);
    entry[38:29] = 10'(truncate_length);
    return entry;
  endfunction

  function automatic bit [31:0] rule(input int state, input bit last, input int start, input int length);
    return {8'h00, 8'(length), 8'(start), 1'b1, last, 6'(state)};
  endfunction

  bit [63:0]  policy_values [512];
  bit [255:0] profile_values [64];

  localparam int POLICY_PASS = 0;
  localparam int POLICY_STRIP = 1;
  localparam int POLICY_MASK_SOURCE = 2;
  localparam int POLICY_STRIP_MASK = 3;
  localparam int POLICY_MASK_DESTINATION = 4;
  localparam int POLICY_TRUNCATE_150 = 5;
  localparam int POLICY_TRUNCATE_128 = 6;
  localparam int POLICY_VXLAN = 7;
  localparam int POLICY_STRIP_ERROR = 8;
  localparam int POLICY_TRUNCATE_SHORT = 9;
  localparam int POLICY_MASK_OPTION = 10;
  localparam int POLICY_STRIP_LABEL = 11;
  localparam int POLICY_MASK_LATE = 12;
  localparam int POLICY_STRIP_AFTER_LEAF = 13;
  localparam int POLICY_TRUNCATE_100 = 14;
  localparam int POLICY_TRUNCATE_1000 = 15;
  localparam int POLICY_UPPER_MASK = 300;

  function automatic void define_tables();
    policy_values[POLICY_PASS] = 64'ha500_0000_0000_0000;
    policy_values[POLICY_STRIP] = policy_entry(0, 0, 1, STATE_VLAN, -2, 4, 0, 0);
    policy_values[POLICY_MASK_SOURCE] = policy_entry(1, 1, 0, 0, 0, 0, 0, 0);
    policy_values[POLICY_STRIP_MASK] = policy_entry(1, 1, 1, STATE_VLAN, -2, 4, 0, 0);
    policy_values[POLICY_MASK_DESTINATION] = policy_entry(2, 1, 0, 0, 0, 0, 0, 0);
    policy_values[POLICY_TRUNCATE_150] = policy_entry(0, 0, 0, 0, 0, 0, 1, 150);
    policy_values[POLICY_TRUNCATE_128] = policy_entry(0, 0, 0, 0, 0, 0, 1, 128);
    policy_values[POLICY_VXLAN] = policy_entry(3, 1, 0, 0, 0, 0, 2, 16);
    policy_values[POLICY_STRIP_ERROR] = policy_entry(0, 0, 1, STATE_UDP, 0, 8, 0, 0);
    policy_values[POLICY_TRUNCATE_SHORT] = policy_entry(0, 0, 0, 0, 0, 0, 1, 10);
    policy_values[POLICY_MASK_OPTION] = policy_entry(4, 1, 0, 0, 0, 0, 0, 0);
    policy_values[POLICY_STRIP_LABEL] = policy_entry(5, 1, 1, STATE_LABEL, 0, 4, 0, 0);
    policy_values[POLICY_MASK_LATE] = policy_entry(6, 1, 0, 0, 0, 0, 0, 0);
    policy_values[POLICY_STRIP_AFTER_LEAF] = policy_entry(0, 0, 1, STATE_VLAN, -2, 4, 2, 40);
    policy_values[POLICY_TRUNCATE_100] = policy_entry(0, 0, 0, 0, 0, 0, 1, 100);
    policy_values[POLICY_TRUNCATE_1000] = policy_entry(0, 0, 0, 0, 0, 0, 1, 1000);
    policy_values[POLICY_UPPER_MASK] = policy_entry(1, 1, 0, 0, 0, 0, 0, 0) | 64'h0000_7f00_0000_0000;
    // profile 1 masks the IPv4 source, and its other rules are off or name absent states
    profile_values[1] = '0;
    profile_values[1][31:0] = rule(STATE_IPV4, 0, 12, 4);
    profile_values[1][63:32] = rule(STATE_UDP, 0, 0, 8) & ~32'h80;
    profile_values[1][191:160] = rule(42, 0, 0, 10);
    profile_values[1][255:248] = 8'hc3;
    profile_values[2] = '0;
    profile_values[2][127:96] = rule(STATE_IPV4, 0, 16, 4);
    profile_values[3] = '0;
    profile_values[3][31:0] = rule(STATE_IPV4, 1, 12, 4);
    profile_values[4] = '0;
    profile_values[4][63:32] = rule(STATE_IPV4, 0, 20, 2);
    profile_values[5] = '0;
    profile_values[5][255:224] = rule(STATE_LABEL, 0, 2, 6);
    profile_values[6] = '0;
    profile_values[6][95:64] = rule(STATE_ETHERNET, 0, 200, 50);
    profile_values[6][159:128] = rule(STATE_UDP, 0, 255, 255);
  endfunction

  // the cases
  function automatic void define_traffic();
    frame_t   frame;
    frame_t   expected;
    handoff_c handoff;
    int       start;

    // pass-through, 64, 65 and 1518 bytes
    frame = plain_frame(64, 46, 16'h036c, 26, 1);
    void'(send(300, frame, POLICY_PASS, stack_ipv4_udp(14), frame, 0));

    // 65 bytes, parse ended at the root step and written by the ingress port at edge 3
    frame = plain_frame(65, 47, 16'h036b, 27, 2);
    handoff = new();
    handoff.add(STATE_ETHERNET, 0, KIND_OTHER);
    handoff.leaf_end = 14;
    handoff.edge_number = 3;
    handoff.port = 4;
    void'(send(340, frame, POLICY_PASS, handoff, frame, 0));

    frame = plain_frame(1518, 1500, 16'hfdbd, 1480, 3);
    void'(send(380, frame, POLICY_PASS, stack_ipv4_udp(14), frame, 0));

    // VLAN tag strip, 100 bytes
    frame = vlan_frame(100, 78, 16'h034c, 58, 4);
    expected = frame;
    remove(expected, 12, 4);
    void'(send(440, frame, POLICY_STRIP, stack_ipv4_udp(18), expected, 0));

    // VLAN tag strip, 66 bytes: the two bytes of beat 1 move into beat 0
    frame = vlan_frame(66, 44, 16'h036e, 24, 5);
    expected = frame;
    remove(expected, 12, 4);
    void'(send(480, frame, POLICY_STRIP, stack_ipv4_udp(18), expected, 0));

    // strip and mask: the source at input 30 is output 26
    frame = vlan_frame(100, 78, 16'h034c, 58, 6);
    expected = frame;
    remove(expected, 12, 4);
    zero(expected, 26, 4);
    set16(expected, 24, 16'h0f50);
    void'(send(520, frame, POLICY_STRIP_MASK, stack_ipv4_udp(18), expected, 0));

    // mask of the IPv4 source with the checksum rewritten
    frame = plain_frame(100, 82, 16'h0348, 62, 7);
    expected = frame;
    zero(expected, 26, 4);
    set16(expected, 24, 16'h0f4c);
    void'(send(560, frame, POLICY_MASK_SOURCE, stack_ipv4_udp(14), expected, 0));

    // a wrong input checksum leaves corrected
    frame = plain_frame(100, 82, 16'hdead, 62, 8);
    expected = frame;
    set16(expected, 24, 16'h0348);
    void'(send(600, frame, POLICY_PASS, stack_ipv4_udp(14), expected, 0));

    // IPv4 at 50, across beats 0 and 1: the checksum in beat 0 counts the mask in beat 1
    frame = '{};
    ethernet(frame, ETHERTYPE_LOCAL);
    filler(frame, 36);
    ipv4(frame, 96, 16'h033a);
    udp(frame, 16'h0035, 76, 16'h1111);
    payload(frame, 150, 9);
    expected = frame;
    zero(expected, 66, 4);
    set16(expected, 60, 16'h1244);
    void'(send(640, frame, POLICY_MASK_DESTINATION, stack_ipv4_udp(50), expected, 0));

    // IPv4 at 61, total length across beats 0 and 1, truncated at 150 and written at edge 32
    frame = '{};
    ethernet(frame, ETHERTYPE_LOCAL);
    filler(frame, 47);
    ipv4(frame, 135, 16'h0313);
    udp(frame, 16'h0035, 115, 16'h2468);
    payload(frame, 200, 10);
    expected = frame;
    cut(expected, 150);
    set16(expected, 63, 85);
    set16(expected, 71, 16'h0345);
    set16(expected, 85, 65);
    set16(expected, 87, 16'h0000);
    handoff = stack_ipv4_udp(61);
    handoff.edge_number = 32;
    void'(send(680, frame, POLICY_TRUNCATE_150, handoff, expected, 0));

    // truncation at 128, so T - 4 = 124: datagrams ending at 123, 124 and 125
    frame = plain_frame(200, 109, 16'h032d, 89, 11);
    expected = frame;
    cut(expected, 128);
    void'(send(720, frame, POLICY_TRUNCATE_128, stack_ipv4_udp(14), expected, 0));

    frame = plain_frame(200, 110, 16'h032c, 90, 12);
    expected = frame;
    cut(expected, 128);
    void'(send(760, frame, POLICY_TRUNCATE_128, stack_ipv4_udp(14), expected, 0));

    frame = plain_frame(200, 111, 16'h032b, 91, 13);
    expected = frame;
    cut(expected, 128);
    set16(expected, 16, 110);
    set16(expected, 24, 16'h032c);
    set16(expected, 38, 90);
    set16(expected, 40, 16'h0000);
    void'(send(800, frame, POLICY_TRUNCATE_128, stack_ipv4_udp(14), expected, 0));

    // a frame shorter than T is not truncated, whatever its lengths claim
    frame = plain_frame(120, 200, 16'h02d2, 180, 14);
    void'(send(840, frame, POLICY_TRUNCATE_128, stack_ipv4_udp(14), frame, 0));

    // VXLAN: outer IPv4 and UDP, inner IPv4 and UDP, truncated 16 bytes after the leaf
    frame = '{};
    ethernet(frame, ETHERTYPE_IPV4);
    ipv4(frame, 282, 16'h0280);
    udp(frame, 16'd4789, 262, 16'habcd);
    put32(frame, 32'h08000000);
    put32(frame, 32'h00006400);
    ethernet(frame, ETHERTYPE_IPV4);
    inner_ipv4(frame, 232, 16'hb7b0);
    put16(frame, 16'h5678);
    put16(frame, 16'h0035);
    put16(frame, 212);
    put16(frame, 16'h1357);
    payload(frame, 300, 15);
    expected = frame;
    cut(expected, 108);
    set16(expected, 16, 90);
    set16(expected, 24, 16'h0340);
    set16(expected, 38, 70);
    set16(expected, 40, 16'h0000);
    set16(expected, 66, 40);
    zero(expected, 76, 4);
    set16(expected, 74, 16'h791a);
    set16(expected, 88, 20);
    set16(expected, 90, 16'h0000);
    handoff = new();
    handoff.add(STATE_ETHERNET, 0, KIND_OTHER);
    handoff.add(STATE_IPV4, 14, KIND_IPV4);
    handoff.add(STATE_UDP, 34, KIND_UDP);
    handoff.add(STATE_VXLAN, 42, KIND_OTHER);
    handoff.add(STATE_INNER_ETHERNET, 50, KIND_OTHER);
    handoff.add(STATE_IPV4, 64, KIND_IPV4);
    handoff.add(STATE_UDP, 84, KIND_UDP);
    handoff.leaf_end = 92;
    handoff.edge_number = 30;
    void'(send(880, frame, POLICY_VXLAN, handoff, expected, 0));

    // a strip range past the first IP header is not applied, and counted
    frame = plain_frame(100, 82, 16'h0348, 62, 16);
    void'(send(920, frame, POLICY_STRIP_ERROR, stack_ipv4_udp(14), frame, 0));
    expected_strip_error++;

    // T below 64 is taken as 64: beat 1 is suppressed and both lengths end at byte 60
    frame = plain_frame(100, 82, 16'h0348, 62, 17);
    expected = frame;
    cut(expected, 64);
    set16(expected, 16, 46);
    set16(expected, 24, 16'h036c);
    set16(expected, 38, 26);
    set16(expected, 40, 16'h0000);
    void'(send(960, frame, POLICY_TRUNCATE_SHORT, stack_ipv4_udp(14), expected, 0));

    // drops: incomplete, no context, never written, written at edge 33
    frame = plain_frame(100, 82, 16'h0348, 62, 18);
    handoff = stack_ipv4_udp(14);
    handoff.status = 1;
    void'(send(1000, frame, POLICY_PASS, handoff, frame, 1));
    expected_drop_parse++;

    handoff = new();
    handoff.status = 2;
    handoff.edge_number = 3;
    handoff.port = 4;
    void'(send(1010, frame, POLICY_PASS, handoff, frame, 1));
    expected_drop_no_context++;

    handoff = stack_ipv4_udp(14);
    handoff.edge_number = 0;
    void'(send(1020, frame, POLICY_PASS, handoff, frame, 1));
    expected_drop_parse++;

    handoff = stack_ipv4_udp(14);
    handoff.edge_number = 33;
    void'(send(1030, frame, POLICY_PASS, handoff, frame, 1));
    expected_drop_parse++;

    frame = plain_frame(64, 46, 16'h036c, 26, 19);
    void'(send(1040, frame, POLICY_PASS, stack_ipv4_udp(14), frame, 0));

    // twelve 64-byte frames back to back, up to five hand-off writes in one cycle
    start = 1080;
    for (int index = 0; index < 12; index++) begin
      int policy;
      policy = index % 4 == 1 ? POLICY_MASK_SOURCE : index % 4 == 2 ? POLICY_UPPER_MASK
               : index % 4 == 3 ? POLICY_STRIP : POLICY_PASS;
      if (policy == POLICY_STRIP) begin
        frame = vlan_frame(64, 42, 16'h0370, 22, 20 + index);
        handoff = stack_ipv4_udp(18);
        expected = frame;
        remove(expected, 12, 4);
      end else begin
        frame = plain_frame(64, 46, 16'h036c, 26, 20 + index);
        handoff = stack_ipv4_udp(14);
        expected = frame;
        if (policy != POLICY_PASS) begin
          zero(expected, 26, 4);
          set16(expected, 24, 16'h0f70);
        end
      end
      // every fifth frame ends its parse at the root step and comes through port 4
      if (index % 5 == 4) begin
        handoff = new();
        handoff.add(STATE_ETHERNET, 0, KIND_OTHER);
        handoff.leaf_end = 14;
        expected = frame;
      end
      if (index < 10) begin
        handoff.edge_number = 28 - index % 5;
        handoff.port = index % 5;
      end else begin
        handoff.edge_number = index == 10 ? 12 : 31;
      end
      void'(send(start + index, frame, policy, handoff, expected, 0));
    end

    // core reset with a frame in flight, whose stale words stay in the delay FIFO
    frame = plain_frame(130, 112, 16'h032a, 92, 40);
    handoff = stack_ipv4_udp(14);
    handoff.edge_number = 8;
    void'(send(1200, frame, POLICY_PASS, handoff, frame, 1));
    for (int at = 1210; at < 1213; at++) begin
      reset_at[at] = 1'b1;
    end
    frame = plain_frame(100, 82, 16'h0348, 62, 41);
    expected = frame;
    zero(expected, 26, 4);
    set16(expected, 24, 16'h0f4c);
    void'(send(1225, frame, POLICY_MASK_SOURCE, stack_ipv4_udp(14), expected, 0));

    // IPv6 and UDP truncated at 100: UDP behind IPv6 keeps its checksum
    frame = '{};
    ethernet(frame, ETHERTYPE_IPV6);
    put32(frame, 32'h60000000);
    put16(frame, 142);
    put16(frame, 16'h1140);
    repeat (8) begin
      put32(frame, 32'h20010db8);
    end
    udp(frame, 16'h0035, 142, 16'h4444);
    payload(frame, 200, 50);
    expected = frame;
    cut(expected, 100);
    set16(expected, 18, 42);
    set16(expected, 58, 42);
    handoff = new();
    handoff.add(STATE_ETHERNET, 0, KIND_OTHER);
    handoff.add(STATE_IPV6, 14, KIND_IPV6);
    handoff.add(STATE_UDP, 54, KIND_UDP);
    handoff.leaf_end = 62;
    handoff.edge_number = 17;
    void'(send(1300, frame, POLICY_TRUNCATE_100, handoff, expected, 0));

    // IPv4 with four bytes of options, two of them masked
    frame = '{};
    ethernet(frame, ETHERTYPE_IPV4);
    put16(frame, 16'h4600);
    put16(frame, 102);
    put16(frame, 16'h1c46);
    put16(frame, 16'h4000);
    put16(frame, 16'h4011);
    put16(frame, 16'h0033);
    put32(frame, 32'h0a010203);
    put32(frame, 32'h0a040506);
    put32(frame, 32'h01010100);
    udp(frame, 16'h0035, 78, 16'h5555);
    payload(frame, 120, 51);
    expected = frame;
    zero(expected, 34, 2);
    set16(expected, 24, 16'h0134);
    handoff = new();
    handoff.add(STATE_ETHERNET, 0, KIND_OTHER);
    handoff.add(STATE_IPV4, 14, KIND_IPV4);
    handoff.add(STATE_UDP, 38, KIND_UDP);
    handoff.leaf_end = 46;
    handoff.edge_number = 21;
    void'(send(1340, frame, POLICY_MASK_OPTION, handoff, expected, 0));

    // IPv4 at 110 ends past byte 127, so even its wrong checksum is left
    frame = '{};
    ethernet(frame, ETHERTYPE_LOCAL);
    filler(frame, 96);
    ipv4(frame, 86, 16'hbeef);
    payload(frame, 200, 52);
    expected = frame;
    cut(expected, 128);
    handoff = new();
    handoff.add(STATE_ETHERNET, 0, KIND_OTHER);
    handoff.add(STATE_FILLER, 14, KIND_OTHER);
    handoff.add(STATE_IPV4, 110, KIND_IPV4);
    handoff.leaf_end = 130;
    handoff.edge_number = 25;
    void'(send(1380, frame, POLICY_TRUNCATE_128, handoff, expected, 0));

    // a label stripped across beats 0 and 1, with a mask from inside the strip range
    // over the IPv4 version and total length
    frame = '{};
    ethernet(frame, 16'h8847);
    filler(frame, 48);
    put32(frame, 32'h00065140);
    ipv4(frame, 80, 16'h034a);
    udp(frame, 16'h0035, 60, 16'h6666);
    payload(frame, 150, 53);
    expected = frame;
    remove(expected, 62, 4);
    zero(expected, 62, 4);
    set16(expected, 72, 16'h489a);
    handoff = new();
    handoff.add(STATE_ETHERNET, 0, KIND_OTHER);
    handoff.add(STATE_FILLER, 14, KIND_OTHER);
    handoff.add(STATE_LABEL, 62, KIND_OTHER);
    handoff.add(STATE_IPV4, 66, KIND_IPV4);
    handoff.add(STATE_UDP, 86, KIND_UDP);
    handoff.leaf_end = 94;
    handoff.edge_number = 29;
    void'(send(1420, frame, POLICY_STRIP_LABEL, handoff, expected, 0));

    // masks in beats 3 to 8
    frame = plain_frame(600, 582, 16'h0154, 562, 54);
    expected = frame;
    zero(expected, 200, 50);
    zero(expected, 289, 255);
    void'(send(1460, frame, POLICY_MASK_LATE, stack_ipv4_udp(14), expected, 0));

    // strip, then truncation 40 bytes after the leaf: T = 46 - 4 + 40 = 82
    frame = vlan_frame(200, 178, 16'h02e8, 158, 55);
    expected = frame;
    remove(expected, 12, 4);
    cut(expected, 82);
    set16(expected, 16, 64);
    set16(expected, 24, 16'h035a);
    set16(expected, 38, 44);
    set16(expected, 40, 16'h0000);
    void'(send(1500, frame, POLICY_STRIP_AFTER_LEAF, stack_ipv4_udp(18), expected, 0));

    // IHL 4 leaves the IPv4 slot unchanged, while the UDP slot behind it is patched
    frame = plain_frame(200, 111, 16'h042b, 91, 56);
    frame[14] = 8'h44;
    expected = frame;
    cut(expected, 128);
    set16(expected, 38, 90);
    set16(expected, 40, 16'h0000);
    void'(send(1540, frame, POLICY_TRUNCATE_128, stack_ipv4_udp(14), expected, 0));

    // A UDP record inside the IPv4 header: its length, from the later slot, lands on the
    // IPv4 checksum field and wins. Its old length is the input checksum, 811.
    frame = plain_frame(200, 111, 16'h032b, 91, 57);
    expected = frame;
    cut(expected, 128);
    set16(expected, 16, 110);
    set16(expected, 24, 104);
    set16(expected, 26, 16'h0000);
    handoff = new();
    handoff.add(STATE_ETHERNET, 0, KIND_OTHER);
    handoff.add(STATE_IPV4, 14, KIND_IPV4);
    handoff.add(STATE_UDP, 20, KIND_UDP);
    handoff.leaf_end = 28;
    handoff.edge_number = 11;
    void'(send(1580, frame, POLICY_TRUNCATE_128, handoff, expected, 0));

    // two slots on one length field: the UDP record of the later slot wins
    frame = '{};
    ethernet(frame, ETHERTYPE_IPV6);
    put32(frame, 32'h60000000);
    put16(frame, 142);
    put16(frame, 16'h1140);
    repeat (8) begin
      put32(frame, 32'h20010db8);
    end
    udp(frame, 16'h0035, 142, 16'h4444);
    payload(frame, 200, 58);
    expected = frame;
    cut(expected, 100);
    set16(expected, 18, 82);
    set16(expected, 58, 42);
    handoff = new();
    handoff.add(STATE_ETHERNET, 0, KIND_OTHER);
    handoff.add(STATE_IPV6, 14, KIND_IPV6);
    handoff.add(STATE_UDP, 14, KIND_UDP);
    handoff.add(STATE_UDP, 54, KIND_UDP);
    handoff.leaf_end = 62;
    handoff.edge_number = 26;
    void'(send(1620, frame, POLICY_TRUNCATE_100, handoff, expected, 0));

    // after the strip, 76 bytes are left, within T = 82: no truncation, and no patch
    // for lengths that claim more
    frame = vlan_frame(80, 178, 16'h02e8, 158, 59);
    expected = frame;
    remove(expected, 12, 4);
    void'(send(1660, frame, POLICY_STRIP_AFTER_LEAF, stack_ipv4_udp(18), expected, 0));

    // 2100 bytes, still arriving when its hand-off entry is read, cut at 1000
    frame = plain_frame(2100, 2082, 16'hfb77, 2062, 60);
    expected = frame;
    cut(expected, 1000);
    set16(expected, 16, 982);
    set16(expected, 24, 16'hffc3);
    set16(expected, 38, 962);
    set16(expected, 40, 16'h0000);
    void'(send(1700, frame, POLICY_TRUNCATE_1000, stack_ipv4_udp(14), expected, 0));
  endfunction

  // drive and check, at the falling edge
  always @(negedge clk) begin
    if (cycle < CYCLES) begin
      // a four-state simulator shows unknowns here, which the comparisons below would pass over
      if ($isunknown({out_valid, out_sop, out_eop, out_empty, out_data, count_tx_frame, count_drop_parse,
                      count_drop_no_context, count_strip_error, resolver_table_done})) begin
        errors++;
        $error("cycle %0d: unknown value on the egress or a pulse", cycle);
      end
      if (expect_valid_at[cycle]) begin
        checked_beats++;
        if (!out_valid || out_sop != expect_sop_at[cycle] || out_eop != expect_eop_at[cycle]
            || out_empty != expect_empty_at[cycle] || out_data != expect_data_at[cycle]) begin
          errors++;
          $error("cycle %0d: valid %0b sop %0b eop %0b empty %0d, expected sop %0b eop %0b empty %0d",
                 cycle, out_valid, out_sop, out_eop, out_empty, expect_sop_at[cycle], expect_eop_at[cycle],
                 expect_empty_at[cycle]);
          for (int lane = 0; lane < 64; lane++) begin
            if (out_data[8 * lane +: 8] != expect_data_at[cycle][8 * lane +: 8]) begin
              $display("  lane %0d: %h, expected %h", lane, out_data[8 * lane +: 8],
                       expect_data_at[cycle][8 * lane +: 8]);
            end
          end
        end
      end else if ((out_valid || out_sop || out_eop || out_empty != '0 || out_data != '0)) begin
        errors++;
        $error("cycle %0d: egress not idle", cycle);
      end

      if (!reset) begin
        seen_tx += int'(count_tx_frame);
        seen_drop_parse += int'(count_drop_parse);
        seen_drop_no_context += int'(count_drop_no_context);
        seen_strip_error += int'(count_strip_error);
      end

      reset = reset_at[cycle];
      stream_valid = stream_valid_at[cycle];
      stream_sop = stream_sop_at[cycle];
      stream_eop = stream_eop_at[cycle];
      stream_empty = stream_empty_at[cycle];
      stream_tag = stream_tag_at[cycle];
      stream_policy = stream_policy_at[cycle];
      stream_data = stream_data_at[cycle];
      for (int port = 0; port < 5; port++) begin
        handoff_valid[port] = write_valid_at[cycle][port];
        handoff_tag[port] = write_tag_at[cycle][port];
        handoff_status[port] = write_status_at[cycle][port];
        handoff_count[port] = write_count_at[cycle][port];
        handoff_state[port] = write_state_at[cycle][port];
        handoff_offset[port] = write_offset_at[cycle][port];
        handoff_kind[port] = write_kind_at[cycle][port];
        handoff_leaf_end[port] = write_leaf_end_at[cycle][port];
      end
    end
    cycle++;
  end

  initial begin
    bit [255:0] read_data;

    for (int at = 0; at < 10; at++) begin
      reset_at[at] = 1'b1;
    end
    define_tables();
    define_traffic();

    // tables before traffic, with read-back
    @(negedge clk);
    while (cycle < 12) begin
      @(negedge clk);
    end
    for (int index = 0; index < 512; index++) begin
      if (policy_values[index] != '0) begin
        write_entry(1, index, {192'd0, policy_values[index]});
      end
    end
    for (int index = 1; index < 7; index++) begin
      write_entry(2, index, profile_values[index]);
    end
    check_entry(1, POLICY_PASS, {192'd0, policy_values[POLICY_PASS]});
    check_entry(1, POLICY_UPPER_MASK, {192'd0, policy_values[POLICY_UPPER_MASK]});
    check_entry(2, 1, profile_values[1]);
    if (cycle >= 290) begin
      errors++;
      $error("bench: tables not written before traffic");
    end

    // commands while frames use the tables
    while (cycle < 1083) begin
      @(negedge clk);
    end
    check_entry(1, POLICY_UPPER_MASK, {192'd0, policy_values[POLICY_UPPER_MASK]});
    check_entry(2, 3, profile_values[3]);
    write_entry(1, 20, {192'd0, policy_values[POLICY_STRIP]});
    check_entry(1, 20, {192'd0, policy_values[POLICY_STRIP]});

    while (cycle < CYCLES) begin
      @(negedge clk);
    end

    if (seen_tx != expected_tx || seen_drop_parse != expected_drop_parse
        || seen_drop_no_context != expected_drop_no_context || seen_strip_error != expected_strip_error) begin
      errors++;
      $error("counters tx %0d/%0d drop parse %0d/%0d no context %0d/%0d strip %0d/%0d", seen_tx, expected_tx,
             seen_drop_parse, expected_drop_parse, seen_drop_no_context, expected_drop_no_context,
             seen_strip_error, expected_strip_error);
    end
    $display("checked %0d beats of %0d frames", checked_beats, seen_tx);
    if (errors == 0 && checked_beats > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
