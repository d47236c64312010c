module hme_patch_extract (
  input  logic [567:0] coarse_data,
  input  logic [2:0]   fine_step,
  input  logic [7:0]   position,
  input  logic         beat,
  output logic         high_present,
  output logic         low_present,
  output logic [7:0]   high_byte,
  output logic [7:0]   low_byte
);

  logic [7:0]       low_position;
  logic [6:0]       lane;
  logic [71:0][7:0] window;
  logic [63:0][7:0] low_lanes;
  logic [32:0][7:0] by_32;
  logic [16:0][7:0] by_16;
  logic [8:0][7:0]  by_8;
  logic [4:0][7:0]  by_4;
  logic [2:0][7:0]  by_2;
  logic [1:0][7:0]  pair;

  assign low_position = position + 8'd1;
  assign high_present = position[7:6] == {1'b0, beat};
  assign low_present = low_position[7:6] == {1'b0, beat};

  // A field that crosses into the next beat finds its low byte at lane 0 there. Fields
  // lie behind the strip range, so shift b would move them by the fine step.
  assign lane = 7'(high_present ? position[5:0] : low_position[5:0]) + 7'(fine_step);
  assign window = {8'd0, coarse_data};

  // the byte at the lane and the one above it, widest step first
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      low_lanes[index] = lane[6] && index < 8 ? window[index + 64] : window[index];
    end
    for (int index = 0; index < 33; index++) begin
      by_32[index] = lane[5] ? (index < 32 ? low_lanes[index + 32] : window[64]) : low_lanes[index];
    end
    for (int index = 0; index < 17; index++) begin
      by_16[index] = lane[4] ? by_32[index + 16] : by_32[index];
    end
    for (int index = 0; index < 9; index++) begin
      by_8[index] = lane[3] ? by_16[index + 8] : by_16[index];
    end
    for (int index = 0; index < 5; index++) begin
      by_4[index] = lane[2] ? by_8[index + 4] : by_8[index];
    end
    for (int index = 0; index < 3; index++) begin
      by_2[index] = lane[1] ? by_4[index + 2] : by_4[index];
    end
    for (int index = 0; index < 2; index++) begin
      pair[index] = lane[0] ? by_2[index + 1] : by_2[index];
    end
  end

  assign high_byte = pair[0];
  assign low_byte = high_present ? pair[1] : pair[0];

endmodule
