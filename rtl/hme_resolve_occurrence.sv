module hme_resolve_occurrence (
  input  logic [7:0]      record_valid,
  input  logic [7:0][5:0] record_state,
  input  logic [7:0][6:0] record_offset,
  input  logic [5:0]      state,
  input  logic            last,
  output logic            found,
  output logic [6:0]      offset
);

  logic [7:0] hit;

  always_comb begin
    for (int record = 0; record < 8; record++) begin
      hit[record] = record_valid[record] && record_state[record] == state;
    end
  end

  // A stack repeats its state in several records, so the offset comes from a priority
  // chain that keeps exactly one of them.
  always_comb begin
    found = |hit;
    offset = '0;
    if (last) begin
      for (int record = 0; record < 8; record++) begin
        if (hit[record]) begin
          offset = record_offset[record];
        end
      end
    end else begin
      for (int record = 7; record >= 0; record--) begin
        if (hit[record]) begin
          offset = record_offset[record];
        end
      end
    end
  end

endmodule
