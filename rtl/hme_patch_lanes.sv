module hme_patch_lanes #(
  parameter int SOURCES = 6
) (
  input  logic [511:0]                 data,
  input  logic                         beat,
  input  logic [63:0]                  in_frame,
  input  logic [SOURCES-1:0]           source_enable,
  input  logic [SOURCES-1:0][7:0]      source_position,
  input  logic [SOURCES-1:0]           source_wide,
  input  logic [SOURCES-1:0][3:0][7:0] source_bytes,
  input  logic [SOURCES-1:0][SOURCES-1:0] source_yield,
  output logic [511:0]                 patched_data
);

  // lanes that each source writes in this beat
  logic [SOURCES-1:0][63:0] source_lanes;

  for (genvar source = 0; source < SOURCES; source++) begin : gen_source
    logic [63:0] first_lane;
    logic        in_beat;
    logic        from_last_beat;
    logic [63:0] field_lanes;
    logic [2:0]  spill_lanes;

    always_comb begin
      first_lane = '0;
      first_lane[source_position[source][5:0]] = 1'b1;
      in_beat = source_enable[source] && source_position[source][7:6] == {1'b0, beat};
      from_last_beat = source_enable[source] && beat && source_position[source][7:6] == 2'd0;
      field_lanes = first_lane | (first_lane << 1);
      spill_lanes = {2'b00, first_lane[63]};
      if (source_wide[source]) begin
        field_lanes = field_lanes | (first_lane << 2) | (first_lane << 3);
        spill_lanes[0] = first_lane[63] || first_lane[62] || first_lane[61];
        spill_lanes[1] = first_lane[63] || first_lane[62];
        spill_lanes[2] = first_lane[63];
      end
    end

    // a field that starts near the end of beat 0 spills into the first lanes of beat 1
    always_comb begin
      source_lanes[source] = in_beat ? field_lanes : '0;
      if (from_last_beat) begin
        source_lanes[source][2:0] = spill_lanes;
      end
      source_lanes[source] = source_lanes[source] & in_frame;
    end
  end

  // A field starts at any lane, so byte k of a source lands on the lanes whose number is
  // its position plus k, modulo four.
  logic [SOURCES-1:0][3:0][7:0] lane_bytes;

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_bytes[source][lane] = source_bytes[source][2'(lane) - source_position[source][1:0]];
      end
    end
  end

  // later sources win, and a source also gives way to those that it yields to
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      logic [SOURCES-1:0] lane_hits;
      logic [SOURCES-1:0] lane_writes;
      logic               taken;
      logic [7:0]         value;
      for (int source = 0; source < SOURCES; source++) begin
        lane_hits[source] = source_lanes[source][lane];
      end
      for (int source = 0; source < SOURCES; source++) begin
        lane_writes[source] = lane_hits[source] && (source_yield[source] & lane_hits) == '0;
      end
      taken = 1'b0;
      value = '0;
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (lane_writes[source] && !taken) begin
          value = value | lane_bytes[source][lane % 4];
        end
        taken = taken || lane_writes[source];
      end
      patched_data[8 * lane +: 8] = taken ? value : data[8 * lane +: 8];
    end
  end

endmodule
