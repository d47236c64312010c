module hme_shift_coarse (
  input  logic [511:0] current_data,
  input  logic [511:0] next_data,
  input  logic [2:0]   step,
  input  logic [6:0]   boundary,
  output logic [567:0] shifted_data
);

  logic [127:0][7:0] window;
  logic [94:0][7:0]  by_32;
  logic [78:0][7:0]  by_16;
  logic [70:0][7:0]  by_8;
  logic [63:0]       kept;

  assign window = {next_data, current_data};

  // strip length in steps of eight bytes, largest step first
  always_comb begin
    for (int lane = 0; lane < 95; lane++) begin
      by_32[lane] = step[2] ? window[lane + 32] : window[lane];
    end
    for (int lane = 0; lane < 79; lane++) begin
      by_16[lane] = step[1] ? by_32[lane + 16] : by_32[lane];
    end
    for (int lane = 0; lane < 71; lane++) begin
      by_8[lane] = step[0] ? by_16[lane + 8] : by_16[lane];
    end
  end

  // lanes in front of the strip range keep their byte
  hme_mask_thermometer u_kept (
    .count (boundary),
    .lanes (kept)
  );

  always_comb begin
    for (int lane = 0; lane < 71; lane++) begin
      if (lane < 64 && kept[lane % 64]) begin
        shifted_data[8 * lane +: 8] = window[lane];
      end else begin
        shifted_data[8 * lane +: 8] = by_8[lane];
      end
    end
  end

endmodule
