module hme_mask_thermometer (
  input  logic [6:0]  count,
  output logic [63:0] lanes
);

  logic [7:0] group_below;
  logic [7:0] group_split;
  logic [7:0] lane_below;

  // lanes below the count, from groups of eight
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_below[group] = count[6] || count[5:3] > 3'(group);
      group_split[group] = !count[6] && count[5:3] == 3'(group);
    end
    for (int lane = 0; lane < 8; lane++) begin
      lane_below[lane] = count[2:0] > 3'(lane);
    end
    for (int lane = 0; lane < 64; lane++) begin
      lanes[lane] = group_below[lane / 8] || (group_split[lane / 8] && lane_below[lane % 8]);
    end
  end

endmodule
