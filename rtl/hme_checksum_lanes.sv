module hme_checksum_lanes (
  input  logic        enable,
  input  logic [6:0]  position,
  input  logic [3:0]  header_words,
  input  logic        beat,
  output logic [63:0] lanes
);

  function automatic logic [6:0] lane_bound(input logic [7:0] position_in, input logic beat_index);
    if (position_in[7:6] < {1'b0, beat_index}) begin
      return 7'd0;
    end
    if (position_in[7:6] == {1'b0, beat_index}) begin
      return {1'b0, position_in[5:0]};
    end
    return 7'd64;
  endfunction

  logic [7:0]  header_end;
  logic [63:0] below_start;
  logic [63:0] below_end;

  assign header_end = 8'(position) + {2'b00, header_words, 2'b00};

  hme_mask_thermometer u_start (
    .count (lane_bound({1'b0, position}, beat)),
    .lanes (below_start)
  );

  hme_mask_thermometer u_end (
    .count (lane_bound(header_end, beat)),
    .lanes (below_end)
  );

  // The total length and checksum fields are summed apart, so their lanes are left out.
  logic [127:0] start_lane;
  logic [127:0] field_lanes;

  always_comb begin
    start_lane = '0;
    start_lane[position] = 1'b1;
    field_lanes = (start_lane << 2) | (start_lane << 3) | (start_lane << 10) | (start_lane << 11);
  end

  assign lanes = enable ? below_end & ~below_start & ~field_lanes[64 * beat +: 64] : '0;

endmodule
