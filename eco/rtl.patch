--- a/rtl/slice_pane_combine.sv
+++ b/rtl/slice_pane_combine.sv
@@ -1,13 +1,17 @@
 module slice_pane_combine (
   input  logic [63:0] stored,
   input  logic [63:0] previous,
+  input  logic        previous_sticky,
   input  logic        take_previous,
   input  logic        take_zero,
   input  logic [15:0] value,
-  output logic [63:0] combined
+  output logic [63:0] combined,
+  output logic        sticky,
+  output logic        count_full
 );
 
   logic [63:0] pane;
+  logic        carry;
   logic [31:0] sum;
   logic [15:0] count;
   logic [15:0] maximum;
@@ -23,9 +27,15 @@
     end
   end
 
-  assign sum = pane[31:0] + {16'd0, value};
-  assign count = pane[47:32] + 16'd1;
+  assign {carry, sum} = {1'b0, pane[31:0]} + {17'd0, value};
+  assign count_full = pane[47:32] == 16'hFFFF;
+  assign count = count_full ? pane[47:32] : pane[47:32] + 16'd1;
   assign maximum = value > pane[63:48] ? value : pane[63:48];
   assign combined = {maximum, count, sum};
 
+  // The sum is kept as added and the largest value replaces it on the E4 write data, to keep
+  // the 32 saturating gates off this loop. Only the result register's pane can carry a sticky
+  // bit, since every other source has been written through that replacement.
+  assign sticky = carry || (take_previous && previous_sticky);
+
 endmodule
--- a/rtl/slice_step_datapath.sv
+++ b/rtl/slice_step_datapath.sv
@@ -5,13 +5,19 @@
   input  logic         hit_open,
   input  logic [57:0]  key_state,
   input  logic [55:0]  totals,
+  input  logic [7:0]   mask,
+  input  logic [2:0]   closing_bank,
   input  logic [111:0] front,
   input  logic [63:0]  closing,
   input  logic [47:0]  oldest,
   output logic [31:0]  record_sum,
   output logic [15:0]  record_count,
   output logic [15:0]  record_maximum,
+  output logic         record_overflow,
+  output logic         sum_high,
+  output logic         count_over,
   output logic [55:0]  totals_next,
+  output logic [7:0]   mask_next,
   output logic [57:0]  key_state_next,
   output logic         rebuild,
   output logic [3:0]   age_next,
@@ -22,6 +28,7 @@
   logic [37:0] tag;
   logic [2:0]  depth;
   logic [15:0] back_maximum;
+  logic        saturated;
   logic [35:0] totals_sum;
   logic [19:0] totals_count;
   logic [31:0] closing_sum;
@@ -29,6 +36,10 @@
   logic [15:0] closing_maximum;
   logic [31:0] oldest_sum;
   logic [15:0] oldest_count;
+  logic [31:0] window_sum;
+  logic [15:0] window_count;
+  logic        count_carry;
+  logic [2:0]  oldest_bank;
   logic [15:0] front_top;
   logic [15:0] older_maximum;
   logic [2:0]  depth_next;
@@ -39,6 +50,7 @@
   assign tag = key_state[37:0];
   assign depth = key_state[40:38];
   assign back_maximum = key_state[56:41];
+  assign saturated = key_state[57];
   assign totals_sum = totals[35:0];
   assign totals_count = totals[55:36];
   assign closing_sum = closing[31:0];
@@ -47,9 +59,17 @@
   assign oldest_sum = oldest[31:0];
   assign oldest_count = oldest[47:32];
 
-  // window record
-  assign record_sum = totals_sum[31:0] + closing_sum;
-  assign record_count = totals_count[15:0] + closing_count;
+  // window record; a field that does not fit is set to its largest value behind E4
+  assign window_sum = totals_sum[31:0] + closing_sum;
+  assign {count_carry, window_count} = {1'b0, totals_count[15:0]} + {1'b0, closing_count};
+  assign sum_high = totals_sum[35:32] != 4'd0;
+  assign count_over = count_carry || totals_count[19:16] != 4'd0;
+  assign record_sum = window_sum;
+  assign record_count = window_count;
+
+  // The sum needs no term of its own, because a window sum past 32 bits takes more than 65,535
+  // events, and a pane's flag or the count has then set the bit already.
+  assign record_overflow = saturated || mask != 8'd0 || count_over;
 
   always_comb begin
     case (depth)
@@ -72,6 +92,17 @@
   assign count_next = totals_count + {4'd0, closing_count} - {4'd0, oldest_count};
   assign totals_next = {count_next, sum_next};
 
+  // saturated-pane mask: the closing pane's flag in, the oldest pane's bit out. The oldest bit is
+  // cleared at every age, because before age W - 1 it belongs to a pane older than the key and
+  // is already clear. With W = 1 both are the closing bank, so the mask stays clear.
+  assign oldest_bank = closing_bank + 3'd1 - window[2:0];
+
+  always_comb begin
+    mask_next = mask;
+    mask_next[closing_bank] = saturated;
+    mask_next[oldest_bank] = 1'b0;
+  end
+
   // two stacks: pop the front, push the closing pane on the back
   assign rebuild = depth <= 3'd1;
   assign depth_next = rebuild ? 3'(window - 4'd1) : depth - 3'd1;
