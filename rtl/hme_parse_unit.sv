module hme_parse_unit (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,

  input  logic            window_write,
  input  logic            window_beat,
  input  logic [1:0]      window_context,
  input  logic [511:0]    window_data,
  input  logic [4:0]      claim_tag,

  input  logic            root_valid,
  input  logic [1:0]      root_context,
  input  logic            root_continue,
  input  logic [5:0]      root_state,
  input  logic [6:0]      root_offset,
  input  logic [1:0]      root_kind,
  input  logic [7:0]      root_limit,
  output logic [3:0]      context_busy,

  input  logic            unit_table_request,
  input  logic            unit_table_write,
  input  logic [5:0]      unit_table_index,
  input  logic [255:0]    unit_table_write_data,
  output logic            unit_table_done,
  output logic [255:0]    unit_table_read_data,

  output logic            handoff_valid,
  output logic [4:0]      handoff_tag,
  output logic [1:0]      handoff_status,
  output logic [3:0]      handoff_count,
  output logic [7:0][5:0] handoff_state,
  output logic [7:0][6:0] handoff_offset,
  output logic [7:0][1:0] handoff_kind,
  output logic [11:0]     handoff_leaf_end
);

  localparam int CONTEXTS = 4;
  localparam int RECORDS = 8;

  // ages are frame cycles: a grant at 29 issues at edge 30, whose leaf writes at edge 32
  localparam logic [4:0] AGE_LAST_GRANT = 5'd29;
  localparam logic [4:0] AGE_LAST_CONTINUE = 5'd28;
  localparam logic [4:0] AGE_DEADLINE = 5'd31;
  localparam logic [4:0] AGE_AT_CLAIM = 5'd2;

  // context state
  logic [3:0]      busy;
  logic [3:0]      waiting;
  logic [3:0][4:0] tag;
  logic [3:0][4:0] age;
  logic [3:0][3:0] count;
  logic [3:0][5:0] state;
  logic [3:0][6:0] offset;
  logic [3:0][7:0] limit;
  logic [3:0][1:0] first_kind;

  assign context_busy = busy;

  // macros
  logic         bank_enable;
  logic         bank_write;
  logic [5:0]   bank_0_address;
  logic [5:0]   bank_1_address;
  logic [511:0] bank_write_data;
  logic [255:0] bank_0_read_data;
  logic [255:0] bank_1_read_data;
  logic         table_enable;
  logic         table_write;
  logic [5:0]   table_address;
  logic [255:0] table_read_data;

  hme_sram_64x256 u_window_bank_0 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_0_address),
    .write_data (bank_write_data[255:0]),
    .read_data  (bank_0_read_data)
  );

  hme_sram_64x256 u_window_bank_1 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_1_address),
    .write_data (bank_write_data[511:256]),
    .read_data  (bank_1_read_data)
  );

  hme_sram_64x256 u_state_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (unit_table_write_data),
    .read_data  (table_read_data)
  );

  assign unit_table_read_data = table_read_data;

  // holding register for beat 1
  logic         beat_first;
  logic         beat_second;
  logic         held_valid;
  logic [1:0]   held_context;
  logic [511:0] held_data;
  logic         held_clk;

  assign beat_first = window_write && !window_beat;
  assign beat_second = window_write && window_beat;

  hme_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (beat_second),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= window_data;
  end

  // due steps
  logic [3:0] held_here;
  logic [3:0] needs_beat_1;
  logic [3:0] ready;
  logic [3:0] last_chance;
  logic       any_ready;
  logic       held_needed;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      held_here[c] = held_valid && held_context == 2'(c);
      needs_beat_1[c] = offset[c][6:5] != 2'd0;
      ready[c] = waiting[c] && age[c] <= AGE_LAST_GRANT && !(needs_beat_1[c] && held_here[c]);
      last_chance[c] = ready[c] && age[c] == AGE_LAST_GRANT;
    end
  end

  assign any_ready = |ready;
  assign held_needed = |(waiting & needs_beat_1 & held_here);

  // least slack first, from the previous cycle's counts and ages; busy contexts never
  // share an age, so one comparison serves each pair
  localparam int PAIRS = CONTEXTS * (CONTEXTS - 1) / 2;

  function automatic int pair_index(input int first, input int second);
    return first * (2 * CONTEXTS - first - 1) / 2 + second - first - 1;
  endfunction

  logic [3:0][5:0]  weight;
  logic [PAIRS-1:0] urgent_next;
  logic [PAIRS-1:0] urgent_pair;
  logic [3:0][3:0]  urgent;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      weight[i] = 6'(count[i]) * 6'd3;
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = i + 1; j < CONTEXTS; j++) begin
        urgent_next[pair_index(i, j)] = weight[i] + 6'(age[j]) < weight[j] + 6'(age[i])
                                        || (weight[i] + 6'(age[j]) == weight[j] + 6'(age[i]) && age[i] > age[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    urgent_pair <= urgent_next;
  end

  always_comb begin
    urgent = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = i + 1; j < CONTEXTS; j++) begin
        urgent[i][j] = urgent_pair[pair_index(i, j)];
        urgent[j][i] = !urgent_pair[pair_index(i, j)];
      end
    end
  end

  // A context at its last grant wins over the slack order, so the step issued at its
  // edge 30 is its own or none and its deadline write at edge 32 meets no other write.
  logic [3:0] grant;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      grant[i] = ready[i];
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != i && ready[j] && !urgent[i][j]) begin
          grant[i] = 1'b0;
        end
      end
    end
    if (|last_chance) begin
      grant = last_chance;
    end
  end

  // The bank slot goes to the first of: a beat 0, the held beat when a new beat 1 arrives,
  // the held beat when its context's due step needs it, the least-slack step, the held
  // beat, and an arriving beat 1, which otherwise waits in the holding register.
  logic       step;
  logic       held_write;
  logic       direct_write;
  logic [1:0] write_context;
  logic [1:0] step_context;
  logic [1:0] step_row;

  assign step = !beat_first && !(beat_second && held_valid) && !held_needed && any_ready;
  assign held_write = held_valid && !beat_first && (beat_second || held_needed || !any_ready);
  assign direct_write = beat_second && !held_valid && !any_ready;

  always_comb begin
    step_context = 2'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (grant[c]) begin
        step_context = 2'(c);
      end
    end
  end

  assign step_row = offset[step_context][6:5];
  assign write_context = held_write ? held_context : window_context;

  // Row r of context c is in bank r mod 2 at address c * 2 + r / 2. A header in row 3
  // reads row 0 in place of a row 4, whose bytes the range check never lets through.
  assign bank_write = beat_first || held_write || direct_write;
  assign bank_enable = bank_write || step;
  assign bank_write_data = (beat_first || (beat_second && !held_valid)) ? window_data : held_data;

  always_comb begin
    if (bank_write) begin
      bank_0_address = {3'b000, write_context, !beat_first};
      bank_1_address = {3'b000, write_context, !beat_first};
    end else begin
      bank_0_address = {3'b000, step_context, step_row[1] ^ step_row[0]};
      bank_1_address = {3'b000, step_context, step_row[1]};
    end
  end

  // state-table commands take the cycles that no step uses
  logic table_served;
  logic table_pending;
  logic table_access;

  assign table_pending = unit_table_request && !table_served;
  assign table_access = table_pending && !step;
  assign table_enable = step || table_pending;
  assign table_write = table_access && unit_table_write;
  assign table_address = step ? state[step_context] : unit_table_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_served <= 1'b0;
      unit_table_done <= 1'b0;
    end else begin
      table_served <= unit_table_request && (table_served || table_access);
      unit_table_done <= table_access;
    end
  end

  // stage 1: entry and rows read, fields selected
  logic               read_valid;
  logic [1:0]         read_context;
  logic [6:0]         read_offset;
  logic [5:0]         read_state;
  logic [7:0]         read_limit;
  logic signed [8:0]  read_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= step;
    end
    read_context <= step_context;
    read_offset <= offset[step_context];
    read_state <= state[step_context];
    read_limit <= limit[step_context];
  end

  // bytes from the header start to the frame end or byte 128, ready before the macros
  assign read_room = 9'(read_limit) - 9'(read_offset);

  logic [239:0] entry;
  logic [15:0]  key;
  logic [15:0]  loop_field;
  logic [7:0]   length_byte;
  logic         read_leaf;
  logic         read_fail;

  assign entry = table_read_data[239:0];

  // The banks were read so that frame byte q sits in bank q[5] at byte q[4:0], so the
  // two rows form a 64-byte window indexed by the low six bits of the frame position.
  hme_parse_select #(
    .BYTES (2)
  ) u_key_select (
    .window ({bank_1_read_data, bank_0_read_data}),
    .start  (read_offset[5:0]),
    .offset (entry[4:0]),
    .field  (key)
  );

  hme_parse_select #(
    .BYTES (2)
  ) u_loop_select (
    .window ({bank_1_read_data, bank_0_read_data}),
    .start  (read_offset[5:0]),
    .offset (entry[36:32]),
    .field  (loop_field)
  );

  hme_parse_select #(
    .BYTES (1)
  ) u_length_select (
    .window ({bank_1_read_data, bank_0_read_data}),
    .start  (read_offset[5:0]),
    .offset (entry[9:5]),
    .field  (length_byte)
  );

  // every byte read lies below the frame length and below 128; the length byte is read
  // only under a length mask
  logic signed [8:0] key_end;
  logic signed [8:0] length_at;
  logic signed [8:0] loop_end;

  assign key_end = 9'(entry[4:0]) + 9'sd1;
  assign length_at = 9'(entry[9:5]);
  assign loop_end = 9'(entry[36:32]) + 9'sd1;
  assign read_leaf = entry[231];
  assign read_fail = (entry[17:10] != 8'd0 && length_at >= read_room)
                     || (!read_leaf && (key_end >= read_room || (entry[31] && loop_end >= read_room)));

  logic         select_valid;
  logic [1:0]   select_context;
  logic [5:0]   select_state;
  logic         select_leaf;
  logic         select_fail;
  logic [15:0]  select_key;
  logic [15:0]  select_loop;
  logic [7:0]   select_length_byte;
  logic [8:0]   select_base_offset;
  logic [12:0]  select_length_format;
  logic         select_loop_enable;
  logic [31:0]  select_loop_match;
  logic [161:0] select_candidates;
  logic [5:0]   select_loop_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
    select_context <= read_context;
    select_state <= read_state;
    select_leaf <= read_leaf;
    select_fail <= read_fail;
    select_key <= key;
    select_loop <= loop_field;
    select_length_byte <= length_byte;
    select_base_offset <= 9'(read_offset) + 9'(entry[30:23]);
    select_length_format <= entry[22:10];
    select_loop_enable <= entry[31];
    select_loop_match <= entry[68:37];
    select_candidates <= entry[230:69];
    select_loop_next <= entry[239:234];
  end

  // records 1 to 7, one gated slot each; record 0 is the root header (state 0, offset 0)
  logic [3:0][7:1][14:0] record;

  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_context
    for (genvar r = 1; r < RECORDS; r++) begin : gen_record
      logic        record_clk;
      logic [14:0] slot;

      hme_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (read_valid && read_context == 2'(c) && count[c] == 4'(r + 1)),
        .test_enable (test_enable),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk) begin
        slot <= {read_state, read_offset, entry[233:232]};
      end

      assign record[c][r] = slot;
    end
  end

  // stage 2: compares and length, leaf or incomplete written here
  logic [5:0]  next_state;
  logic [11:0] end_offset;

  hme_step_match u_match (
    .entry       ({select_loop_next, 3'b000, select_candidates, select_loop_match, 5'd0, select_loop_enable,
                   8'd0, select_length_format, 10'd0}),
    .state       (select_state),
    .key         (select_key),
    .loop_field  (select_loop),
    .length_byte (select_length_byte),
    .base_offset (select_base_offset),
    .next_state  (next_state),
    .end_offset  (end_offset)
  );

  logic finish;
  logic step_continue;
  logic leaf_reached;

  assign leaf_reached = select_leaf && !select_fail;
  assign finish = select_valid
                  && (select_leaf || select_fail || count[select_context] == 4'(RECORDS)
                      || end_offset >= 12'd128 || age[select_context] > AGE_LAST_CONTINUE);
  assign step_continue = select_valid && !finish;

  // deadline
  logic [3:0] deadline;
  logic [1:0] deadline_context;

  always_comb begin
    deadline_context = 2'd0;
    for (int c = 0; c < CONTEXTS; c++) begin
      deadline[c] = busy[c] && age[c] == AGE_DEADLINE && !(select_valid && select_context == 2'(c));
      if (deadline[c]) begin
        deadline_context = 2'(c);
      end
    end
  end

  // hand-off port; a deadline never meets a finishing step, so only the valid waits for
  // the end of stage 2
  logic [1:0] writer_context;

  assign writer_context = |deadline ? deadline_context : select_context;
  assign handoff_valid = finish || |deadline;
  assign handoff_tag = tag[writer_context];
  assign handoff_status = !(|deadline) && leaf_reached ? 2'd0 : 2'd1;
  assign handoff_count = count[select_context];
  assign handoff_leaf_end = end_offset;

  always_comb begin
    handoff_state[0] = 6'd0;
    handoff_offset[0] = 7'd0;
    handoff_kind[0] = first_kind[select_context];
    for (int r = 1; r < RECORDS; r++) begin
      {handoff_state[r], handoff_offset[r], handoff_kind[r]} = record[select_context][r];
    end
  end

  // context updates
  logic [3:0] release_context;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      release_context[c] = (finish && select_context == 2'(c)) || deadline[c]
                           || (root_valid && !root_continue && root_context == 2'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        busy[c] <= 1'b0;
        waiting[c] <= 1'b0;
      end else if (beat_first && window_context == 2'(c)) begin
        busy[c] <= 1'b1;
        waiting[c] <= 1'b0;
      end else if (release_context[c]) begin
        busy[c] <= 1'b0;
        waiting[c] <= 1'b0;
      end else if ((root_valid && root_context == 2'(c)) || (step_continue && select_context == 2'(c))) begin
        waiting[c] <= 1'b1;
      end else if (step && grant[c]) begin
        waiting[c] <= 1'b0;
      end

      if (beat_first && window_context == 2'(c)) begin
        tag[c] <= claim_tag;
        age[c] <= AGE_AT_CLAIM;
        count[c] <= 4'd1;
      end else begin
        if (busy[c]) begin
          age[c] <= age[c] + 5'd1;
        end
        if (step && grant[c]) begin
          count[c] <= count[c] + 4'd1;
        end
      end

      if (root_valid && root_context == 2'(c)) begin
        state[c] <= root_state;
        offset[c] <= root_offset;
        limit[c] <= root_limit;
        first_kind[c] <= root_kind;
      end else if (step_continue && select_context == 2'(c)) begin
        state[c] <= next_state;
        offset[c] <= end_offset[6:0];
      end
    end
  end

  // holding register state
  logic hold_load;

  assign hold_load = beat_second && !direct_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (hold_load) begin
      held_valid <= !release_context[window_context];
    end else begin
      held_valid <= held_valid && !held_write && !release_context[held_context];
    end
    if (hold_load) begin
      held_context <= window_context;
    end
  end

endmodule
