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
  output logic [511:0]                 patched_data
);

  // lanes that each source writes in this beat
  logic [SOURCES-1:0][63:0] source_lanes;

  for (genvar source = 0; source < SOURCES; source++) begin : gen_source
    logic [127:0] first_lane;
    logic [127:0] field_lanes;

    always_comb begin
      first_lane = '0;
      first_lane[source_position[source][6:0]] = source_enable[source] && !source_position[source][7];
      field_lanes = first_lane | (first_lane << 1);
      if (source_wide[source]) begin
        field_lanes = field_lanes | (first_lane << 2) | (first_lane << 3);
      end
    end

    assign source_lanes[source] = field_lanes[64 * beat +: 64] & in_frame;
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

  // later sources win
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      logic       taken;
      logic [7:0] value;
      taken = 1'b0;
      value = '0;
      for (int source = SOURCES - 1; source >= 0; source--) begin
        if (source_lanes[source][lane] && !taken) begin
          value = value | lane_bytes[source][lane % 4];
        end
        taken = taken || source_lanes[source][lane];
      end
      patched_data[8 * lane +: 8] = taken ? value : data[8 * lane +: 8];
    end
  end

endmodule
