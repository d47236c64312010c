module hme_resolver (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 stream_valid,
  input  logic                 stream_sop,
  input  logic                 stream_eop,
  input  logic [5:0]           stream_empty,
  input  logic [4:0]           stream_tag,
  input  logic [8:0]           stream_policy,
  input  logic [4:0]           handoff_valid,
  input  logic [4:0][4:0]      handoff_tag,
  input  logic [4:0][1:0]      handoff_status,
  input  logic [4:0][3:0]      handoff_count,
  input  logic [4:0][7:0][5:0] handoff_state,
  input  logic [4:0][7:0][6:0] handoff_offset,
  input  logic [4:0][7:0][1:0] handoff_kind,
  input  logic [4:0][11:0]     handoff_leaf_end,
  input  logic                 table_request,
  input  logic [1:0]           table_select,
  input  logic                 table_write,
  input  logic [8:0]           table_index,
  input  logic [255:0]         table_write_data,
  output logic                 resolver_table_done,
  output logic [255:0]         resolver_table_read_data,
  output logic                 control_valid,
  output logic                 control_drop,
  output logic [6:0]           control_strip_start,
  output logic [5:0]           control_strip_length,
  output logic                 control_truncate,
  output logic [12:0]          control_truncate_point,
  output logic                 control_truncated,
  output logic [7:0][9:0]      control_mask_start,
  output logic [7:0][9:0]      control_mask_end,
  output logic [3:0]           control_slot_valid,
  output logic [3:0][1:0]      control_slot_kind,
  output logic [3:0][6:0]      control_slot_position,
  output logic [3:0]           control_slot_clear,
  output logic [1:0]           control_checksum_valid,
  output logic [1:0][1:0]      control_checksum_slot,
  output logic [1:0][6:0]      control_checksum_position,
  output logic                 count_drop_no_context,
  output logic                 count_drop_parse,
  output logic                 count_strip_error
);

  localparam int HANDOFF_DEPTH = 20;

  localparam logic [1:0] KIND_IPV4 = 2'd1;
  localparam logic [1:0] KIND_IPV6 = 2'd2;
  localparam logic [1:0] KIND_UDP = 2'd3;

  localparam logic [1:0] STATUS_LEAF = 2'd0;
  localparam logic [1:0] STATUS_NO_CONTEXT = 2'd2;

  localparam logic [12:0] LENGTH_LIMIT = 13'h1fff;

  // frame length, from the stream
  logic [12:0] stream_bytes;
  logic [12:0] beat_bytes;
  logic [12:0] frame_length;

  always_comb begin
    if (stream_sop) begin
      beat_bytes = 13'd64;
    end else if (stream_bytes > LENGTH_LIMIT - 13'd64) begin
      beat_bytes = LENGTH_LIMIT;
    end else begin
      beat_bytes = stream_bytes + 13'd64;
    end
  end

  assign frame_length = beat_bytes - 13'(stream_empty);

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      stream_bytes <= beat_bytes;
    end
  end

  logic [12:0] length_table [HANDOFF_DEPTH];

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < HANDOFF_DEPTH; tag++) begin
      if (stream_valid && stream_eop && stream_tag == 5'(tag)) begin
        length_table[tag] <= frame_length;
      end
    end
  end

  // frame start delay line, cycle t + 2 + stage
  logic [30:1] line_start;
  logic [4:0]  line_tag [1:30];
  logic [8:0]  line_policy [1:28];
  logic        line_policy_upper;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_start <= '0;
    end else begin
      line_start <= {line_start[29:1], stream_valid && stream_sop};
    end
  end

  // reset, so that the policy mux never selects on an unknown value
  always_ff @(posedge clk) begin
    if (reset) begin
      line_policy_upper <= 1'b0;
    end else begin
      line_policy_upper <= line_policy[28][8];
    end
  end

  always_ff @(posedge clk) begin
    line_tag[1] <= stream_tag;
    line_policy[1] <= stream_policy;
    for (int stage = 2; stage <= 30; stage++) begin
      line_tag[stage] <= line_tag[stage - 1];
    end
    for (int stage = 2; stage <= 28; stage++) begin
      line_policy[stage] <= line_policy[stage - 1];
    end
  end

  // policy read at edge 31, profile read at edge 32
  logic         policy_read;
  logic         profile_read;
  logic [63:0]  policy_0_data;
  logic [63:0]  policy_1_data;
  // verilator lint_off UNUSEDSIGNAL
  // bits 63:39 are reserved
  logic [63:0]  policy_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [255:0] profile_data;

  assign policy_read = line_start[28];
  assign profile_read = line_start[29];
  assign policy_data = line_policy_upper ? policy_1_data : policy_0_data;

  // table commands take the cycles in which their macro serves no frame
  logic table_busy;
  logic policy_command;
  logic profile_command;
  logic command_profile;
  logic command_upper;

  assign policy_command = table_request && !table_busy && table_select == 2'd1
                          && !(policy_read && line_policy[28][8] == table_index[8]);
  assign profile_command = table_request && !table_busy && table_select == 2'd2 && !profile_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_busy <= 1'b0;
      resolver_table_done <= 1'b0;
    end else begin
      table_busy <= table_request && (table_busy || policy_command || profile_command);
      resolver_table_done <= policy_command || profile_command;
    end
  end

  always_ff @(posedge clk) begin
    if (policy_command || profile_command) begin
      command_profile <= table_select[1];
      command_upper <= table_index[8];
    end
  end

  always_comb begin
    resolver_table_read_data = '0;
    if (command_profile) begin
      resolver_table_read_data = profile_data;
    end else if (command_upper) begin
      resolver_table_read_data[63:0] = policy_1_data;
    end else begin
      resolver_table_read_data[63:0] = policy_0_data;
    end
  end

  // policy tables
  logic       policy_0_frame;
  logic       policy_1_frame;
  logic       policy_0_command;
  logic       policy_1_command;

  assign policy_0_frame = policy_read && !line_policy[28][8];
  assign policy_1_frame = policy_read && line_policy[28][8];
  assign policy_0_command = policy_command && !table_index[8];
  assign policy_1_command = policy_command && table_index[8];

  hme_sram_256x64 u_policy_0 (
    .clk        (clk),
    .enable     (policy_0_frame || policy_0_command),
    .write      (policy_0_command && table_write),
    .address    (policy_0_frame ? line_policy[28][7:0] : table_index[7:0]),
    .write_data (table_write_data[63:0]),
    .read_data  (policy_0_data)
  );

  hme_sram_256x64 u_policy_1 (
    .clk        (clk),
    .enable     (policy_1_frame || policy_1_command),
    .write      (policy_1_command && table_write),
    .address    (policy_1_frame ? line_policy[28][7:0] : table_index[7:0]),
    .write_data (table_write_data[63:0]),
    .read_data  (policy_1_data)
  );

  // profile table
  hme_sram_64x256 u_profile (
    .clk        (clk),
    .enable     (profile_read || profile_command),
    .write      (profile_command && table_write),
    .address    (profile_read ? policy_data[5:0] : table_index[5:0]),
    .write_data (table_write_data),
    .read_data  (profile_data)
  );

  // policy fields, edge 32
  logic       policy_mask_enable;
  logic       policy_strip_enable;
  logic [5:0] policy_strip_state;
  logic       policy_strip_last;
  logic [5:0] policy_strip_start;
  logic [5:0] policy_strip_length;
  logic [1:0] policy_truncate_mode;
  logic [9:0] policy_truncate_length;

  always_ff @(posedge clk) begin
    policy_mask_enable <= policy_data[6];
    policy_strip_enable <= policy_data[7];
    policy_strip_state <= policy_data[13:8];
    policy_strip_last <= policy_data[14];
    policy_strip_start <= policy_data[20:15];
    policy_strip_length <= policy_data[26:21];
    policy_truncate_mode <= policy_data[28:27];
    policy_truncate_length <= policy_data[38:29];
  end

  // edge 33: rules, hand-off entry and frame length
  logic       fetch_strip_enable;
  logic [5:0] fetch_strip_state;
  logic       fetch_strip_last;
  logic [5:0] fetch_strip_start;
  logic [5:0] fetch_strip_length;
  logic [1:0] fetch_truncate_mode;
  logic [9:0] fetch_truncate_length;

  always_ff @(posedge clk) begin
    fetch_strip_enable <= policy_strip_enable;
    fetch_strip_state <= policy_strip_state;
    fetch_strip_last <= policy_strip_last;
    fetch_strip_start <= policy_strip_start;
    fetch_strip_length <= policy_strip_length;
    fetch_truncate_mode <= policy_truncate_mode;
    fetch_truncate_length <= policy_truncate_length;
  end

  logic [7:0]      rule_enable;
  logic [7:0][5:0] rule_state;
  logic [7:0]      rule_last;
  logic [7:0][7:0] rule_start;
  logic [7:0][8:0] rule_stop;

  always_ff @(posedge clk) begin
    for (int rule = 0; rule < 8; rule++) begin
      rule_enable[rule] <= policy_mask_enable && profile_data[32 * rule + 7];
      rule_state[rule] <= profile_data[32 * rule +: 6];
      rule_last[rule] <= profile_data[32 * rule + 6];
      rule_start[rule] <= profile_data[32 * rule + 8 +: 8];
      rule_stop[rule] <= 9'(profile_data[32 * rule + 8 +: 8]) + 9'(profile_data[32 * rule + 16 +: 8]);
    end
  end

  logic            handoff_written;
  logic [1:0]      handoff_read_status;
  logic [7:0]      record_valid;
  logic [7:0][5:0] record_state;
  logic [7:0][6:0] record_offset;
  logic [7:0][1:0] record_kind;
  logic [11:0]     leaf_end;

  hme_handoff_buffer #(
    .DEPTH (HANDOFF_DEPTH)
  ) u_handoff_buffer (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (test_enable),
    .handoff_valid    (handoff_valid),
    .handoff_tag      (handoff_tag),
    .handoff_status   (handoff_status),
    .handoff_count    (handoff_count),
    .handoff_state    (handoff_state),
    .handoff_offset   (handoff_offset),
    .handoff_kind     (handoff_kind),
    .handoff_leaf_end (handoff_leaf_end),
    .read_enable      (line_start[30]),
    .read_tag         (line_tag[30]),
    .read_written     (handoff_written),
    .read_status      (handoff_read_status),
    .read_valid       (record_valid),
    .read_state       (record_state),
    .read_offset      (record_offset),
    .read_kind        (record_kind),
    .read_leaf_end    (leaf_end)
  );

  // A frame still on the stream has not written its length. Its last beat is taken as
  // it passes, and a longer frame has had 31 beats, so it is taken as longer than T + n,
  // which is exact while T + n is below 1,985 bytes.
  logic        fetch_valid;
  logic [12:0] fetch_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= line_start[30];
    end
  end

  always_ff @(posedge clk) begin
    fetch_length <= '0;
    for (int tag = 0; tag < HANDOFF_DEPTH; tag++) begin
      if (line_tag[30] == 5'(tag)) begin
        fetch_length <= length_table[tag];
      end
    end
    if (stream_valid && !stream_sop && stream_tag == line_tag[30]) begin
      fetch_length <= stream_eop ? frame_length : LENGTH_LIMIT;
    end
  end

  // edge 34: occurrences and slots
  logic [1:0] frame_status;

  assign frame_status = handoff_written ? handoff_read_status : 2'd1;

  logic       strip_found;
  logic [6:0] strip_header;

  hme_resolve_occurrence u_strip_occurrence (
    .record_valid  (record_valid),
    .record_state  (record_state),
    .record_offset (record_offset),
    .state         (fetch_strip_state),
    .last          (fetch_strip_last),
    .found         (strip_found),
    .offset        (strip_header)
  );

  logic [7:0]      rule_found;
  logic [7:0][6:0] rule_header;

  for (genvar rule = 0; rule < 8; rule++) begin : gen_rule
    hme_resolve_occurrence u_occurrence (
      .record_valid  (record_valid),
      .record_state  (record_state),
      .record_offset (record_offset),
      .state         (rule_state[rule]),
      .last          (rule_last[rule]),
      .found         (rule_found[rule]),
      .offset        (rule_header[rule])
    );
  end

  logic [3:0]      slot_valid;
  logic [3:0][1:0] slot_kind;
  logic [3:0][6:0] slot_header;
  logic [3:0]      slot_clear;
  logic [1:0]      checksum_valid;
  logic [1:0][1:0] checksum_slot;
  logic            network_found;
  logic [6:0]      network_header;

  hme_resolve_slots u_slots (
    .record_valid   (record_valid),
    .record_offset  (record_offset),
    .record_kind    (record_kind),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_offset    (slot_header),
    .slot_clear     (slot_clear),
    .checksum_valid (checksum_valid),
    .checksum_slot  (checksum_slot),
    .network_found  (network_found),
    .network_offset (network_header)
  );

  logic              select_valid;
  logic              select_drop;
  logic              select_strip;
  logic signed [8:0] select_strip_start;
  logic [5:0]        select_strip_length;
  logic              select_network_found;
  logic [6:0]        select_network_header;
  logic [7:0][9:0]   select_mask_start;
  logic [7:0][9:0]   select_mask_end;
  logic [3:0]        select_slot_valid;
  logic [3:0][1:0]   select_slot_kind;
  logic [3:0][6:0]   select_slot_header;
  logic [3:0]        select_slot_clear;
  logic [1:0]        select_checksum_valid;
  logic [1:0][1:0]   select_checksum_slot;
  logic [1:0]        select_truncate_mode;
  logic [9:0]        select_truncate_length;
  logic [12:0]       select_leaf_limit;
  logic [12:0]       select_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      count_drop_no_context <= 1'b0;
      count_drop_parse <= 1'b0;
    end else begin
      select_valid <= fetch_valid;
      count_drop_no_context <= fetch_valid && frame_status == STATUS_NO_CONTEXT;
      count_drop_parse <= fetch_valid && frame_status != STATUS_LEAF && frame_status != STATUS_NO_CONTEXT;
    end
  end

  always_ff @(posedge clk) begin
    select_drop <= frame_status != STATUS_LEAF;
    select_strip <= fetch_strip_enable && strip_found && fetch_strip_length != '0;
    select_strip_start <= $signed({2'b00, strip_header}) + 9'($signed(fetch_strip_start));
    select_strip_length <= fetch_strip_length;
    select_network_found <= network_found;
    select_network_header <= network_header;
    for (int rule = 0; rule < 8; rule++) begin
      if (rule_enable[rule] && rule_found[rule]) begin
        select_mask_start[rule] <= 10'(rule_header[rule]) + 10'(rule_start[rule]);
        select_mask_end[rule] <= 10'(rule_header[rule]) + 10'(rule_stop[rule]);
      end else begin
        select_mask_start[rule] <= '0;
        select_mask_end[rule] <= '0;
      end
    end
    select_slot_valid <= slot_valid;
    select_slot_kind <= slot_kind;
    select_slot_header <= slot_header;
    select_slot_clear <= slot_clear;
    select_checksum_valid <= checksum_valid;
    select_checksum_slot <= checksum_slot;
    select_truncate_mode <= fetch_truncate_mode;
    select_truncate_length <= fetch_truncate_length;
    select_leaf_limit <= 13'(leaf_end) + 13'(fetch_truncate_length);
    select_length <= fetch_length;
  end

  // edge 35: strip range, truncation point and output positions
  logic       strip_start_valid;
  logic [7:0] strip_stop;
  logic [7:0] length_bound;
  logic       strip_apply;
  logic [6:0] strip_start;
  logic [5:0] strip_length;

  assign strip_start_valid = select_strip_start >= 0;
  assign strip_stop = 8'(select_strip_start[7:0]) + 8'(select_strip_length);
  assign length_bound = select_length < 13'd128 ? select_length[7:0] : 8'd128;
  assign strip_apply = select_strip && strip_start_valid && strip_stop <= length_bound
                       && (!select_network_found || strip_stop <= 8'(select_network_header));
  assign strip_start = strip_apply ? select_strip_start[6:0] : '0;
  assign strip_length = strip_apply ? select_strip_length : '0;

  logic                truncate_on;
  logic                truncate_after_leaf;
  logic signed [13:0]  leaf_point;
  logic [12:0]         truncate_point;
  logic                truncated;

  assign truncate_on = select_truncate_mode == 2'd1 || select_truncate_mode == 2'd2;
  assign truncate_after_leaf = select_truncate_mode == 2'd2;
  assign leaf_point = $signed({1'b0, select_leaf_limit}) - 14'(strip_length);

  always_comb begin
    if (truncate_after_leaf) begin
      truncate_point = leaf_point < 14'sd64 ? 13'd64 : 13'(leaf_point);
    end else begin
      truncate_point = select_truncate_length < 10'd64 ? 13'd64 : 13'(select_truncate_length);
    end
  end

  // T < L - n, taken apart so that no sum waits for the strip decision
  always_comb begin
    truncated = truncate_on && 13'd64 + 13'(strip_length) < select_length;
    if (truncate_after_leaf) begin
      truncated = truncated && select_leaf_limit < select_length;
    end else begin
      truncated = truncated && 13'(select_truncate_length) + 13'(strip_length) < select_length;
    end
  end

  logic [7:0][9:0] mask_start;
  logic [7:0][9:0] mask_end;

  for (genvar rule = 0; rule < 8; rule++) begin : gen_range
    hme_resolve_range u_range (
      .start_in     (select_mask_start[rule]),
      .end_in       (select_mask_end[rule]),
      .strip_apply  (strip_apply),
      .strip_start  (select_strip_start[6:0]),
      .strip_length (select_strip_length),
      .start_out    (mask_start[rule]),
      .end_out      (mask_end[rule])
    );
  end

  // Every patched header lies behind the strip range, so its output position is its
  // offset less the strip length.
  logic [3:0][6:0] slot_position;
  logic [3:0]      slot_inside;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_position[slot] = select_slot_header[slot] - 7'(strip_length);
      case (select_slot_kind[slot])
        KIND_UDP: slot_inside[slot] = slot_position[slot] <= 7'd120;
        KIND_IPV6: slot_inside[slot] = slot_position[slot] <= 7'd88;
        default: slot_inside[slot] = select_slot_kind[slot] == KIND_IPV4;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      control_valid <= 1'b0;
      count_strip_error <= 1'b0;
    end else begin
      control_valid <= select_valid;
      count_strip_error <= select_valid && !select_drop && select_strip && !strip_apply;
    end
  end

  always_ff @(posedge clk) begin
    control_drop <= select_drop;
    control_strip_start <= strip_start;
    control_strip_length <= strip_length;
    control_truncate <= truncate_on;
    control_truncate_point <= truncate_point;
    control_truncated <= truncated;
    control_mask_start <= mask_start;
    control_mask_end <= mask_end;
    control_slot_valid <= select_slot_valid & slot_inside;
    control_slot_kind <= select_slot_kind;
    control_slot_position <= slot_position;
    control_slot_clear <= select_slot_clear;
    control_checksum_valid <= select_checksum_valid;
    control_checksum_slot <= select_checksum_slot;
    for (int unit = 0; unit < 2; unit++) begin
      control_checksum_position[unit] <= slot_position[select_checksum_slot[unit]];
    end
  end

endmodule
