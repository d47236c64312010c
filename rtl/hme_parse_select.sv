module hme_parse_select #(
  parameter int BYTES = 2
) (
  input  logic [511:0]       window,
  input  logic [5:0]         start,
  input  logic [4:0]         offset,
  output logic [8*BYTES-1:0] field
);

  // Byte start + offset of the 64-byte circular window, and the bytes after it. The
  // start is known a cycle before the offset arrives from the state table, so each
  // select line compares the offset with a constant made from the start, and no carry
  // chain lies between the macro outputs and the selects.
  logic [7:0] low_select;
  logic       carry;
  logic [7:0] group_select;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      low_select[j] = offset[2:0] == 3'(j - int'(start[2:0]));
    end
    carry = offset[2:0] > ~start[2:0];
    for (int g = 0; g < 8; g++) begin
      group_select[g] = carry ? {1'b0, offset[4:3]} == 3'(g - int'(start[5:3]) - 1)
                              : {1'b0, offset[4:3]} == 3'(g - int'(start[5:3]));
    end
  end

  // each group offers its byte at the low position and the ones that follow
  logic [7:0][8*BYTES-1:0] group_field;

  always_comb begin
    group_field = '0;
    for (int g = 0; g < 8; g++) begin
      for (int j = 0; j < 8; j++) begin
        for (int b = 0; b < BYTES; b++) begin
          group_field[g][8 * (BYTES - 1 - b) +: 8] |= {8{low_select[j]}} & window[{6'(8 * g + j + b), 3'b000} +: 8];
        end
      end
    end
    field = '0;
    for (int g = 0; g < 8; g++) begin
      field |= {8 * BYTES{group_select[g]}} & group_field[g];
    end
  end

endmodule
