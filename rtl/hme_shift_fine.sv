module hme_shift_fine (
  input  logic [567:0] coarse_data,
  input  logic [2:0]   step,
  input  logic [6:0]   boundary,
  output logic [511:0] shifted_data
);

  logic [70:0][7:0] window;
  logic [66:0][7:0] by_4;
  logic [64:0][7:0] by_2;
  logic [63:0][7:0] by_1;
  logic [63:0]      kept;

  assign window = coarse_data;

  always_comb begin
    for (int lane = 0; lane < 67; lane++) begin
      by_4[lane] = step[2] ? window[lane + 4] : window[lane];
    end
    for (int lane = 0; lane < 65; lane++) begin
      by_2[lane] = step[1] ? by_4[lane + 2] : by_4[lane];
    end
    for (int lane = 0; lane < 64; lane++) begin
      by_1[lane] = step[0] ? by_2[lane + 1] : by_2[lane];
    end
  end

  hme_mask_thermometer u_kept (
    .count (boundary),
    .lanes (kept)
  );

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      shifted_data[8 * lane +: 8] = kept[lane] ? window[lane] : by_1[lane];
    end
  end

endmodule
