module hme_mask_lanes (
  input  logic [7:0][9:0] range_start,
  input  logic [7:0][9:0] range_end,
  input  logic [3:0]      beat,
  input  logic            last,
  input  logic [5:0]      empty,
  output logic [63:0]     lanes
);

  // a position as a lane bound within this beat
  function automatic logic [6:0] lane_bound(input logic [9:0] position, input logic [3:0] beat_index);
    if (position[9:6] < beat_index) begin
      return 7'd0;
    end
    if (position[9:6] == beat_index) begin
      return {1'b0, position[5:0]};
    end
    return 7'd64;
  endfunction

  logic [7:0][63:0] below_start;
  logic [7:0][63:0] below_end;
  logic [63:0]      below_last;

  for (genvar range = 0; range < 8; range++) begin : gen_range
    hme_mask_thermometer u_start (
      .count (lane_bound(range_start[range], beat)),
      .lanes (below_start[range])
    );

    hme_mask_thermometer u_end (
      .count (lane_bound(range_end[range], beat)),
      .lanes (below_end[range])
    );
  end

  // bytes past the end of the output frame are zeroed with the masked ones
  hme_mask_thermometer u_last (
    .count (7'd64 - 7'(empty)),
    .lanes (below_last)
  );

  always_comb begin
    lanes = last ? ~below_last : '0;
    for (int range = 0; range < 8; range++) begin
      lanes = lanes | (below_end[range] & ~below_start[range]);
    end
  end

endmodule
