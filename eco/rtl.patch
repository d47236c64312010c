--- a/rtl/hme_datapath.sv
+++ b/rtl/hme_datapath.sv
@@ -24,6 +24,7 @@
   input  logic [1:0]      control_checksum_valid,
   input  logic [1:0][1:0] control_checksum_slot,
   input  logic [1:0][6:0] control_checksum_position,
+  input  logic [7:0]      control_fill,
   output logic            out_valid,
   output logic            out_sop,
   output logic            out_eop,
@@ -49,6 +50,7 @@
   } patch_control_t;
 
   typedef struct packed {
+    logic [7:0]       fill;
     patch_control_t   control;
     logic [3:0][15:0] old_length;
     logic [1:0][1:0]  length_masked;
@@ -325,6 +327,7 @@
 
   // frame values for shift b, mask and checksum lanes
   logic [2:0]      coarse_step;
+  logic [7:0]      coarse_fill;
   logic [7:0][9:0] coarse_mask_start;
   logic [7:0][9:0] coarse_mask_end;
   patch_control_t  coarse_patch;
@@ -339,14 +342,18 @@
 
   always_ff @(posedge coarse_frame_clock) begin
     coarse_step <= frame_strip_length[2:0];
+    coarse_fill <= control_fill;
     coarse_mask_start <= control_mask_start;
     coarse_mask_end <= control_mask_end;
     coarse_patch <= frame_patch;
   end
 
   // shift b and mask lanes, edge 37
-  logic [511:0] shifted_fine;
-  logic [63:0]  mask_lanes;
+  // The shifted bytes and the mask lanes are kept as nets, so that the frozen shifter and lane logic stay in
+  // place and the fill byte adds only a multiplexer in front of each fine register.
+  (* keep *) logic [511:0] shifted_fine;
+  (* keep *) logic [63:0]  mask_lanes;
+  logic [63:0]  outside_lanes;
 
   hme_shift_fine u_shift_fine (
     .coarse_data  (coarse_data),
@@ -361,7 +368,8 @@
     .beat        (coarse_beat),
     .last        (coarse_eop),
     .empty       (coarse_empty),
-    .lanes       (mask_lanes)
+    .lanes       (mask_lanes),
+    .outside     (outside_lanes)
   );
 
   // IPv4 header length and the lanes that its checksum sums
@@ -463,8 +471,13 @@
     .gated_clk   (fine_clock)
   );
 
+  // Masked lanes take the fill byte as they enter this stage, which keeps it off the
+  // path into the checksum sums. Lanes past the frame end take it too, and the sums
+  // leave them out through their own lanes.
   always_ff @(posedge fine_clock) begin
-    fine_data <= shifted_fine;
+    for (int lane = 0; lane < 64; lane++) begin
+      fine_data[8 * lane +: 8] <= mask_lanes[lane] ? coarse_fill : shifted_fine[8 * lane +: 8];
+    end
     fine_mask <= mask_lanes;
     fine_words <= header_words;
     fine_high_present <= coarse_head ? high_present : '0;
@@ -472,11 +485,12 @@
     fine_high_byte <= high_byte;
     fine_low_byte <= low_byte;
     for (int header = 0; header < 2; header++) begin
-      fine_sum_lanes[header] <= checksum_lanes[header] & ~mask_lanes;
+      fine_sum_lanes[header] <= checksum_lanes[header] & ~outside_lanes;
     end
   end
 
   patch_control_t fine_patch;
+  logic [7:0]     fine_fill;
   logic           fine_frame_clock;
 
   hme_clock_gate u_fine_frame_gate (
@@ -488,15 +502,23 @@
 
   always_ff @(posedge fine_frame_clock) begin
     fine_patch <= coarse_patch;
+    fine_fill <= coarse_fill;
   end
 
   // mask and checksum sums, edge 38
+  logic [63:0]           inside_lanes;
   logic [511:0]          masked_next;
   logic [1:0][1:0][19:0] header_sum;
 
+  // lanes past the frame end are cleared
+  hme_mask_thermometer u_inside_lanes (
+    .count (fine_eop ? 7'd64 - 7'(fine_empty) : 7'd64),
+    .lanes (inside_lanes)
+  );
+
   always_comb begin
     for (int lane = 0; lane < 64; lane++) begin
-      masked_next[8 * lane +: 8] = fine_mask[lane] ? 8'd0 : fine_data[8 * lane +: 8];
+      masked_next[8 * lane +: 8] = inside_lanes[lane] ? fine_data[8 * lane +: 8] : 8'd0;
     end
   end
 
@@ -511,7 +533,9 @@
     end
   end
 
-  // mask over the total length, for the checksum of a length that is not rewritten
+  // Mask over the total length, for the checksum of a length that is not rewritten. A
+  // length byte past the frame end counts as masked and so as the fill byte, which only
+  // a checksum field past the frame end could show.
   logic [1:0] mask_high_present;
   logic [1:0] mask_low_present;
   logic [1:0] mask_high;
@@ -578,6 +602,7 @@
     // a field past the end of the frame reads as zero
     head_merged = head;
     if (fine_sop) begin
+      head_merged.fill = fine_fill;
       head_merged.control = fine_patch;
       head_merged.old_length = '0;
       head_merged.length_masked = '1;
@@ -664,9 +689,9 @@
       if (patch_next.length_write[slot]) begin
         patch_next.length_term[header] = patch_next.length[slot];
       end else begin
-        patch_next.length_term[header][15:8] = head_next.length_masked[header][1] ? 8'd0
+        patch_next.length_term[header][15:8] = head_next.length_masked[header][1] ? head_next.fill
                                              : head_next.old_length[slot][15:8];
-        patch_next.length_term[header][7:0] = head_next.length_masked[header][0] ? 8'd0
+        patch_next.length_term[header][7:0] = head_next.length_masked[header][0] ? head_next.fill
                                             : head_next.old_length[slot][7:0];
       end
     end
--- a/rtl/hme_mask_lanes.sv
+++ b/rtl/hme_mask_lanes.sv
@@ -4,7 +4,8 @@
   input  logic [3:0]      beat,
   input  logic            last,
   input  logic [5:0]      empty,
-  output logic [63:0]     lanes
+  output logic [63:0]     lanes,
+  output logic [63:0]     outside
 );
 
   // a position as a lane bound within this beat
@@ -34,14 +35,17 @@
     );
   end
 
