module hme_datapath (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,
  input  logic            stream_valid,
  input  logic            stream_sop,
  input  logic            stream_eop,
  input  logic [5:0]      stream_empty,
  input  logic [4:0]      stream_tag,
  input  logic [511:0]    stream_data,
  input  logic            control_valid,
  input  logic            control_drop,
  input  logic [6:0]      control_strip_start,
  input  logic [5:0]      control_strip_length,
  input  logic            control_truncate,
  input  logic [12:0]     control_truncate_point,
  input  logic            control_truncated,
  input  logic [7:0][9:0] control_mask_start,
  input  logic [7:0][9:0] control_mask_end,
  input  logic [3:0]      control_slot_valid,
  input  logic [3:0][1:0] control_slot_kind,
  input  logic [3:0][6:0] control_slot_position,
  input  logic [3:0]      control_slot_clear,
  input  logic [1:0]      control_checksum_valid,
  input  logic [1:0][1:0] control_checksum_slot,
  input  logic [1:0][6:0] control_checksum_position,
  output logic            out_valid,
  output logic            out_sop,
  output logic            out_eop,
  output logic [5:0]      out_empty,
  output logic [511:0]    out_data,
  output logic            count_tx_frame
);

  localparam logic [1:0] KIND_IPV4 = 2'd1;
  localparam logic [1:0] KIND_IPV6 = 2'd2;
  localparam logic [1:0] KIND_UDP = 2'd3;

  typedef struct packed {
    logic [3:0]       slot_valid;
    logic [3:0][1:0]  slot_kind;
    logic [3:0][7:0]  slot_field;
    logic [3:0]       slot_clear;
    logic [3:0][14:0] slot_length;
    logic             truncated;
    logic [1:0]       checksum_valid;
    logic [1:0][1:0]  checksum_slot;
    logic [1:0][6:0]  checksum_position;
  } patch_control_t;

  typedef struct packed {
    patch_control_t   control;
    logic [3:0][15:0] old_length;
    logic [1:0][1:0]  length_masked;
    logic [1:0][3:0]  header_words;
  } head_t;

  typedef struct packed {
    logic [3:0]       length_write;
    logic [3:0]       udp_clear;
    logic [3:0][7:0]  field;
    logic [3:0][15:0] length;
    logic [1:0]       checksum_valid;
    logic [1:0][1:0]  checksum_slot;
    logic [1:0][6:0]  checksum_position;
    logic [1:0][15:0] length_term;
  } patch_t;

  // delay fifo, read at edge 33
  logic         read_valid;
  logic         read_sop;
  logic         read_eop;
  logic [5:0]   read_empty;
  logic [511:0] read_data;

  hme_delay_fifo u_delay_fifo (
    .clk          (clk),
    .reset        (reset),
    .stream_valid (stream_valid),
    .stream_sop   (stream_sop),
    .stream_eop   (stream_eop),
    .stream_empty (stream_empty),
    .stream_tag   (stream_tag),
    .stream_data  (stream_data),
    .read_valid   (read_valid),
    .read_sop     (read_sop),
    .read_eop     (read_eop),
    .read_empty   (read_empty),
    .read_data    (read_data)
  );

  // fifo register, edge 34
  logic         fifo_valid;
  logic         fifo_sop;
  logic         fifo_eop;
  logic [5:0]   fifo_empty;
  logic [511:0] fifo_data;
  logic         fifo_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_valid <= 1'b0;
      fifo_sop <= 1'b0;
      fifo_eop <= 1'b0;
    end else begin
      fifo_valid <= read_valid;
      fifo_sop <= read_valid && read_sop;
      fifo_eop <= read_valid && read_eop;
    end
  end

  hme_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (fifo_clock)
  );

  always_ff @(posedge fifo_clock) begin
    fifo_empty <= read_empty;
    fifo_data <= read_data;
  end

  // window register, edge 35
  logic         window_valid;
  logic         window_sop;
  logic         window_eop;
  logic [5:0]   window_empty;
  logic [511:0] window_data;
  logic [6:0]   window_beat;
  logic         window_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_sop <= 1'b0;
      window_eop <= 1'b0;
    end else begin
      window_valid <= fifo_valid;
      window_sop <= fifo_sop;
      window_eop <= fifo_eop;
    end
  end

  hme_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (fifo_valid),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_empty <= fifo_empty;
    window_data <= fifo_data;
    if (fifo_sop) begin
      window_beat <= '0;
    end else if (window_beat != 7'd127) begin
      window_beat <= window_beat + 7'd1;
    end
  end

  // The resolver's values hold for the cycle in which the first beat is in the window
  // register, and are kept here for the frame's later beats.
  logic        held_drop;
  logic [6:0]  held_strip_start;
  logic [5:0]  held_strip_length;
  logic        held_truncate;
  logic [12:0] held_truncate_point;
  logic        frame_clock;

  hme_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (window_sop),
    .test_enable (test_enable),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    held_drop <= control_drop;
    held_strip_start <= control_strip_start;
    held_strip_length <= control_strip_length;
    held_truncate <= control_truncate;
    held_truncate_point <= control_truncate_point;
  end

  logic        frame_drop;
  logic [6:0]  frame_strip_start;
  logic [5:0]  frame_strip_length;
  logic        frame_truncate;
  logic [12:0] frame_truncate_point;

  assign frame_drop = window_sop ? control_drop : held_drop;
  assign frame_strip_start = window_sop ? control_strip_start : held_strip_start;
  assign frame_strip_length = window_sop ? control_strip_length : held_strip_length;
  assign frame_truncate = window_sop ? control_truncate : held_truncate;
  assign frame_truncate_point = window_sop ? control_truncate_point : held_truncate_point;

  // output beat, from this beat and the next one
  logic [6:0]         window_bytes;
  logic [6:0]         next_bytes;
  logic               natural_last;
  logic signed [8:0]  natural_remaining;
  logic [6:0]         natural_count;
  logic               beat_present;
  logic signed [13:0] truncate_remaining;
  logic               beat_cut;
  logic               beat_after_cut;
  logic               beat_valid;
  logic               beat_sop;
  logic               beat_eop;
  logic [6:0]         beat_count;
  logic [5:0]         beat_empty;
  logic [6:0]         beat_boundary;

  assign window_bytes = 7'd64 - 7'(window_empty);
  assign next_bytes = 7'd64 - 7'(fifo_empty);
  assign natural_last = window_eop || (fifo_eop && next_bytes <= 7'(frame_strip_length));

  always_comb begin
    if (window_eop) begin
      natural_remaining = $signed({2'b00, window_bytes}) - $signed({3'b000, frame_strip_length});
    end else begin
      natural_remaining = 9'sd64 + $signed({2'b00, next_bytes}) - $signed({3'b000, frame_strip_length});
    end
  end

  // A strip can leave the last beat empty, and the beat before it then ends the frame.
  assign beat_present = !window_eop || natural_remaining > 9'sd0;
  assign natural_count = natural_last ? natural_remaining[6:0] : 7'd64;

  assign truncate_remaining = $signed({1'b0, frame_truncate_point}) - $signed({1'b0, window_beat, 6'd0});
  assign beat_after_cut = frame_truncate && truncate_remaining <= 14'sd0;
  assign beat_cut = frame_truncate && truncate_remaining > 14'sd0
                    && (natural_last ? truncate_remaining < $signed({7'd0, natural_count})
                                     : truncate_remaining <= 14'sd64);

  assign beat_valid = window_valid && !frame_drop && beat_present && !beat_after_cut;
  assign beat_sop = beat_valid && window_sop;
  assign beat_eop = beat_valid && (beat_cut || natural_last);
  assign beat_count = beat_cut ? truncate_remaining[6:0] : natural_count;
  assign beat_empty = beat_eop ? 6'(7'd64 - beat_count) : 6'd0;

  // lanes in front of the strip range, which keep their byte
  always_comb begin
    if (window_beat == 7'd0) begin
      beat_boundary = frame_strip_start > 7'd64 ? 7'd64 : frame_strip_start;
    end else if (window_beat == 7'd1 && frame_strip_start > 7'd64) begin
      beat_boundary = frame_strip_start - 7'd64;
    end else begin
      beat_boundary = 7'd0;
    end
  end

  // patch control for the stages that follow
  patch_control_t frame_patch;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      frame_patch.slot_valid[slot] = control_slot_valid[slot];
      frame_patch.slot_kind[slot] = control_slot_kind[slot];
      frame_patch.slot_clear[slot] = control_slot_clear[slot] && control_slot_kind[slot] == KIND_UDP;
      if (control_slot_kind[slot] == KIND_IPV4) begin
        frame_patch.slot_field[slot] = 8'(control_slot_position[slot]) + 8'd2;
        frame_patch.slot_length[slot] = 15'(control_truncate_point) - 15'd4 - 15'(control_slot_position[slot]);
      end else if (control_slot_kind[slot] == KIND_IPV6) begin
        frame_patch.slot_field[slot] = 8'(control_slot_position[slot]) + 8'd4;
        frame_patch.slot_length[slot] = 15'(control_truncate_point) - 15'd44 - 15'(control_slot_position[slot]);
      end else begin
        frame_patch.slot_field[slot] = 8'(control_slot_position[slot]) + 8'd4;
        frame_patch.slot_length[slot] = 15'(control_truncate_point) - 15'd4 - 15'(control_slot_position[slot]);
      end
    end
    frame_patch.truncated = control_truncated;
    frame_patch.checksum_valid = control_checksum_valid;
    frame_patch.checksum_slot = control_checksum_slot;
    frame_patch.checksum_position = control_checksum_position;
  end

  // shift a, edge 36
  logic [567:0] shifted_coarse;

  hme_shift_coarse u_shift_coarse (
    .current_data (window_data),
    .next_data    (fifo_data),
    .step         (frame_strip_length[5:3]),
    .boundary     (beat_boundary),
    .shifted_data (shifted_coarse)
  );

  logic         coarse_valid;
  logic         coarse_sop;
  logic         coarse_eop;
  logic [5:0]   coarse_empty;
  logic [3:0]   coarse_beat;
  logic [6:0]   coarse_boundary;
  logic [567:0] coarse_data;
  logic         coarse_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid <= 1'b0;
      coarse_sop <= 1'b0;
      coarse_eop <= 1'b0;
      coarse_empty <= '0;
    end else begin
      coarse_valid <= beat_valid;
      coarse_sop <= beat_sop;
      coarse_eop <= beat_eop;
      coarse_empty <= beat_empty;
    end
  end

  hme_clock_gate u_coarse_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (coarse_clock)
  );

  always_ff @(posedge coarse_clock) begin
    coarse_beat <= window_beat > 7'd15 ? 4'd15 : window_beat[3:0];
    coarse_boundary <= beat_boundary;
    coarse_data <= shifted_coarse;
  end

  // frame values for shift b, mask and checksum lanes
  logic [2:0]      coarse_step;
  logic [7:0][9:0] coarse_mask_start;
  logic [7:0][9:0] coarse_mask_end;
  patch_control_t  coarse_patch;
  logic            coarse_frame_clock;

  hme_clock_gate u_coarse_frame_gate (
    .clk         (clk),
    .enable      (beat_sop),
    .test_enable (test_enable),
    .gated_clk   (coarse_frame_clock)
  );

  always_ff @(posedge coarse_frame_clock) begin
    coarse_step <= frame_strip_length[2:0];
    coarse_mask_start <= control_mask_start;
    coarse_mask_end <= control_mask_end;
    coarse_patch <= frame_patch;
  end

  // shift b and mask lanes, edge 37
  logic [511:0] shifted_fine;
  logic [63:0]  mask_lanes;

  hme_shift_fine u_shift_fine (
    .coarse_data  (coarse_data),
    .step         (coarse_step),
    .boundary     (coarse_boundary),
    .shifted_data (shifted_fine)
  );

  hme_mask_lanes u_mask_lanes (
    .range_start (coarse_mask_start),
    .range_end   (coarse_mask_end),
    .beat        (coarse_beat),
    .last        (coarse_eop),
    .empty       (coarse_empty),
    .lanes       (mask_lanes)
  );

  // IPv4 header length and the lanes that its checksum sums
  logic             coarse_head;
  logic [1:0][3:0]  header_words;
  logic [1:0][3:0]  found_words;
  logic [1:0][63:0] checksum_lanes;
  logic [1:0][3:0]  fine_words;

  assign coarse_head = coarse_beat[3:1] == 3'd0;

  for (genvar header = 0; header < 2; header++) begin : gen_header_lanes
    logic [6:0] header_lane;
    logic       header_here;

    // Headers lie behind the strip range, so their lanes are shifted by the full length.
    assign header_lane = 7'(coarse_patch.checksum_position[header][5:0]) + 7'(coarse_step);
    assign header_here = coarse_head && coarse_patch.checksum_position[header][6] == coarse_beat[0];

    hme_checksum_words u_words (
      .coarse_data  (coarse_data),
      .lane         (header_lane),
      .header_words (found_words[header])
    );

    // a header that starts in beat 1 has no length yet while beat 0 passes
    always_comb begin
      if (header_here) begin
        header_words[header] = found_words[header];
      end else if (coarse_sop) begin
        header_words[header] = '0;
      end else begin
        header_words[header] = fine_words[header];
      end
    end

    hme_checksum_lanes u_lanes (
      .enable       (coarse_head && coarse_patch.checksum_valid[header]),
      .position     (coarse_patch.checksum_position[header]),
      .header_words (header_words[header]),
      .beat         (coarse_beat[0]),
      .lanes        (checksum_lanes[header])
    );
  end

  // Old lengths are read before the mask, from the shift a register.
  logic [3:0]      high_present;
  logic [3:0]      low_present;
  logic [3:0][7:0] high_byte;
  logic [3:0][7:0] low_byte;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot_extract
    hme_patch_extract u_extract (
      .coarse_data  (coarse_data),
      .fine_step    (coarse_step),
      .position     (coarse_patch.slot_field[slot]),
      .beat         (coarse_beat[0]),
      .high_present (high_present[slot]),
      .low_present  (low_present[slot]),
      .high_byte    (high_byte[slot]),
      .low_byte     (low_byte[slot])
    );
  end

  logic              fine_valid;
  logic              fine_sop;
  logic              fine_eop;
  logic [5:0]        fine_empty;
  logic              fine_second;
  logic [511:0]      fine_data;
  logic [63:0]       fine_mask;
  logic [1:0][63:0]  fine_sum_lanes;
  logic [3:0]        fine_high_present;
  logic [3:0]        fine_low_present;
  logic [3:0][7:0]   fine_high_byte;
  logic [3:0][7:0]   fine_low_byte;
  logic              fine_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_valid <= 1'b0;
      fine_sop <= 1'b0;
      fine_eop <= 1'b0;
      fine_empty <= '0;
      fine_second <= 1'b0;
    end else begin
      fine_valid <= coarse_valid;
      fine_sop <= coarse_sop;
      fine_eop <= coarse_eop;
      fine_empty <= coarse_empty;
      fine_second <= coarse_valid && coarse_beat == 4'd1;
    end
  end

  hme_clock_gate u_fine_gate (
    .clk         (clk),
    .enable      (coarse_valid),
    .test_enable (test_enable),
    .gated_clk   (fine_clock)
  );

  always_ff @(posedge fine_clock) begin
    fine_data <= shifted_fine;
    fine_mask <= mask_lanes;
    fine_words <= header_words;
    fine_high_present <= coarse_head ? high_present : '0;
    fine_low_present <= coarse_head ? low_present : '0;
    fine_high_byte <= high_byte;
    fine_low_byte <= low_byte;
    for (int header = 0; header < 2; header++) begin
      fine_sum_lanes[header] <= checksum_lanes[header] & ~mask_lanes;
    end
  end

  patch_control_t fine_patch;
  logic           fine_frame_clock;

  hme_clock_gate u_fine_frame_gate (
    .clk         (clk),
    .enable      (coarse_sop),
    .test_enable (test_enable),
    .gated_clk   (fine_frame_clock)
  );

  always_ff @(posedge fine_frame_clock) begin
    fine_patch <= coarse_patch;
  end

  // mask and checksum sums, edge 38
  logic [511:0]          masked_next;
  logic [1:0][1:0][19:0] header_sum;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      masked_next[8 * lane +: 8] = fine_mask[lane] ? 8'd0 : fine_data[8 * lane +: 8];
    end
  end

  // each header sums its beat in two halves, which the hold stage adds
  for (genvar header = 0; header < 2; header++) begin : gen_header_sum
    for (genvar half = 0; half < 2; half++) begin : gen_half
      hme_checksum_sum u_sum (
        .data  (fine_data[256 * half +: 256]),
        .lanes (fine_sum_lanes[header][32 * half +: 32]),
        .sum   (header_sum[header][half])
      );
    end
  end

  // mask over the total length, for the checksum of a length that is not rewritten
  logic [1:0] mask_high_present;
  logic [1:0] mask_low_present;
  logic [1:0] mask_high;
  logic [1:0] mask_low;

  always_comb begin
    for (int header = 0; header < 2; header++) begin
      logic [7:0] high_position;
      logic [7:0] low_position;
      high_position = 8'(fine_patch.checksum_position[header]) + 8'd2;
      low_position = 8'(fine_patch.checksum_position[header]) + 8'd3;
      mask_high_present[header] = high_position[7:6] == {1'b0, fine_second};
      mask_low_present[header] = low_position[7:6] == {1'b0, fine_second};
      mask_high[header] = fine_mask[high_position[5:0]];
      mask_low[header] = fine_mask[low_position[5:0]];
    end
  end

  logic                  masked_valid;
  logic                  masked_sop;
  logic                  masked_eop;
  logic [5:0]            masked_empty;
  logic                  masked_second;
  logic [511:0]          masked_data;
  logic [1:0][1:0][19:0] masked_sum;
  logic                  masked_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      masked_valid <= 1'b0;
      masked_sop <= 1'b0;
      masked_eop <= 1'b0;
      masked_empty <= '0;
      masked_second <= 1'b0;
    end else begin
      masked_valid <= fine_valid;
      masked_sop <= fine_sop;
      masked_eop <= fine_eop;
      masked_empty <= fine_empty;
      masked_second <= fine_second;
    end
  end

  hme_clock_gate u_masked_gate (
    .clk         (clk),
    .enable      (fine_valid),
    .test_enable (test_enable),
    .gated_clk   (masked_clock)
  );

  always_ff @(posedge masked_clock) begin
    masked_data <= masked_next;
    masked_sum <= header_sum;
  end

  // The head state collects a frame's old lengths over beats 0 and 1. Beat 1 meets it
  // while beat 0 waits one stage ahead.
  head_t head;
  head_t head_merged;
  head_t head_next;
  logic  head_clock;

  always_comb begin
    // a field past the end of the frame reads as zero
    head_merged = head;
    if (fine_sop) begin
      head_merged.control = fine_patch;
      head_merged.old_length = '0;
      head_merged.length_masked = '1;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (fine_high_present[slot]) begin
        head_merged.old_length[slot][15:8] = fine_high_byte[slot];
      end
      if (fine_low_present[slot]) begin
        head_merged.old_length[slot][7:0] = fine_low_byte[slot];
      end
    end
    for (int header = 0; header < 2; header++) begin
      if (mask_high_present[header]) begin
        head_merged.length_masked[header][1] = mask_high[header];
      end
      if (mask_low_present[header]) begin
        head_merged.length_masked[header][0] = mask_low[header];
      end
    end
    head_merged.header_words = fine_words;
  end

  hme_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (fine_sop || fine_second),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= head_merged;
  end

  // beat 0 decides from the merged state when beat 1 follows it
  assign head_next = fine_second ? head_merged : head;

  // length patches, decided while beat 0 is held
  patch_t patch_next;

  always_comb begin
    logic [3:0]       slot_inside;
    logic [3:0][14:0] slot_minimum;
    logic [1:0]       header_inside;
    logic [1:0][7:0]  header_end;
    for (int header = 0; header < 2; header++) begin
      header_end[header] = 8'(head_next.control.checksum_position[header])
                         + {2'b00, head_next.header_words[header], 2'b00};
      header_inside[header] = head_next.control.checksum_valid[header] && head_next.header_words[header] >= 4'd5
                            && header_end[header] <= 8'd128;
    end
    for (int slot = 0; slot < 4; slot++) begin
      logic slot_header;
      slot_header = head_next.control.checksum_valid[1] && head_next.control.checksum_slot[1] == 2'(slot);
      case (head_next.control.slot_kind[slot])
        KIND_IPV4: begin
          slot_inside[slot] = header_inside[slot_header];
          slot_minimum[slot] = {9'd0, head_next.header_words[slot_header], 2'b00};
        end
        KIND_UDP: begin
          slot_inside[slot] = 1'b1;
          slot_minimum[slot] = 15'd8;
        end
        default: begin
          slot_inside[slot] = 1'b1;
          slot_minimum[slot] = 15'd0;
        end
      endcase
      // the new length is below the old one exactly when the datagram ends past T - 4
      patch_next.length_write[slot] = head_next.control.truncated && head_next.control.slot_valid[slot]
                                      && slot_inside[slot] && !head_next.control.slot_length[slot][14]
                                      && head_next.control.slot_length[slot] >= slot_minimum[slot]
                                      && head_next.old_length[slot] > 16'(head_next.control.slot_length[slot]);
      patch_next.udp_clear[slot] = patch_next.length_write[slot] && head_next.control.slot_clear[slot];
      patch_next.field[slot] = head_next.control.slot_field[slot];
      patch_next.length[slot] = 16'(head_next.control.slot_length[slot]);
    end
    for (int header = 0; header < 2; header++) begin
      logic [1:0] slot;
      slot = head_next.control.checksum_slot[header];
      patch_next.checksum_valid[header] = header_inside[header];
      patch_next.checksum_slot[header] = slot;
      patch_next.checksum_position[header] = head_next.control.checksum_position[header];
      if (patch_next.length_write[slot]) begin
        patch_next.length_term[header] = patch_next.length[slot];
      end else begin
        patch_next.length_term[header][15:8] = head_next.length_masked[header][1] ? 8'd0
                                             : head_next.old_length[slot][15:8];
        patch_next.length_term[header][7:0] = head_next.length_masked[header][0] ? 8'd0
                                            : head_next.old_length[slot][7:0];
      end
    end
  end

  // checksum hold, edge 39
  logic             hold_valid;
  logic             hold_sop;
  logic             hold_eop;
  logic [5:0]       hold_empty;
  logic             hold_second;
  logic [511:0]     hold_data;
  logic [1:0][20:0] hold_sum;
  logic             hold_clock;
  patch_t           patch;
  logic             patch_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_sop <= 1'b0;
      hold_eop <= 1'b0;
      hold_empty <= '0;
      hold_second <= 1'b0;
    end else begin
      hold_valid <= masked_valid;
      hold_sop <= masked_sop;
      hold_eop <= masked_eop;
      hold_empty <= masked_empty;
      hold_second <= masked_second;
    end
  end

  hme_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (masked_valid),
    .test_enable (test_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= masked_data;
    for (int header = 0; header < 2; header++) begin
      hold_sum[header] <= 21'(masked_sum[header][0]) + 21'(masked_sum[header][1]);
    end
  end

  hme_clock_gate u_patch_gate (
    .clk         (clk),
    .enable      (masked_sop),
    .test_enable (test_enable),
    .gated_clk   (patch_clock)
  );

  always_ff @(posedge patch_clock) begin
    patch <= patch_next;
  end

  // IPv4 header checksums
  logic [1:0][15:0] checksum;
  logic [1:0][15:0] checksum_held;
  logic             checksum_clock;

  always_comb begin
    for (int header = 0; header < 2; header++) begin
      logic        odd;
      logic [21:0] total;
      logic [16:0] folded;
      logic [15:0] sum;
      odd = patch.checksum_position[header][0];
      total = 22'(hold_sum[header]);
      if (masked_valid && masked_second) begin
        total = total + 22'(masked_sum[header][0]) + 22'(masked_sum[header][1]);
      end
      if (odd) begin
        total = total + 22'({patch.length_term[header][7:0], patch.length_term[header][15:8]});
      end else begin
        total = total + 22'(patch.length_term[header]);
      end
      folded = 17'(total[15:0]) + 17'(total[21:16]);
      sum = folded[15:0] + 16'(folded[16]);
      checksum[header] = odd ? ~{sum[7:0], sum[15:8]} : ~sum;
    end
  end

  hme_clock_gate u_checksum_gate (
    .clk         (clk),
    .enable      (hold_sop),
    .test_enable (test_enable),
    .gated_clk   (checksum_clock)
  );

  always_ff @(posedge checksum_clock) begin
    checksum_held <= checksum;
  end

  // patch, edge 40
  logic                 head_beat;
  logic [63:0]          frame_lanes;
  logic [5:0]           source_enable;
  logic [5:0][7:0]      source_position;
  logic [5:0]           source_wide;
  logic [5:0][3:0][7:0] source_bytes;
  logic [5:0][5:0]      source_yield;
  logic [511:0]         patched_data;

  assign head_beat = hold_sop || hold_second;

  // lanes past the end of the frame take no patch
  hme_mask_thermometer u_frame_lanes (
    .count (hold_eop ? 7'd64 - 7'(hold_empty) : 7'd64),
    .lanes (frame_lanes)
  );

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      source_enable[slot] = head_beat && patch.length_write[slot];
      source_position[slot] = patch.field[slot];
      source_wide[slot] = patch.udp_clear[slot];
      source_bytes[slot] = {8'd0, 8'd0, patch.length[slot][7:0], patch.length[slot][15:8]};
    end
    // A checksum comes after every length field, but gives way to the fields of the
    // slots behind its own.
    source_yield = '0;
    for (int header = 0; header < 2; header++) begin
      logic [15:0] value;
      for (int slot = 0; slot < 4; slot++) begin
        source_yield[4 + header][slot] = 2'(slot) > patch.checksum_slot[header];
      end
      value = hold_sop ? checksum[header] : checksum_held[header];
      source_enable[4 + header] = head_beat && patch.checksum_valid[header];
      source_position[4 + header] = 8'(patch.checksum_position[header]) + 8'd10;
      source_wide[4 + header] = 1'b0;
      source_bytes[4 + header] = {8'd0, 8'd0, value[7:0], value[15:8]};
    end
  end

  hme_patch_lanes #(
    .SOURCES (6)
  ) u_patch_lanes (
    .data            (hold_data),
    .beat            (hold_second),
    .in_frame        (frame_lanes),
    .source_enable   (source_enable),
    .source_position (source_position),
    .source_wide     (source_wide),
    .source_bytes    (source_bytes),
    .source_yield    (source_yield),
    .patched_data    (patched_data)
  );

  // egress register
  logic egress_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_empty <= '0;
    end else begin
      out_valid <= hold_valid;
      out_sop <= hold_sop;
      out_eop <= hold_eop;
      out_empty <= hold_empty;
    end
  end

  // The data register loads zeros behind the last beat and in reset, so the pins are
  // zero whenever out_valid is low.
  hme_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (hold_valid || out_valid || reset),
    .test_enable (test_enable),
    .gated_clk   (egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    out_data <= hold_valid && !reset ? patched_data : '0;
  end

  assign count_tx_frame = out_valid && out_sop;

  // the resolver's values belong to the frame in the window register
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (control_valid == (window_valid && window_sop));
    end
  end

endmodule
