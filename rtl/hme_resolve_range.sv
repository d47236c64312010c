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
  function automatic logic [9:0] output_position(input logic [9:0] position, input logic [6:0] first,
                                                  input logic [5:0] length);
    if (position <= 10'(first)) begin
      return position;
    end
    if (position <= 10'(first) + 10'(length)) begin
      return 10'(first);
    end
    return position - 10'(length);
  endfunction

  assign start_out = strip_apply ? output_position(start_in, strip_start, strip_length) : start_in;
  assign end_out = strip_apply ? output_position(end_in, strip_start, strip_length) : end_in;

endmodule