-  // bytes past the end of the output frame are zeroed with the masked ones
+  // Lanes past the end of the output frame are set in lanes as well. They are output as
+  // zero, where masked lanes take the fill byte.
   hme_mask_thermometer u_last (
     .count (7'd64 - 7'(empty)),
     .lanes (below_last)
   );
 
+  assign outside = last ? ~below_last : '0;
+
   always_comb begin
-    lanes = last ? ~below_last : '0;
+    lanes = outside;
     for (int range = 0; range < 8; range++) begin
       lanes = lanes | (below_end[range] & ~below_start[range]);
     end
--- a/rtl/hme_resolver.sv
+++ b/rtl/hme_resolver.sv
@@ -39,6 +39,7 @@
   output logic [1:0]           control_checksum_valid,
   output logic [1:0][1:0]      control_checksum_slot,
   output logic [1:0][6:0]      control_checksum_position,
+  output logic [7:0]           control_fill,
   output logic                 count_drop_no_context,
   output logic                 count_drop_parse,
   output logic                 count_strip_error
@@ -128,7 +129,7 @@
   logic [63:0]  policy_0_data;
   logic [63:0]  policy_1_data;
   // verilator lint_off UNUSEDSIGNAL
-  // bits 63:39 are reserved
+  // bits 55:39 are reserved
   logic [63:0]  policy_data;
   // verilator lint_on UNUSEDSIGNAL
   logic [255:0] profile_data;
@@ -224,6 +225,7 @@
   logic [5:0] policy_strip_length;
   logic [1:0] policy_truncate_mode;
   logic [9:0] policy_truncate_length;
+  logic [7:0] policy_fill;
 
   always_ff @(posedge clk) begin
     policy_mask_enable <= policy_data[6];
@@ -234,6 +236,7 @@
     policy_strip_length <= policy_data[26:21];
     policy_truncate_mode <= policy_data[28:27];
     policy_truncate_length <= policy_data[38:29];
+    policy_fill <= policy_data[63:56];
   end
 
   // edge 33: rules, hand-off entry and frame length
@@ -244,6 +247,7 @@
   logic [5:0] fetch_strip_length;
   logic [1:0] fetch_truncate_mode;
   logic [9:0] fetch_truncate_length;
+  logic [7:0] fetch_fill;
 
   always_ff @(posedge clk) begin
     fetch_strip_enable <= policy_strip_enable;
@@ -253,6 +257,7 @@
     fetch_strip_length <= policy_strip_length;
     fetch_truncate_mode <= policy_truncate_mode;
     fetch_truncate_length <= policy_truncate_length;
+    fetch_fill <= policy_fill;
   end
 
   logic [7:0]      rule_enable;
@@ -405,6 +410,7 @@
   logic [9:0]        select_truncate_length;
   logic [12:0]       select_leaf_limit;
   logic [12:0]       select_length;
+  logic [7:0]        select_fill;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -444,6 +450,7 @@
     select_truncate_length <= fetch_truncate_length;
     select_leaf_limit <= 13'(leaf_end) + 13'(fetch_truncate_length);
     select_length <= fetch_length;
+    select_fill <= fetch_fill;
   end
 
   // edge 35: strip range, truncation point and output positions
@@ -546,6 +553,7 @@
     control_slot_clear <= select_slot_clear;
     control_checksum_valid <= select_checksum_valid;
     control_checksum_slot <= select_checksum_slot;
+    control_fill <= select_fill;
     for (int unit = 0; unit < 2; unit++) begin
       control_checksum_position[unit] <= slot_position[select_checksum_slot[unit]];
     end
--- a/rtl/tucuman_hme.sv
+++ b/rtl/tucuman_hme.sv
@@ -123,6 +123,7 @@
   logic [1:0]           control_checksum_valid;
   logic [1:0][1:0]      control_checksum_slot;
   logic [1:0][6:0]      control_checksum_position;
+  logic [7:0]           control_fill;
 
   assign scan_out = '0;
 
@@ -341,6 +342,7 @@
     .control_checksum_valid    (control_checksum_valid),
     .control_checksum_slot     (control_checksum_slot),
     .control_checksum_position (control_checksum_position),
+    .control_fill              (control_fill),
     .count_drop_no_context     (count_drop_no_context),
     .count_drop_parse          (count_drop_parse),
     .count_strip_error         (count_strip_error)
@@ -373,6 +375,7 @@
     .control_checksum_valid    (control_checksum_valid),
     .control_checksum_slot     (control_checksum_slot),
     .control_checksum_position (control_checksum_position),
+    .control_fill              (control_fill),
     .out_valid                 (out_valid),
     .out_sop                   (out_sop),
     .out_eop                   (out_eop),
