module hme_checksum_words (
  input  logic [567:0] coarse_data,
  input  logic [6:0]   lane,
  output logic [3:0]   header_words
);

  logic [70:0][7:0] window;
  logic [63:0][3:0] low_lanes;
  logic [31:0][3:0] by_32;
  logic [15:0][3:0] by_16;
  logic [7:0][3:0]  by_8;
  logic [3:0][3:0]  by_4;
  logic [1:0][3:0]  by_2;

  assign window = coarse_data;

  // low nibble of the byte at the lane, widest step first
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      low_lanes[index] = lane[6] && index < 7 ? window[index + 64][3:0] : window[index][3:0];
    end
    for (int index = 0; index < 32; index++) begin
      by_32[index] = lane[5] ? low_lanes[index + 32] : low_lanes[index];
    end
    for (int index = 0; index < 16; index++) begin
      by_16[index] = lane[4] ? by_32[index + 16] : by_32[index];
    end
    for (int index = 0; index < 8; index++) begin
      by_8[index] = lane[3] ? by_16[index + 8] : by_16[index];
    end
    for (int index = 0; index < 4; index++) begin
      by_4[index] = lane[2] ? by_8[index + 4] : by_8[index];
    end
    for (int index = 0; index < 2; index++) begin
      by_2[index] = lane[1] ? by_4[index + 2] : by_4[index];
    end
    header_words = lane[0] ? by_2[1] : by_2[0];
  end

endmodule
