module hme_resolve_range (
  input  logic [9:0] start_in,
  input  logic [9:0] end_in,
  input  logic       strip_apply,
  input  logic [6:0] strip_start,
  input  logic [5:0] strip_length,
  output logic [9:0] start_out,
  output logic [9:0] end_out
);

  // input positions to output positions: the strip range closes up onto its start
  function automatic logic [9:0] output_position(input logic [9:0] position);
    logic [9:0] strip_end;
    strip_end = 10'(strip_start) + 10'(strip_length);
    if (position <= 10'(strip_start)) begin
      return position;
    end
    if (position <= strip_end) begin
      return 10'(strip_start);
    end
    return position - 10'(strip_length);
  endfunction

  assign start_out = strip_apply ? output_position(start_in) : start_in;
  assign end_out = strip_apply ? output_position(end_in) : end_in;

endmodule
