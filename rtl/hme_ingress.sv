module hme_ingress #(
  parameter int NUM_PARSE_UNITS = 4
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,

  input  logic                              in_valid,
  input  logic                              in_sop,
  input  logic                              in_eop,
  input  logic [5:0]                        in_empty,
  input  logic [8:0]                        in_policy,
  input  logic [511:0]                      in_data,

  output logic                              stream_valid,
  output logic                              stream_sop,
  output logic                              stream_eop,
  output logic [5:0]                        stream_empty,
  output logic [4:0]                        stream_tag,
  output logic [8:0]                        stream_policy,
  output logic [511:0]                      stream_data,

  output logic                              handoff_valid,
  output logic [4:0]                        handoff_tag,
  output logic [1:0]                        handoff_status,
  output logic [3:0]                        handoff_count,
  output logic [7:0][5:0]                   handoff_state,
  output logic [7:0][6:0]                   handoff_offset,
  output logic [7:0][1:0]                   handoff_kind,
  output logic [11:0]                       handoff_leaf_end,

  output logic                              count_rx_frame,
  output logic                              count_interface_error,
  output logic                              count_drop_rate,

  input  logic                              table_request,
  input  logic [1:0]                        table_select,
  input  logic                              table_write,
  input  logic [8:0]                        table_index,
  input  logic [255:0]                      table_write_data,
  output logic                              state_table_done,
  output logic [255:0]                      state_table_read_data,

  output logic [NUM_PARSE_UNITS-1:0]        window_write,
  output logic                              window_beat,
  output logic [1:0]                        window_context,
  output logic [511:0]                      window_data,
  output logic [4:0]                        claim_tag,

  output logic [NUM_PARSE_UNITS-1:0]        root_valid,
  output logic [1:0]                        root_context,
  output logic                              root_continue,
  output logic [5:0]                        root_state,
  output logic [6:0]                        root_offset,
  output logic [1:0]                        root_kind,
  output logic [7:0]                        root_limit,
  input  logic [NUM_PARSE_UNITS-1:0][3:0]   context_busy,

  output logic [NUM_PARSE_UNITS-1:0]        unit_table_request,
  output logic                              unit_table_write,
  output logic [5:0]                        unit_table_index,
  output logic [255:0]                      unit_table_write_data,
  input  logic [NUM_PARSE_UNITS-1:0]        unit_table_done,
  // verilator lint_off UNUSEDSIGNAL
  // reads are served from unit 0's copy alone
  input  logic [NUM_PARSE_UNITS-1:0][255:0] unit_table_read_data
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int HANDOFF_DEPTH = 20;
  localparam int RATE_WINDOW = 32;

  // ingress register
  logic         beat_valid;
  logic         beat_sop;
  logic         beat_eop;
  logic [5:0]   beat_empty;
  logic [8:0]   beat_policy;
  logic [511:0] beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
    beat_sop <= in_sop;
    beat_eop <= in_eop;
    beat_empty <= in_empty;
    beat_policy <= in_policy;
    beat_data <= in_data;
  end

  // framing
  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_DISCARD
  } frame_state_t;

  frame_state_t frame_state;

  logic frame_open;
  logic frame_start;
  logic frame_beat;
  logic next_breaks;
  logic early_sop;
  logic gap;
  logic stray;

  assign frame_open = frame_state == FRAME_OPEN;
  assign frame_start = beat_valid && beat_sop;
  assign frame_beat = beat_valid && !beat_sop && frame_open;
  assign early_sop = frame_start && frame_open;
  assign gap = !beat_valid && frame_open;
  assign stray = beat_valid && !beat_sop && frame_state == FRAME_IDLE;

  // The pins already show whether the next beat continues the frame, so a frame cut by
  // a gap or an early in_sop gets its eop on the stream with its last kept beat.
  assign next_breaks = !in_valid || in_sop || reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state <= FRAME_IDLE;
    end else if (frame_start) begin
      frame_state <= beat_eop ? FRAME_IDLE : FRAME_OPEN;
    end else if (beat_valid && beat_eop && frame_state != FRAME_IDLE) begin
      frame_state <= FRAME_IDLE;
    end else if (gap) begin
      frame_state <= FRAME_DISCARD;
    end
  end

  // frames started in the last 32 cycles, each holding a tag
  logic [RATE_WINDOW-1:0] start_history;
  logic [4:0]             start_count;
  logic [4:0]             start_count_next;
  logic                   rate_full;
  logic                   frame_accept;
  logic                   start_next;

  assign rate_full = start_count >= 5'(HANDOFF_DEPTH);
  assign frame_accept = frame_start && !rate_full;
  assign start_count_next = start_count + 5'(frame_accept) - 5'(start_history[RATE_WINDOW-1]);

  // a frame that will take a tag has its first beat on the pins
  assign start_next = in_valid && in_sop && !reset && start_count_next < 5'(HANDOFF_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_history <= '0;
      start_count <= 5'd0;
    end else begin
      start_history <= {start_history[RATE_WINDOW-2:0], frame_accept};
      start_count <= start_count_next;
    end
  end

  // tags
  logic [4:0] next_tag;
  logic [4:0] frame_tag;
  logic       frame_dropped;
  logic       beat_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_tag <= 5'd0;
    end else if (frame_accept) begin
      next_tag <= next_tag == 5'(HANDOFF_DEPTH - 1) ? 5'd0 : next_tag + 5'd1;
    end
    if (frame_accept) begin
      frame_tag <= next_tag;
    end
    if (frame_start) begin
      frame_dropped <= rate_full;
    end
  end

  assign beat_kept = frame_accept || (frame_beat && !frame_dropped);

  // FIFO stream
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
      stream_sop <= 1'b0;
      stream_eop <= 1'b0;
      stream_empty <= 6'd0;
    end else begin
      stream_valid <= beat_kept;
      stream_sop <= frame_accept;
      stream_eop <= beat_kept && (beat_eop || next_breaks);
      stream_empty <= beat_kept && beat_eop ? beat_empty : 6'd0;
    end
    stream_tag <= frame_accept ? next_tag : frame_tag;
    stream_policy <= beat_policy;
    stream_data <= beat_data;
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      count_rx_frame <= 1'b0;
      count_interface_error <= 1'b0;
      count_drop_rate <= 1'b0;
    end else begin
      count_rx_frame <= frame_start;
      count_interface_error <= early_sop || gap || stray;
      count_drop_rate <= frame_start && rate_full;
    end
  end

  // root copy of state entry 0, written by state-table commands
  logic [239:0] root_entry;
  logic         root_entry_clk;
  logic         state_command;
  logic         root_copy_write;
  logic         root_copy_written;

  assign state_command = table_request && table_select == 2'd0;

  // A frame's root step reads the copy in two cycles, so the copy is not written in
  // the first of them and every root step sees one version of the entry. Only an
  // accepted start holds the write off: a dropped frame's root step is discarded, and
  // the rate limit then leaves a free cycle in every 21.
  assign root_copy_write = state_command && table_write && table_index == 9'd0 && !root_copy_written
                           && !frame_accept;

  hme_clock_gate u_root_entry_gate (
    .clk         (clk),
    .enable      (root_copy_write),
    .test_enable (test_enable),
    .gated_clk   (root_entry_clk)
  );

  always_ff @(posedge root_entry_clk) begin
    root_entry <= table_write_data[239:0];
  end

  // dispatch
  logic       claim;
  logic [1:0] claim_unit;
  logic [1:0] claim_context;

  hme_dispatch #(
    .NUM_PARSE_UNITS (NUM_PARSE_UNITS)
  ) u_dispatch (
    .clk           (clk),
    .reset         (reset),
    .context_busy  (context_busy),
    .start_next    (start_next),
    .claim         (claim),
    .claim_unit    (claim_unit),
    .claim_context (claim_context)
  );

  // root step, first cycle: fields, compares and the variable part of the length
  logic [4:0]  key_offset;
  logic [4:0]  length_offset;
  logic [4:0]  loop_offset;
  logic [6:0]  first_length;
  logic        leaf;
  logic        fields_outside;
  logic [15:0] key;
  logic [15:0] loop_field;
  logic [7:0]  length_byte;
  logic [5:0]  next_state;
  logic [11:0] length_scaled;

  assign key_offset = root_entry[4:0];
  assign length_offset = root_entry[9:5];
  assign loop_offset = root_entry[36:32];
  assign leaf = root_entry[231];
  assign key = {beat_data[{1'b0, key_offset, 3'b000} +: 8], beat_data[{6'(key_offset) + 6'd1, 3'b000} +: 8]};
  assign loop_field = {beat_data[{1'b0, loop_offset, 3'b000} +: 8], beat_data[{6'(loop_offset) + 6'd1, 3'b000} +: 8]};
  assign length_byte = beat_data[{1'b0, length_offset, 3'b000} +: 8];

  // the root fields lie in the first 33 bytes, so only a one-beat frame can end before them
  assign first_length = 7'd64 - 7'(beat_empty);
  assign fields_outside = beat_eop
                          && ((root_entry[17:10] != 8'd0 && 7'(length_offset) >= first_length)
                              || (!leaf && (7'(key_offset) + 7'd1 >= first_length
                                            || (root_entry[31] && 7'(loop_offset) + 7'd1 >= first_length))));

  hme_step_match u_root_match (
    .entry       (root_entry),
    .state       (6'd0),
    .key         (key),
    .loop_field  (loop_field),
    .length_byte (length_byte),
    .base_offset (9'd0),
    .next_state  (next_state),
    .end_offset  (length_scaled)
  );

  logic        root_pending;
  logic        root_claimed;
  logic [1:0]  root_unit;
  logic [4:0]  root_tag;
  logic        root_leaf;
  logic        root_fail;
  logic [11:0] root_scaled;
  logic        first_eop;
  logic [5:0]  first_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      root_pending <= 1'b0;
    end else begin
      root_pending <= frame_accept;
    end
    root_claimed <= claim;
    root_unit <= claim_unit;
    root_context <= claim_context;
    root_tag <= next_tag;
    root_leaf <= leaf;
    root_fail <= fields_outside;
    root_state <= next_state;
    root_scaled <= length_scaled;
    root_kind <= root_entry[233:232];
    first_eop <= beat_eop;
    first_empty <= beat_empty;
  end

  // root step, second cycle: the header length, which is the next header's offset
  logic [11:0] root_end;
  logic        root_leaf_reached;

  assign root_end = root_scaled + 12'(root_entry[30:23]);
  assign root_leaf_reached = root_leaf && !root_fail;
  assign root_continue = !root_leaf && !root_fail && root_end < 12'd128;
  assign root_offset = root_end[6:0];

  // frame length as far as a step can read, known once beat 1 is on the ingress register
  always_comb begin
    if (first_eop) begin
      root_limit = 8'd64 - 8'(first_empty);
    end else if (frame_beat && beat_eop) begin
      root_limit = 8'd128 - 8'(beat_empty);
    end else if (frame_beat) begin
      root_limit = 8'd128;
    end else begin
      root_limit = 8'd64;
    end
  end

  // window writes: beat 0 with the claim, beat 1 unless the parse ended at its root
  logic second_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_write <= 1'b0;
    end else begin
      second_write <= claim && !beat_eop && in_valid && !in_sop && !leaf;
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_PARSE_UNITS; k++) begin
      window_write[k] = (claim && claim_unit == 2'(k)) || (second_write && root_unit == 2'(k));
      root_valid[k] = root_pending && root_claimed && root_unit == 2'(k);
    end
  end

  assign window_beat = !claim;
  assign window_context = claim ? claim_context : root_context;
  assign window_data = beat_data;
  assign claim_tag = next_tag;

  // hand-off port 4: no context, or the parse ended at the root step
  logic [1:0] first_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      handoff_valid <= 1'b0;
    end else begin
      handoff_valid <= root_pending && !(root_claimed && root_continue);
    end
    handoff_tag <= root_tag;
    handoff_status <= !root_claimed ? 2'd2 : root_leaf_reached ? 2'd0 : 2'd1;
    handoff_leaf_end <= root_end;
    first_kind <= root_kind;
  end

  assign handoff_count = 4'd1;

  always_comb begin
    handoff_state = '0;
    handoff_offset = '0;
    handoff_kind = '0;
    handoff_kind[0] = first_kind;
  end

  // state-table commands: every unit copy and the root copy, reads from unit 0
  logic [NUM_PARSE_UNITS-1:0] unit_finished;
  logic                       write_done;
  logic                       read_done;
  logic                       done_sent;

  always_comb begin
    for (int k = 0; k < NUM_PARSE_UNITS; k++) begin
      unit_table_request[k] = state_command && !unit_finished[k] && (table_write || k == 0);
    end
  end

  assign unit_table_write = table_write;
  assign unit_table_index = table_index[5:0];
  assign unit_table_write_data = table_write_data;

  assign write_done = state_command && table_write && &unit_finished
                      && (root_copy_written || table_index != 9'd0) && !done_sent;
  assign read_done = state_command && !table_write && unit_table_done[0];
  assign state_table_done = write_done || read_done;
  assign state_table_read_data = unit_table_read_data[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      unit_finished <= '0;
      root_copy_written <= 1'b0;
      done_sent <= 1'b0;
    end else begin
      unit_finished <= state_command ? unit_finished | unit_table_done : '0;
      root_copy_written <= state_command && (root_copy_written || root_copy_write);
      done_sent <= state_command && (done_sent || write_done);
    end
  end

endmodule
