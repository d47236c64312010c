`timescale 1ns / 1ps

module hme_parse_tb;

  localparam int UNITS = 4;
  localparam int PORTS = UNITS + 1;
  localparam int LAST_EDGE = 32;

  // state numbers of the test parse graph
  localparam int ETHERNET = 0;
  localparam int VLAN = 1;
  localparam int IPV4 = 2;
  localparam int IPV6 = 3;
  localparam int MPLS = 4;
  localparam int UDP = 5;
  localparam int TCP = 6;
  localparam int VXLAN = 7;
  localparam int PAYLOAD = 63;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = !clk;

  // pins
  logic         in_valid = 1'b0;
  logic         in_sop = 1'b0;
  logic         in_eop = 1'b0;
  logic [5:0]   in_empty = '0;
  logic [8:0]   in_policy = '0;
  logic [511:0] in_data = '0;

  logic         stream_valid;
  logic         stream_sop;
  logic         stream_eop;
  logic [5:0]   stream_empty;
  logic [4:0]   stream_tag;
  logic [8:0]   stream_policy;
  logic [511:0] stream_data;

  logic [PORTS-1:0]            handoff_valid;
  logic [PORTS-1:0][4:0]       handoff_tag;
  logic [PORTS-1:0][1:0]       handoff_status;
  logic [PORTS-1:0][3:0]       handoff_count;
  logic [PORTS-1:0][7:0][5:0]  handoff_state;
  logic [PORTS-1:0][7:0][6:0]  handoff_offset;
  logic [PORTS-1:0][7:0][1:0]  handoff_kind;
  logic [PORTS-1:0][11:0]      handoff_leaf_end;

  logic count_rx_frame;
  logic count_interface_error;
  logic count_drop_rate;

  logic         table_request = 1'b0;
  logic [1:0]   table_select = '0;
  logic         table_write = 1'b0;
  logic [8:0]   table_index = '0;
  logic [255:0] table_write_data = '0;
  logic         state_table_done;
  logic [255:0] state_table_read_data;

  logic [UNITS-1:0]            window_write;
  logic                        window_beat;
  logic [1:0]                  window_context;
  logic [511:0]                window_data;
  logic [4:0]                  claim_tag;
  logic [UNITS-1:0]            root_valid;
  logic [1:0]                  root_context;
  logic                        root_continue;
  logic [5:0]                  root_state;
  logic [6:0]                  root_offset;
  logic [1:0]                  root_kind;
  logic [7:0]                  root_limit;
  logic [UNITS-1:0][3:0]       context_busy;
  logic [UNITS-1:0]            unit_table_request;
  logic                        unit_table_write;
  logic [5:0]                  unit_table_index;
  logic [255:0]                unit_table_write_data;
  logic [UNITS-1:0]            unit_table_done;
  logic [UNITS-1:0][255:0]     unit_table_read_data;

  hme_ingress #(
    .NUM_PARSE_UNITS (UNITS)
  ) u_ingress (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (1'b0),
    .in_valid              (in_valid),
    .in_sop                (in_sop),
    .in_eop                (in_eop),
    .in_empty              (in_empty),
    .in_policy             (in_policy),
    .in_data               (in_data),
    .stream_valid          (stream_valid),
    .stream_sop            (stream_sop),
    .stream_eop            (stream_eop),
    .stream_empty          (stream_empty),
    .stream_tag            (stream_tag),
    .stream_policy         (stream_policy),
    .stream_data           (stream_data),
    .handoff_valid         (handoff_valid[4]),
    .handoff_tag           (handoff_tag[4]),
    .handoff_status        (handoff_status[4]),
    .handoff_count         (handoff_count[4]),
    .handoff_state         (handoff_state[4]),
    .handoff_offset        (handoff_offset[4]),
    .handoff_kind          (handoff_kind[4]),
    .handoff_leaf_end      (handoff_leaf_end[4]),
    .count_rx_frame        (count_rx_frame),
    .count_interface_error (count_interface_error),
    .count_drop_rate       (count_drop_rate),
    .table_request         (table_request),
    .table_select          (table_select),
    .table_write           (table_write),
    .table_index           (table_index),
    .table_write_data      (table_write_data),
    .state_table_done      (state_table_done),
    .state_table_read_data (state_table_read_data),
    .window_write          (window_write),
    .window_beat           (window_beat),
    .window_context        (window_context),
    .window_data           (window_data),
    .claim_tag             (claim_tag),
    .root_valid            (root_valid),
    .root_context          (root_context),
    .root_continue         (root_continue),
    .root_state            (root_state),
    .root_offset           (root_offset),
    .root_kind             (root_kind),
    .root_limit            (root_limit),
    .context_busy          (context_busy),
    .unit_table_request    (unit_table_request),
    .unit_table_write      (unit_table_write),
    .unit_table_index      (unit_table_index),
    .unit_table_write_data (unit_table_write_data),
    .unit_table_done       (unit_table_done),
    .unit_table_read_data  (unit_table_read_data)
  );

  for (genvar k = 0; k < UNITS; k++) begin : gen_unit
    hme_parse_unit u_parse_unit (
      .clk                   (clk),
      .reset                 (reset),
      .test_enable           (1'b0),
      .window_write          (window_write[k]),
      .window_beat           (window_beat),
      .window_context        (window_context),
      .window_data           (window_data),
      .claim_tag             (claim_tag),
      .root_valid            (root_valid[k]),
      .root_context          (root_context),
      .root_continue         (root_continue),
      .root_state            (root_state),
      .root_offset           (root_offset),
      .root_kind             (root_kind),
      .root_limit            (root_limit),
      .context_busy          (context_busy[k]),
      .unit_table_request    (unit_table_request[k]),
      .unit_table_write      (unit_table_write),
      .unit_table_index      (unit_table_index),
      .unit_table_write_data (unit_table_write_data),
      .unit_table_done       (unit_table_done[k]),
      .unit_table_read_data  (unit_table_read_data[k]),
      .handoff_valid         (handoff_valid[k]),
      .handoff_tag           (handoff_tag[k]),
      .handoff_status        (handoff_status[k]),
      .handoff_count         (handoff_count[k]),
      .handoff_state         (handoff_state[k]),
      .handoff_offset        (handoff_offset[k]),
      .handoff_kind          (handoff_kind[k]),
      .handoff_leaf_end      (handoff_leaf_end[k])
    );
  end

  // state entries
  function automatic logic [255:0] state_entry(
    input int key_offset, input int length_offset, input int length_mask, input int length_shift,
    input int length_scale, input int length_base, input bit loop_enable, input int loop_offset,
    input int loop_value, input int loop_mask, input int default_next, input bit leaf, input int kind,
    input int loop_next = 0);
    logic [255:0] entry;
    entry = '0;
    entry[4:0] = 5'(key_offset);
    entry[9:5] = 5'(length_offset);
    entry[17:10] = 8'(length_mask);
    entry[20:18] = 3'(length_shift);
    entry[22:21] = 2'(length_scale);
    entry[30:23] = 8'(length_base);
    entry[31] = loop_enable;
    entry[36:32] = 5'(loop_offset);
    entry[52:37] = 16'(loop_value);
    entry[68:53] = 16'(loop_mask);
    entry[230:225] = 6'(default_next);
    entry[231] = leaf;
    entry[233:232] = 2'(kind);
    entry[239:234] = 6'(loop_next);
    entry[255:240] = 16'hA55A;
    return entry;
  endfunction

  function automatic logic [255:0] candidate(input logic [255:0] entry, input int index, input int value,
                                             input int mask, input int next);
    entry[69 + 39 * index +: 16] = 16'(value);
    entry[69 + 39 * index + 16 +: 16] = 16'(mask);
    entry[69 + 39 * index + 32 +: 6] = 6'(next);
    entry[69 + 39 * index + 38] = 1'b1;
    return entry;
  endfunction

  logic [255:0] graph [64];
  logic [63:0]  graph_used = '0;

  task automatic build_graph();
    logic [255:0] entry;
    // Ethernet takes 802.1ad through its loop field, which leads to the tag state
    entry = state_entry(12, 0, 0, 0, 0, 14, 1, 12, 'h88A8, 'hFFFF, PAYLOAD, 0, 0, VLAN);
    entry = candidate(entry, 0, 'h8100, 'hFFFF, VLAN);
    entry = candidate(entry, 1, 'h0800, 'hFFFF, IPV4);
    entry = candidate(entry, 2, 'h86DD, 'hFFFF, IPV6);
    entry = candidate(entry, 3, 'h8847, 'hFFFF, MPLS);
    graph[ETHERNET] = entry;
    // VLAN loops on the inner EtherType
    entry = state_entry(2, 0, 0, 0, 0, 4, 1, 2, 'h8100, 'hFFFF, PAYLOAD, 0, 0);
    entry = candidate(entry, 0, 'h0800, 'hFFFF, IPV4);
    entry = candidate(entry, 1, 'h86DD, 'hFFFF, IPV6);
    entry = candidate(entry, 2, 'h8847, 'hFFFF, MPLS);
    graph[VLAN] = entry;
    // IPv4: length from IHL, key on the protocol byte
    entry = state_entry(9, 0, 'h0F, 0, 2, 0, 0, 0, 0, 0, PAYLOAD, 0, 1);
    entry = candidate(entry, 0, 'h1100, 'hFF00, UDP);
    entry = candidate(entry, 1, 'h0600, 'hFF00, TCP);
    graph[IPV4] = entry;
    entry = state_entry(6, 0, 0, 0, 0, 40, 0, 0, 0, 0, PAYLOAD, 0, 2);
    entry = candidate(entry, 0, 'h1100, 'hFF00, UDP);
    entry = candidate(entry, 1, 'h0600, 'hFF00, TCP);
    graph[IPV6] = entry;
    // MPLS loops while the bottom-of-stack bit is clear, then looks at the IP version
    entry = state_entry(4, 0, 0, 0, 0, 4, 1, 1, 'h0000, 'h0001, PAYLOAD, 0, 0);
    entry = candidate(entry, 0, 'h4000, 'hF000, IPV4);
    entry = candidate(entry, 1, 'h6000, 'hF000, IPV6);
    graph[MPLS] = entry;
    entry = state_entry(2, 0, 0, 0, 0, 8, 0, 0, 0, 0, PAYLOAD, 0, 3);
    entry = candidate(entry, 0, 4789, 'hFFFF, VXLAN);
    graph[UDP] = entry;
    // TCP leaf, length from the data offset nibble
    graph[TCP] = state_entry(0, 12, 'h0F, 4, 2, 0, 0, 0, 0, 0, 0, 1, 0);
    entry = state_entry(0, 0, 0, 0, 0, 8, 0, 0, 0, 0, PAYLOAD, 0, 0);
    graph[VXLAN] = candidate(entry, 0, 0, 0, ETHERNET);
    graph[PAYLOAD] = state_entry(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0);
    graph_used = '0;
    foreach (graph_used[i]) begin
      if (i <= VXLAN || i == PAYLOAD) begin
        graph_used[i] = 1'b1;
      end
    end
  endtask

  // frame builder
  logic [7:0] frame_bytes [512];
  int         frame_length;
  int         build_at;

  task automatic frame_begin(input int length);
    frame_length = length;
    build_at = 0;
    for (int i = 0; i < 512; i++) begin
      frame_bytes[i] = 8'($urandom);
    end
  endtask

  task automatic put16(input int at, input int value);
    frame_bytes[at] = 8'(value >> 8);
    frame_bytes[at + 1] = 8'(value);
  endtask

  task automatic add_ethernet(input int ether_type);
    put16(build_at + 12, ether_type);
    build_at += 14;
  endtask

  task automatic add_vlan(input int inner_type);
    put16(build_at + 2, inner_type);
    build_at += 4;
  endtask

  task automatic add_mpls(input bit bottom);
    frame_bytes[build_at + 2] = {frame_bytes[build_at + 2][7:1], bottom};
    build_at += 4;
  endtask

  task automatic add_ipv4(input int protocol, input int ihl = 5);
    frame_bytes[build_at] = 8'(8'h40 | ihl);
    frame_bytes[build_at + 9] = 8'(protocol);
    build_at += ihl * 4;
  endtask

  task automatic add_ipv6(input int next_header);
    frame_bytes[build_at] = 8'h60;
    frame_bytes[build_at + 6] = 8'(next_header);
    build_at += 40;
  endtask

  task automatic add_udp(input int port);
    put16(build_at + 2, port);
    build_at += 8;
  endtask

  task automatic add_tcp();
    frame_bytes[build_at + 12] = 8'h50;
    build_at += 20;
  endtask

  task automatic add_vxlan();
    build_at += 8;
  endtask

  // expected results
  typedef struct {
    int sop_cycle;
    int tag;
    int status;
    int count;
    int record_state [8];
    int record_offset [8];
    int record_kind [8];
    int leaf_end;
    bit written;
    int written_edge;
    bit overload;
    string name;
  } frame_t;

  frame_t frames [$];
  int     accepted = 0;
  int     expected_rx = 0;
  int     expected_errors = 0;
  int     expected_rate_drops = 0;
  int     errors = 0;

  typedef struct {
    bit         valid;
    bit         sop;
    bit         eop;
    logic [5:0] empty;
    logic [8:0] policy;
    logic [511:0] data;
  } beat_t;

  typedef struct {
    bit           sop;
    bit           eop;
    logic [5:0]   empty;
    int           tag;
    logic [8:0]   policy;
    logic [511:0] data;
  } stream_t;

  beat_t   pins [int];
  bit      schedule_log = 1'b0;
  stream_t stream_expected [int];

  int records_state [$];
  int records_offset [$];
  int records_kind [$];

  function automatic void expect_record(input int state, input int offset, input int kind);
    records_state.push_back(state);
    records_offset.push_back(offset);
    records_kind.push_back(kind);
  endfunction

  function automatic logic [511:0] beat_of(input int beat);
    logic [511:0] data;
    for (int i = 0; i < 64; i++) begin
      data[8 * i +: 8] = frame_bytes[64 * beat + i];
    end
    return data;
  endfunction

  // Places the built frame on the pins from cycle start. A gap of gap_cycles follows
  // beat gap_after. kept_beats is how many beats the stream must carry (cut frames).
  task automatic place_frame(input string name, input int start, input int status, input int leaf_end,
                             input int gap_after = -1, input int gap_cycles = 0,
                             input int kept_beats = -1, input bit rate_drop = 1'b0,
                             input bit overload = 1'b0);
    frame_t frame;
    int     beats;
    int     cycle;
    int     policy;
    beats = (frame_length + 63) / 64;
    if (kept_beats < 0) begin
      kept_beats = beats;
    end
    policy = $urandom_range(511);
    cycle = start;
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      beat.valid = 1'b1;
      beat.sop = b == 0;
      beat.eop = b == beats - 1;
      beat.empty = beat.eop ? 6'(64 * beats - frame_length) : 6'd0;
      beat.policy = 9'(policy);
      beat.data = beat_of(b);
      if (pins.exists(cycle)) begin
        fail($sformatf("test plan places two beats in cycle %0d", cycle));
      end
      pins[cycle] = beat;
      if (b < kept_beats && !rate_drop) begin
        stream_t expected;
        expected.sop = b == 0;
        expected.eop = b == kept_beats - 1;
        expected.empty = b == beats - 1 ? beat.empty : 6'd0;
        expected.tag = accepted % 20;
        expected.policy = beat.policy;
        expected.data = beat.data;
        stream_expected[cycle] = expected;
      end
      cycle++;
      if (b == gap_after) begin
        cycle += gap_cycles;
      end
    end
    expected_rx++;
    if (rate_drop) begin
      expected_rate_drops++;
    end else begin
      frame.name = name;
      frame.sop_cycle = start;
      frame.tag = accepted % 20;
      frame.status = status;
      frame.count = records_state.size();
      for (int r = 0; r < 8; r++) begin
        frame.record_state[r] = r < frame.count ? records_state[r] : 0;
        frame.record_offset[r] = r < frame.count ? records_offset[r] : 0;
        frame.record_kind[r] = r < frame.count ? records_kind[r] : 0;
      end
      frame.leaf_end = leaf_end;
      frame.written = 1'b0;
      frame.overload = overload;
      if (schedule_log) begin
        string states;
        states = "";
        foreach (records_state[r]) begin
          states = {states, $sformatf("%s%0d", r == 0 ? "" : ",", records_state[r])};
        end
        $display("FRAME %0d %0d %0d %s %s", start, frame_length, frame.tag, states == "" ? "-" : states, name);
      end
      frames.push_back(frame);
      accepted++;
    end
    records_state.delete();
    records_offset.delete();
    records_kind.delete();
  endtask

  function automatic void fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endfunction

  // frames of the tests
  task automatic frame_ethernet_ipv4_udp(input int length = 64);
    frame_begin(length);
    add_ethernet('h0800);
    add_ipv4(17);
    add_udp(53);
    expect_record(ETHERNET, 0, 0);
    expect_record(IPV4, 14, 1);
    expect_record(UDP, 34, 3);
    expect_record(PAYLOAD, 42, 0);
  endtask

  task automatic frame_two_vlan_ipv4(input int length);
    frame_begin(length);
    add_ethernet('h8100);
    add_vlan('h8100);
    add_vlan('h0800);
    add_ipv4(6);
    add_tcp();
    expect_record(ETHERNET, 0, 0);
    expect_record(VLAN, 14, 0);
    expect_record(VLAN, 18, 0);
    expect_record(IPV4, 22, 1);
    expect_record(TCP, 42, 0);
  endtask

  task automatic frame_two_mpls_ipv4(input int length);
    frame_begin(length);
    add_ethernet('h8847);
    add_mpls(0);
    add_mpls(1);
    add_ipv4(6);
    add_tcp();
    expect_record(ETHERNET, 0, 0);
    expect_record(MPLS, 14, 0);
    expect_record(MPLS, 18, 0);
    expect_record(IPV4, 22, 1);
    expect_record(TCP, 42, 0);
  endtask

  task automatic frame_three_mpls_ipv6(input int length);
    frame_begin(length);
    add_ethernet('h8847);
    add_mpls(0);
    add_mpls(0);
    add_mpls(1);
    add_ipv6(17);
    add_udp(53);
    expect_record(ETHERNET, 0, 0);
    expect_record(MPLS, 14, 0);
    expect_record(MPLS, 18, 0);
    expect_record(MPLS, 22, 0);
    expect_record(IPV6, 26, 2);
    expect_record(UDP, 66, 3);
    expect_record(PAYLOAD, 74, 0);
  endtask

  task automatic frame_eight_headers(input int length);
    frame_begin(length);
    add_ethernet('h8100);
    add_vlan('h0800);
    add_ipv4(17);
    add_udp(4789);
    add_vxlan();
    add_ethernet('h0800);
    add_ipv4(6);
    add_tcp();
    expect_record(ETHERNET, 0, 0);
    expect_record(VLAN, 14, 0);
    expect_record(IPV4, 18, 1);
    expect_record(UDP, 38, 3);
    expect_record(VXLAN, 46, 0);
    expect_record(ETHERNET, 54, 0);
    expect_record(IPV4, 68, 1);
    expect_record(TCP, 88, 0);
  endtask

  task automatic frame_vlan_ipv4_udp(input int length);
    frame_begin(length);
    add_ethernet('h8100);
    add_vlan('h0800);
    add_ipv4(17);
    add_udp(53);
    expect_record(ETHERNET, 0, 0);
    expect_record(VLAN, 14, 0);
    expect_record(IPV4, 18, 1);
    expect_record(UDP, 38, 3);
    expect_record(PAYLOAD, 46, 0);
  endtask

  // reference parse, from the specification's rules, for the random frames
  function automatic int reference_parse(output int leaf_end);
    int h;
    int state;
    int limit;
    leaf_end = 0;
    h = 0;
    state = ETHERNET;
    limit = frame_length < 128 ? frame_length : 128;
    records_state.delete();
    records_offset.delete();
    records_kind.delete();
    forever begin
      logic [255:0] entry;
      int           key_at;
      int           loop_at;
      int           length_at;
      int           length;
      int           key;
      int           loop_field;
      int           next;
      entry = graph[state];
      key_at = h + int'(entry[4:0]);
      length_at = h + int'(entry[9:5]);
      loop_at = h + int'(entry[36:32]);
      if (h >= 128) begin
        return 1;
      end
      if ((entry[17:10] != 0 && length_at >= limit)
          || (!entry[231] && (key_at + 1 >= limit || (entry[31] && loop_at + 1 >= limit)))) begin
        return 1;
      end
      if (records_state.size() == 8) begin
        return 1;
      end
      expect_record(state, h, int'(entry[233:232]));
      length = int'(entry[30:23])
               + (int'((frame_bytes[length_at] >> entry[20:18]) & entry[17:10]) << entry[22:21]);
      if (entry[231]) begin
        leaf_end = h + length;
        return 0;
      end
      key = {frame_bytes[key_at], frame_bytes[key_at + 1]};
      loop_field = {frame_bytes[loop_at], frame_bytes[loop_at + 1]};
      next = int'(entry[230:225]);
      if (entry[31] && ((loop_field ^ int'(entry[52:37])) & int'(entry[68:53])) == 0) begin
        next = entry[239:234] != 0 ? int'(entry[239:234]) : state;
      end else begin
        for (int i = 3; i >= 0; i--) begin
          if (entry[69 + 39 * i + 38] && ((key ^ int'(entry[69 + 39 * i +: 16])) & int'(entry[69 + 39 * i + 16 +: 16])) == 0) begin
            next = int'(entry[69 + 39 * i + 32 +: 6]);
          end
        end
      end
      h += length;
      state = next;
    end
  endfunction

  task automatic add_random_stack(input bit inner);
    int  tags;
    bit  version_6;
    bit  tcp;
    version_6 = 1'($urandom);
    tcp = 1'($urandom);
    if ($urandom_range(2) == 0) begin
      tags = $urandom_range(inner ? 1 : 7);
      add_ethernet(tags == 0 ? (version_6 ? 'h86DD : 'h0800) : $urandom_range(1) ? 'h88A8 : 'h8100);
      for (int i = 0; i < tags; i++) begin
        add_vlan(i != tags - 1 ? 'h8100 : version_6 ? 'h86DD : 'h0800);
      end
    end else begin
      tags = 1 + $urandom_range(inner ? 1 : 6);
      add_ethernet('h8847);
      for (int i = 0; i < tags; i++) begin
        add_mpls(i == tags - 1);
      end
    end
    if (version_6) begin
      add_ipv6(tcp ? 6 : 17);
    end else begin
      add_ipv4(tcp ? 6 : 17, 5 + $urandom_range(2));
    end
    if (tcp) begin
      add_tcp();
    end else if (!inner && $urandom_range(2) == 0) begin
      add_udp(4789);
      add_vxlan();
      add_random_stack(1'b1);
    end else begin
      add_udp(53);
    end
  endtask

  // line rate: each frame starts at the first cycle that keeps 400/9 bytes a cycle,
  // counting 20 bytes of preamble and gap
  int line_bytes = 0;
  int line_next = 0;

  function automatic int line_start(input int length);
    int start;
    start = (line_bytes * 9 + 399) / 400;
    if (start < line_next) begin
      start = line_next;
    end
    line_bytes += length + 20;
    line_next = start + (length + 63) / 64;
    return start;
  endfunction

  task automatic line_restart(input int cycle);
    line_bytes = cycle * 400 / 9 + 1;
    line_next = cycle;
  endtask

  // test plan
  int plan_cycle;
  int root_leaf_cycle;

  task automatic plan();
    // single frames, well apart
    plan_cycle = 80;
    frame_ethernet_ipv4_udp();
    place_frame("ethernet ipv4 udp", plan_cycle, 0, 42);
    plan_cycle += 40;
    frame_two_vlan_ipv4(96);
    place_frame("two vlan tags, ipv4", plan_cycle, 0, 62);
    plan_cycle += 40;
    frame_three_mpls_ipv6(128);
    place_frame("three mpls labels, ipv6", plan_cycle, 0, 74);
    plan_cycle += 40;
    frame_eight_headers(128);
    place_frame("eight headers", plan_cycle, 0, 108);
    plan_cycle += 40;

    // ninth header: ethernet and seven tags fill the records
    frame_begin(128);
    add_ethernet('h8100);
    for (int i = 0; i < 6; i++) begin
      add_vlan('h8100);
    end
    add_vlan('h0800);
    add_ipv4(17);
    place_frame("ninth header", plan_cycle, 1, 0);
    plan_cycle += 40;

    // 802.1ad through the Ethernet loop field, then an 802.1Q tag
    frame_begin(80);
    add_ethernet('h88A8);
    add_vlan('h8100);
    add_vlan('h0800);
    add_ipv4(17);
    add_udp(53);
    expect_record(ETHERNET, 0, 0);
    expect_record(VLAN, 14, 0);
    expect_record(VLAN, 18, 0);
    expect_record(IPV4, 22, 1);
    expect_record(UDP, 42, 3);
    expect_record(PAYLOAD, 50, 0);
    place_frame("802.1ad and 802.1Q", plan_cycle, 0, 50);
    plan_cycle += 40;

    // fields past the frame end: the UDP key at bytes 36 and 37 of a 36-byte frame
    frame_ethernet_ipv4_udp(36);
    place_frame("key past the end", plan_cycle, 1, 0);
    plan_cycle += 40;
    // a leaf of fixed length reads nothing, so it completes at byte 42 of a 40-byte frame
    frame_ethernet_ipv4_udp(40);
    place_frame("fixed leaf past the end", plan_cycle, 0, 42);
    plan_cycle += 40;
    // the root key at bytes 12 and 13 of a 12-byte frame
    frame_begin(12);
    place_frame("root key past the end", plan_cycle, 1, 0);
    plan_cycle += 40;
    // an IPv6 header at 104 puts the next one at 144, past the window
    frame_begin(200);
    add_ethernet('h0800);
    add_ipv4(17, 15);
    add_udp(4789);
    add_vxlan();
    add_ethernet('h86DD);
    add_ipv6(17);
    place_frame("header past byte 128", plan_cycle, 1, 0);
    plan_cycle += 40;

    // gap after beat 1: cut to 128 bytes, the parse still completes
    frame_three_mpls_ipv6(192);
    place_frame("gap after beat 1", plan_cycle, 0, 74, 1, 1, 2);
    expected_errors++;
    plan_cycle += 40;
    // gap after beat 0: cut to 64 bytes, UDP at 66 lies past it
    frame_three_mpls_ipv6(192);
    records_state.delete();
    records_offset.delete();
    records_kind.delete();
    place_frame("gap after beat 0", plan_cycle, 1, 0, 0, 2, 1);
    expected_errors++;
    plan_cycle += 40;
    // early in_sop cuts a three-beat frame at beat 1
    frame_three_mpls_ipv6(160);
    place_frame("cut by in_sop", plan_cycle, 0, 74, -1, 0, 2);
    pins.delete(plan_cycle + 2);
    stream_expected.delete(plan_cycle + 2);
    frame_ethernet_ipv4_udp();
    place_frame("after the early in_sop", plan_cycle + 2, 0, 42);
    expected_errors++;
    plan_cycle += 40;
    // a stray beat outside a frame
    begin
      beat_t stray;
      stray.valid = 1'b1;
      stray.sop = 1'b0;
      stray.eop = 1'b0;
      stray.empty = '0;
      stray.policy = '0;
      stray.data = '1;
      pins[plan_cycle] = stray;
      expected_errors++;
    end
    plan_cycle += 40;

    // back-to-back 64-byte five-header frames at line rate, two stacks in turn
    line_restart(plan_cycle);
    for (int i = 0; i < 120; i++) begin
      if (i % 2 == 0) begin
        frame_two_mpls_ipv4(64);
      end else begin
        frame_two_vlan_ipv4(64);
      end
      place_frame("64-byte line rate", line_start(64), 0, 62);
    end
    plan_cycle = line_next + 60;

    // 69-byte five-header frames at line rate, which need beat 1
    line_restart(plan_cycle);
    for (int i = 0; i < 80; i++) begin
      frame_vlan_ipv4_udp(69);
      place_frame("69-byte line rate", line_start(69), 0, 46);
    end
    plan_cycle = line_next + 60;

    // one 128-byte eight-header frame and four 64-byte five-header frames, repeated
    line_restart(plan_cycle);
    for (int i = 0; i < 60; i++) begin
      if (i % 5 == 0) begin
        frame_eight_headers(128);
        place_frame("periodic eight headers", line_start(128), 0, 108);
      end else begin
        frame_two_mpls_ipv4(64);
        place_frame("periodic five headers", line_start(64), 0, 62);
      end
    end
    plan_cycle = line_next + 60;

    // 64-byte frames in every cycle, each needing seven steps: the first sixteen take every
    // context and end incomplete, the next four find none
    for (int i = 0; i < 20; i++) begin
      frame_begin(64);
      add_ethernet('h8100);
      for (int j = 0; j < 6; j++) begin
        add_vlan('h8100);
      end
      add_vlan('h0800);
      place_frame(i < 16 ? "contexts full" : "no context", plan_cycle + i, i < 16 ? 1 : 2, 0);
    end
    plan_cycle += 20 + 60;

    // random stacks and lengths, at times faster than line rate, then one-beat frames in
    // every cycle, so that deadlines and full contexts occur; those frames may end
    // incomplete or without a context
    begin
      int starts [$];
      for (int i = 0; i < 750; i++) begin
        int leaf_end;
        int status;
        int recent;
        bit burst;
        burst = i >= 400;
        if (i >= 600) begin
          frame_begin(128 + $urandom_range(12));
        end else if (burst || $urandom_range(1)) begin
          frame_begin(40 + $urandom_range(24));
        end else begin
          frame_begin(65 + $urandom_range(235));
        end
        add_random_stack(1'b0);
        status = reference_parse(leaf_end);
        recent = 0;
        foreach (starts[j]) begin
          recent += int'(starts[j] >= plan_cycle - 32);
        end
        place_frame(i >= 600 ? "random two-beat burst" : burst ? "random burst" : "random", plan_cycle, status, leaf_end, -1, 0, -1, recent >= 20,
                    1'b1);
        if (recent < 20) begin
          starts.push_back(plan_cycle);
        end
        plan_cycle += (frame_length + 63) / 64;
        if (!burst && $urandom_range(7) == 0) begin
          plan_cycle += $urandom_range(6);
        end
      end
    end
    plan_cycle += 60;

    // beyond the envelope: 64-byte eight-header frames at line rate load each unit past
    // one operation a cycle, so some frames miss their deadline or find no context
    line_restart(plan_cycle);
    for (int i = 0; i < 150; i++) begin
      frame_begin(64);
      add_ethernet('h8847);
      for (int j = 0; j < 5; j++) begin
        add_mpls(j == 4);
      end
      add_ipv4(99);
      expect_record(ETHERNET, 0, 0);
      for (int j = 0; j < 5; j++) begin
        expect_record(MPLS, 14 + 4 * j, 0);
      end
      expect_record(IPV4, 34, 1);
      expect_record(PAYLOAD, 54, 0);
      place_frame("64-byte eight headers", line_start(64), 0, 54, -1, 0, -1, 1'b0, 1'b1);
    end
    plan_cycle = line_next + 60;

    // 128-byte eight-header frames back to back, beyond the line rate
    for (int i = 0; i < 150; i++) begin
      frame_eight_headers(128);
      place_frame("128-byte back to back", plan_cycle, 0, 108, -1, 0, -1, 1'b0, 1'b1);
      plan_cycle += 2 + ($urandom_range(3) == 0 ? 1 : 0);
    end
    plan_cycle += 60;

    // 12-byte frames in every cycle: twenty are taken, the next four are dropped
    for (int i = 0; i < 24; i++) begin
      frame_begin(12);
      place_frame("short frames", plan_cycle + i, 1, 0, -1, 0, -1, i >= 20);
    end
    plan_cycle += 24 + 40;
    // the window has emptied, so frames are taken again
    frame_ethernet_ipv4_udp();
    place_frame("after the rate drops", plan_cycle, 0, 42);
    plan_cycle += 60;

    // entry 0 is rewritten as a leaf before this frame, which then ends at its root step
    root_leaf_cycle = plan_cycle;
    frame_ethernet_ipv4_udp(100);
    records_state.delete();
    records_offset.delete();
    records_kind.delete();
    expect_record(ETHERNET, 0, 2);
    place_frame("root leaf", plan_cycle, 0, 20);
    plan_cycle += 20;
    // its length offset of 31 lies past this 20-byte frame, but a fixed length reads nothing
    frame_begin(20);
    expect_record(ETHERNET, 0, 2);
    place_frame("root leaf, short frame", plan_cycle, 0, 20);
    plan_cycle += 60;
  endtask

  // pins and checks, once a cycle
  int edge_number = 0;
  int rx_count = 0;
  int error_count = 0;
  int rate_drop_count = 0;
  int handoff_count_seen = 0;
  int overload_ends [3] = '{0, 0, 0};
  int deadline_writes = 0;

  function automatic void check_handoff(input int port);
    int found;
    found = -1;
    foreach (frames[i]) begin
      if (found < 0 && !frames[i].written && frames[i].tag == int'(handoff_tag[port])
          && frames[i].sop_cycle < edge_number) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("edge %0d: port %0d writes tag %0d, which no frame is waiting for", edge_number, port,
             handoff_tag[port]));
      return;
    end
    frames[found].written = 1'b1;
    frames[found].written_edge = edge_number - frames[found].sop_cycle;
    handoff_count_seen++;
    if (edge_number - frames[found].sop_cycle > LAST_EDGE) begin
      fail($sformatf("%s (tag %0d) writes at its edge %0d", frames[found].name, frames[found].tag,
             edge_number - frames[found].sop_cycle));
    end
    if (frames[found].overload && handoff_status[port] != 2'd0 && frames[found].status == 0) begin
      overload_ends[handoff_status[port]]++;
      return;
    end
    if (frames[found].overload && handoff_status[port] == 2'd2) begin
      overload_ends[2]++;
      return;
    end
    if (int'(handoff_status[port]) != frames[found].status) begin
      fail($sformatf("%s (tag %0d): status %0d, expected %0d", frames[found].name, frames[found].tag,
             handoff_status[port], frames[found].status));
      return;
    end
    if (frames[found].status != 0) begin
      return;
    end
    if (int'(handoff_count[port]) != frames[found].count) begin
      fail($sformatf("%s: %0d records, expected %0d", frames[found].name, handoff_count[port], frames[found].count));
    end
    if (int'(handoff_leaf_end[port]) != frames[found].leaf_end) begin
      fail($sformatf("%s: leaf end %0d, expected %0d", frames[found].name, handoff_leaf_end[port], frames[found].leaf_end));
    end
    for (int r = 0; r < frames[found].count; r++) begin
      if (int'(handoff_state[port][r]) != frames[found].record_state[r]
          || int'(handoff_offset[port][r]) != frames[found].record_offset[r]
          || int'(handoff_kind[port][r]) != frames[found].record_kind[r]) begin
        fail($sformatf("%s: record %0d is (%0d, %0d, %0d), expected (%0d, %0d, %0d)", frames[found].name, r,
               handoff_state[port][r], handoff_offset[port][r], handoff_kind[port][r],
               frames[found].record_state[r], frames[found].record_offset[r], frames[found].record_kind[r]));
      end
    end
  endfunction

  always @(posedge clk) begin
    edge_number++;

    // beat for the cycle after this edge
    if (pins.exists(edge_number)) begin
      in_valid <= pins[edge_number].valid;
      in_sop <= pins[edge_number].sop;
      in_eop <= pins[edge_number].eop;
      in_empty <= pins[edge_number].empty;
      in_policy <= pins[edge_number].policy;
      in_data <= pins[edge_number].data;
    end else begin
      in_valid <= 1'b0;
      in_sop <= 1'($urandom);
      in_eop <= 1'($urandom);
      in_data <= {16{$urandom}};
    end

    if (!reset) begin
      // stream: the beat of pin cycle t is in the stream register in cycle t + 2
      if (stream_expected.exists(edge_number - 3)) begin
        stream_t expected;
        expected = stream_expected[edge_number - 3];
        if (!stream_valid || stream_sop != expected.sop || stream_eop != expected.eop
            || stream_empty != expected.empty || int'(stream_tag) != expected.tag
            || stream_data != expected.data || (expected.sop && stream_policy != expected.policy)) begin
          fail($sformatf("edge %0d: stream beat of pin cycle %0d is valid %0b sop %0b eop %0b empty %0d tag %0d, expected sop %0b eop %0b empty %0d tag %0d",
                 edge_number, edge_number - 3, stream_valid, stream_sop, stream_eop, stream_empty,
                 stream_tag, expected.sop, expected.eop, expected.empty, expected.tag));
        end
      end else if (stream_valid) begin
        fail($sformatf("edge %0d: stream beat where none is expected", edge_number));
      end

      for (int port = 0; port < PORTS; port++) begin
        if (handoff_valid[port]) begin
          check_handoff(port);
        end
      end
      rx_count += int'(count_rx_frame);
      error_count += int'(count_interface_error);
      rate_drop_count += int'(count_drop_rate);
    end
  end

  // step issues, for the comparison with the scheduling model
  for (genvar k = 0; k < UNITS; k++) begin : gen_issue_log
    always @(posedge clk) begin
      if (schedule_log && !reset && gen_unit[k].u_parse_unit.step) begin
        $display("ISSUE %0d %0d %0d", k,
                 gen_unit[k].u_parse_unit.tag[gen_unit[k].u_parse_unit.step_context], edge_number + 1);
      end
    end
  end

  // every unit writes its port at most once a cycle
  for (genvar k = 0; k < UNITS; k++) begin : gen_port_check
    always @(posedge clk) begin
      if (!reset && gen_unit[k].u_parse_unit.finish && |gen_unit[k].u_parse_unit.deadline) begin
        fail($sformatf("unit %0d: a leaf and a deadline meet on one hand-off write", k));
      end
      if (!reset && |gen_unit[k].u_parse_unit.deadline) begin
        deadline_writes++;
      end
    end
  end

  // table port, as the core registers drive it: inputs move just after an edge and
  // outputs are sampled in mid-cycle
  task automatic table_command(input bit write, input int index, input logic [255:0] data,
                               output logic [255:0] read_data, output int cycles);
    @(posedge clk);
    #0.1;
    table_request = 1'b1;
    table_select = 2'd0;
    table_write = write;
    table_index = 9'(index);
    table_write_data = data;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!state_table_done);
    read_data = state_table_read_data;
    @(posedge clk);
    #0.1;
    table_request = 1'b0;
    table_write_data = '0;
  endtask

  initial begin
    logic [255:0] read_data;
    int           cycles;
    int           last_frame;
    schedule_log = $test$plusargs("schedule_log");
    build_graph();
    plan();
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;

    // the table is loaded while the first frames are still far off
    for (int i = 0; i < 64; i++) begin
      if (graph_used[i]) begin
        table_command(1'b1, i, graph[i], read_data, cycles);
      end
    end
    table_command(1'b0, IPV6, '0, read_data, cycles);
    if (read_data != graph[IPV6]) begin
      fail($sformatf("state entry %0d reads back as %h", IPV6, read_data));
    end
    if (edge_number >= 80) begin
      fail($sformatf("table loading ran into the first frame"));
    end

    // rewrite an entry with the same value during line-rate traffic
    wait (edge_number == 700);
    table_command(1'b1, UDP, graph[UDP], read_data, cycles);
    if (cycles > 200) begin
      fail($sformatf("a state-table write under traffic took %0d cycles", cycles));
    end
    table_command(1'b1, ETHERNET, graph[ETHERNET], read_data, cycles);
    if (cycles > 200) begin
      fail($sformatf("a root entry write under traffic took %0d cycles", cycles));
    end

    wait (edge_number == root_leaf_cycle - 20);
    table_command(1'b1, ETHERNET, state_entry(12, 31, 0, 0, 0, 20, 0, 0, 0, 0, 0, 1, 2), read_data, cycles);

    last_frame = 0;
    foreach (pins[cycle]) begin
      last_frame = cycle > last_frame ? cycle : last_frame;
    end
    wait (edge_number > last_frame + 50);

    foreach (frames[i]) begin
      if (!frames[i].written) begin
        fail($sformatf("%s (tag %0d, first beat in cycle %0d) has no hand-off entry", frames[i].name, frames[i].tag,
               frames[i].sop_cycle));
      end
    end
    if (rx_count != expected_rx) begin
      fail($sformatf("%0d frames counted at ingress, expected %0d", rx_count, expected_rx));
    end
    if (error_count != expected_errors) begin
      fail($sformatf("%0d interface errors counted, expected %0d", error_count, expected_errors));
    end
    if (rate_drop_count != expected_rate_drops) begin
      fail($sformatf("%0d rate drops counted, expected %0d", rate_drop_count, expected_rate_drops));
    end
    begin
      string names [$];
      int    latest [string];
      foreach (frames[i]) begin
        if (!latest.exists(frames[i].name)) begin
          names.push_back(frames[i].name);
          latest[frames[i].name] = 0;
        end
        if (frames[i].written_edge > latest[frames[i].name]) begin
          latest[frames[i].name] = frames[i].written_edge;
        end
      end
      foreach (names[i]) begin
        $display("latest hand-off edge %2d: %s", latest[names[i]], names[i]);
      end
    end
    $display("random frames cut short: %0d incomplete, %0d without a context; deadline writes %0d",
             overload_ends[1], overload_ends[2], deadline_writes);
    $display("frames %0d, hand-off entries %0d, interface errors %0d, rate drops %0d, edges %0d",
             frames.size(), handoff_count_seen, error_count, rate_drop_count, edge_number);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