--- a/rtl/swag_slice.sv
+++ b/rtl/swag_slice.sv
@@ -97,6 +97,7 @@
   logic         e3_key_state_ahead;
   logic [3:0]   e3_age;
   logic [55:0]  e3_totals;
+  logic [7:0]   e3_mask;
   logic [111:0] e3_front;
   logic [95:0]  e3_older;
   logic [47:0]  e3_oldest;
@@ -104,12 +105,14 @@
   logic [1:0]   e4_kind;
   logic [6:0]   e4_slot;
   logic [63:0]  e4_pane;
+  logic         e4_pane_sticky;
   logic         e4_pane_zero;
   logic         e4_pane_write;
   logic [2:0]   e4_pane_bank;
   logic [57:0]  e4_key_state;
   logic         e4_key_state_write;
   logic [55:0]  e4_totals;
+  logic [7:0]   e4_mask;
   logic         e4_totals_write;
   logic [122:0] e4_record;
   logic         e4_record_valid;
@@ -163,12 +166,24 @@
   logic         pane_take_previous;
   logic         pane_take_zero;
   logic [63:0]  combined;
+  logic         combined_sticky;
+  logic         count_full;
   logic         step_live;
 
   logic [31:0]  record_sum;
   logic [15:0]  record_count;
   logic [15:0]  record_maximum;
+  logic         record_overflow;
+  logic         record_sum_high;
+  logic         record_count_over;
+  logic         e4_record_sum_high;
+  logic [1:0]   e4_record_sum_tops;
+  logic         e4_record_count_over;
+  logic         record_sum_full;
+  logic         record_count_full;
+  logic [122:0] record_write_data;
   logic [55:0]  totals_next;
+  logic [7:0]   mask_next;
   logic [57:0]  step_key_state;
   logic         rebuild;
   logic [3:0]   age_next;
@@ -373,7 +388,7 @@
     .read_enable (e1_kind == KIND_STEP),
     .write_enable(e4_totals_write),
     .address     (totals_address),
-    .write_data  ({8'd0, e4_totals}),
+    .write_data  ({e4_mask, e4_totals}),
     .read_data   (totals_read_data)
   );
 
@@ -400,7 +415,7 @@
   );
 
   // E2 forwarding of writes two to four ahead
-  assign e4_pane_effective = e4_pane_zero ? 64'd0 : e4_pane;
+  assign e4_pane_effective = e4_pane_zero ? 64'd0 : {e4_pane[63:32], e4_pane[31:0] | {32{e4_pane_sticky}}};
   assign e3_write_bank = e3_kind == KIND_STEP ? e3_bank + 3'd1 : e3_bank;
 
   slice_forward #(.WIDTH(64)) u_pane_forward (
@@ -422,25 +437,29 @@
     .data       (primary_forwarded)
   );
 
