module hme_dispatch #(
  parameter int NUM_PARSE_UNITS = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic [NUM_PARSE_UNITS-1:0][3:0] context_busy,
  input  logic                            start_next,
  output logic                            claim,
  output logic [1:0]                      claim_unit,
  output logic [1:0]                      claim_context
);

  // busy contexts after this cycle's claim
  logic [NUM_PARSE_UNITS-1:0][3:0] busy_after;
  logic [NUM_PARSE_UNITS-1:0][2:0] busy_count;

  always_comb begin
    for (int k = 0; k < NUM_PARSE_UNITS; k++) begin
      busy_after[k] = context_busy[k];
      if (claim && claim_unit == 2'(k)) begin
        busy_after[k][claim_context] = 1'b1;
      end
      busy_count[k] = 3'(busy_after[k][0]) + 3'(busy_after[k][1]) + 3'(busy_after[k][2])
                      + 3'(busy_after[k][3]);
    end
  end

  // fewest busy contexts, ties to the lowest unit, then the lowest free context
  logic       found;
  logic [1:0] best_unit;
  logic [2:0] best_count;
  logic [1:0] best_context;

  always_comb begin
    found = 1'b0;
    best_unit = 2'd0;
    best_count = 3'd4;
    for (int k = 0; k < NUM_PARSE_UNITS; k++) begin
      if (busy_count[k] < best_count) begin
        found = 1'b1;
        best_unit = 2'(k);
        best_count = busy_count[k];
      end
    end
    best_context = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (!busy_after[best_unit][c]) begin
        best_context = 2'(c);
      end
    end
  end

  // The claim is made while the first beat crosses the ingress register, from the busy
  // bits of the cycle before, so a context freed at an edge goes to the frame whose first
  // beat is on the pins in the cycle after that edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      claim <= 1'b0;
    end else begin
      claim <= start_next && found;
    end
    claim_unit <= best_unit;
    claim_context <= best_context;
  end

endmodule
