module hme_step_match (
  // verilator lint_off UNUSEDSIGNAL
  // offsets, base, leaf and kind are taken before this stage
  input  logic [239:0] entry,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]   state,
  input  logic [15:0]  key,
  input  logic [15:0]  loop_field,
  input  logic [7:0]   length_byte,
  input  logic [8:0]   base_offset,
  output logic [5:0]   next_state,
  output logic [11:0]  end_offset
);

  // length
  logic [7:0]  length_mask;
  logic [2:0]  length_shift;
  logic [1:0]  length_scale;
  logic [7:0]  length_field;
  logic [10:0] length_scaled;

  assign length_mask = entry[17:10];
  assign length_shift = entry[20:18];
  assign length_scale = entry[22:21];
  assign length_field = (length_byte >> length_shift) & length_mask;
  assign length_scaled = {3'b000, length_field} << length_scale;
  assign end_offset = {3'b000, base_offset} + {1'b0, length_scaled};

  // loop
  logic        loop_enable;
  logic [15:0] loop_value;
  logic [15:0] loop_mask;
  logic [5:0]  loop_next;
  logic        loop_hit;

  assign loop_enable = entry[31];
  assign loop_value = entry[52:37];
  assign loop_mask = entry[68:53];
  assign loop_next = entry[239:234];
  assign loop_hit = loop_enable && ((loop_field ^ loop_value) & loop_mask) == 16'd0;

  // candidates, first hit wins
  logic [3:0]      candidate_hit;
  logic [3:0][5:0] candidate_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate_hit[i] = entry[69 + 39 * i + 38]
                         && ((key ^ entry[69 + 39 * i +: 16]) & entry[69 + 39 * i + 16 +: 16]) == 16'd0;
      candidate_next[i] = entry[69 + 39 * i + 32 +: 6];
    end
  end

  always_comb begin
    if (loop_hit) begin
      next_state = loop_next != 6'd0 ? loop_next : state;
    end else if (candidate_hit[0]) begin
      next_state = candidate_next[0];
    end else if (candidate_hit[1]) begin
      next_state = candidate_next[1];
    end else if (candidate_hit[2]) begin
      next_state = candidate_next[2];
    end else if (candidate_hit[3]) begin
      next_state = candidate_next[3];
    end else begin
      next_state = entry[230:225];
    end
  end

endmodule