-  slice_forward #(.WIDTH(58)) u_key_state_forward (
+  slice_forward #(.WIDTH(57)) u_key_state_forward (
     .read_slot  (e2_slot),
     .read_bank  (3'd0),
-    .memory_data(key_state_read_data[57:0]),
+    .memory_data(key_state_read_data[56:0]),
     .e4_write   (e4_key_state_write),
     .e4_slot    (e4_slot),
     .e4_bank    (3'd0),
-    .e4_data    (e4_key_state),
+    .e4_data    (e4_key_state[56:0]),
     .e5_write   (e5_key_state_write),
     .e5_slot    (e5_slot),
     .e5_bank    (3'd0),
-    .e5_data    (e5_key_state),
+    .e5_data    (e5_key_state[56:0]),
     .e6_write   (e6_key_state_write),
     .e6_slot    (e6_slot),
     .e6_bank    (3'd0),
-    .e6_data    (e6_key_state),
-    .data       (key_state_forwarded)
+    .e6_data    (e6_key_state[56:0]),
+    .data       (key_state_forwarded[56:0])
   );
 
+  // Only a step reads the open pane's flag, and a close waits for every event ahead of it to
+  // leave E3, so the flag's last write has landed by the step's read and needs no forwarding.
+  assign key_state_forwarded[57] = key_state_read_data[57];
+
   // panes older than the key and totals not yet written read as zero, and with
   // W = 1 the oldest pane is the closing pane
   assign oldest_bank = e2_bank + 3'd1 - window[2:0];
@@ -486,6 +505,7 @@
     if (e2_kind == KIND_STEP) begin
       e3_age <= e2_age;
       e3_totals <= e2_age == 4'd0 ? 56'd0 : totals_read_data[55:0];
+      e3_mask <= e2_age == 4'd0 ? 8'd0 : totals_read_data[63:56];
       e3_front <= {front_read_data_1[47:0], front_read_data_0};
       e3_older <= older_maxima;
       e3_oldest <= oldest_pane;
@@ -508,36 +528,45 @@
   assign pane_take_zero = e3_step_ahead && e4_pane_write;
 
   slice_pane_combine u_pane_combine (
-    .stored       (e3_pane),
-    .previous     (e4_pane),
-    .take_previous(pane_take_previous),
-    .take_zero    (pane_take_zero),
-    .value        (e3_value),
-    .combined     (combined)
+    .stored         (e3_pane),
+    .previous       (e4_pane),
+    .previous_sticky(e4_pane_sticky),
+    .take_previous  (pane_take_previous),
+    .take_zero      (pane_take_zero),
+    .value          (e3_value),
+    .combined       (combined),
+    .sticky         (combined_sticky),
+    .count_full     (count_full)
   );
 
   // E3 sweep step, dropped when a step ahead freed its slot
   assign step_live = e3_is_step && e3_valid;
 
   slice_step_datapath u_step_datapath (
-    .window        (window),
-    .age           (e3_age),
-    .idle          (e3_idle),
-    .hit_open      (e3_hit_open),
-    .key_state     (e3_key_state),
-    .totals        (e3_totals),
-    .front         (e3_front),
-    .closing       (e3_pane),
-    .oldest        (e3_oldest),
-    .record_sum    (record_sum),
-    .record_count  (record_count),
-    .record_maximum(record_maximum),
-    .totals_next   (totals_next),
-    .key_state_next(step_key_state),
-    .rebuild       (rebuild),
-    .age_next      (age_next),
-    .idle_next     (idle_next),
-    .keep          (keep)
+    .window         (window),
+    .age            (e3_age),
+    .idle           (e3_idle),
+    .hit_open       (e3_hit_open),
+    .key_state      (e3_key_state),
+    .totals         (e3_totals),
+    .mask           (e3_mask),
+    .closing_bank   (e3_bank),
+    .front          (e3_front),
+    .closing        (e3_pane),
+    .oldest         (e3_oldest),
+    .record_sum     (record_sum),
+    .record_count   (record_count),
+    .record_maximum (record_maximum),
+    .record_overflow(record_overflow),
+    .sum_high       (record_sum_high),
+    .count_over     (record_count_over),
+    .totals_next    (totals_next),
+    .mask_next      (mask_next),
+    .key_state_next (step_key_state),
+    .rebuild        (rebuild),
+    .age_next       (age_next),
+    .idle_next      (idle_next),
+    .keep           (keep)
   );
 
   slice_front_rebuild u_front_rebuild (
@@ -571,7 +600,7 @@
     end else begin
       e4_kind <= e3_kind;
       e4_pane_write <= (e3_is_event && !miss) || step_live;
-      e4_key_state_write <= (e3_is_event && allocate) || step_live;
+      e4_key_state_write <= (e3_is_event && !miss) || step_live;
       e4_totals_write <= step_live;
       e4_record_valid <= (step_live && keep) || e3_is_marker;
       e4_record_release <= e3_is_step && !(e3_valid && keep);
@@ -589,15 +618,31 @@
   always_ff @(posedge clk) begin
     e4_slot <= e3_slot;
     e4_pane <= combined;
+    e4_pane_sticky <= combined_sticky;
     e4_pane_zero <= e3_is_step;
     e4_pane_bank <= e3_write_bank;
-    e4_key_state <= e3_is_step ? step_key_state : {20'd0, e3_tag};
+    // A miss writes nothing, so the valid bit alone tells a hit from an allocation here, and the
+    // tag compare stays off this select. The open pane's flag is the count test alone, because the
+    // count stays at 65,535 once the flag is set and every later event of the pane sets it again.
+    // A hit writes back the stack state as forwarded, so that a step one to four ahead is kept.
+    // Those bits are an AND-OR of their three sources, because written as a select their
+    // take-previous term becomes a clock enable, and the frozen clock tree keeps them on the free
+    // clock.
+    e4_key_state[57] <= !e3_is_step && !allocate && count_full;
+    e4_key_state[56:38] <= ({19{e3_is_step}} & step_key_state[56:38])
+                         | ({19{!e3_is_step && !allocate && key_state_take_previous}} & e4_key_state[56:38])
+                         | ({19{!e3_is_step && !allocate && !key_state_take_previous}} & e3_key_state[56:38]);
+    e4_key_state[37:0] <= e3_is_step ? step_key_state[37:0] : e3_tag;
     e4_totals <= totals_next;
+    e4_mask <= mask_next;
     if (e3_is_marker) begin
       e4_record <= {1'b1, 1'b0, e3_sequence, 109'd0};
     end else begin
-      e4_record <= {1'b0, 1'b0, e3_sequence, record_maximum, record_count, record_sum, e3_key_state[37:0], e3_slot};
+      e4_record <= {1'b0, record_overflow, e3_sequence, record_maximum, record_count, record_sum, e3_key_state[37:0], e3_slot};
     end
+    e4_record_sum_high <= record_sum_high;
+    e4_record_sum_tops <= {e3_totals[31], e3_pane[31]};
+    e4_record_count_over <= record_count_over;
     e4_spill <= {e3_sequence, e3_value, e3_tag, e3_slot};
     e5_slot <= e4_slot;
     e5_pane <= e4_pane_effective;
@@ -609,12 +654,21 @@
     e6_key_state <= e5_key_state;
   end
 
+  // The record's sum and count take their largest value on the way into the record buffer, which
+  // keeps the test off the totals adder's path into E4. The sum's carry out comes from the top bits
+  // of both operands and of the sum, and an end marker (bit 122) takes neither.
+  assign record_sum_full = !e4_record[122] && (e4_record_sum_high || e4_record_sum_tops[1] && e4_record_sum_tops[0]
+                           || (e4_record_sum_tops[1] || e4_record_sum_tops[0]) && !e4_record[76]);
+  assign record_count_full = !e4_record[122] && e4_record_count_over;
+  assign record_write_data = {e4_record[122:93], e4_record[92:77] | {16{record_count_full}},
+                              e4_record[76:45] | {32{record_sum_full}}, e4_record[44:0]};
+
   slice_record_buffer u_record_buffer (
     .clk         (clk),
     .reset       (reset),
     .scan_en     (scan_en),
     .write       (e4_record_valid),
-    .write_data  (e4_record),
+    .write_data  (record_write_data),
     .result_valid(result_valid),
     .result_ready(result_ready),
     .result_data (result_data),
