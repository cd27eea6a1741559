Wideband derivative of chan (chan_512): the slope held at a carrier's first slot

The Makefile copies the released RTL (rtl/) to build/rtl_512/rtl, sets the
top's default IFFT_MAX_POINTS to 512 there, and applies this patch with
`patch -p1`; the released RTL is not edited.

Reason: the plan review's finding D1. At 512 points the loop's latency is more
than half of the 2,048 cycles between a carrier's first slot in block b and
its first slot in block b+2, so a start slot moved down by more than the
specification's bound (doc/plan.rst, "Latency budget of the loop") lets the
update of block b land inside the carrier's slots of block b+2. The released
phase ramp samples the slope at every group start, and the window count is
taken only at the first slot, so such a carrier would be split between two
slopes in that block, with the window adjustment of the earlier one. The
specification states the move rule for software, and what the block does
when it is broken: the whole carrier keeps the earlier slope and its window
count in block b+2, and the new pair applies from a later block. This patch
makes that so.

- chan_weight: at a carrier's first slot the slope of the pass's parity is
  copied with the window count (the same edge), and the phase ramp takes the
  copy for the carrier's later slots of the pass. A carrier whose first slot
  the pass did not serve samples the live slope as before.
- chan_phase_ramp: its comment on the slope capture, which no longer rests on
  the loop's latency.

diff -ruN a/rtl/chan_phase_ramp.sv b/rtl/chan_phase_ramp.sv
--- a/rtl/chan_phase_ramp.sv	2026-12-24 15:25:20.605679244 +0000
+++ b/rtl/chan_phase_ramp.sv	2026-12-24 15:25:20.880368391 +0000
@@ -31,9 +31,10 @@
   end
 
   // slope capture
-  // The slope register belongs to clk_div4 and is sampled here only on load slots.
-  // Loads fall inside the carrier's own slot range, where the timing loop leaves
-  // the carrier's slope untouched, so every sample of one carrier agrees.
+  // The slope bus is sampled here only on load slots. Its slopes belong to
+  // clk_div4, and the weighting pass gives a carrier the copy that it took at
+  // the carrier's first slot, so every sample of one carrier agrees even where
+  // a loop update lands inside the carrier's slot range.
   logic [23:0] slope_sample;
   logic [23:0] step_early;
   logic        load_product;
diff -ruN a/rtl/chan_weight.sv b/rtl/chan_weight.sv
--- a/rtl/chan_weight.sv	2026-12-24 15:05:18.544114199 +0000
+++ b/rtl/chan_weight.sv	2026-12-24 15:05:18.888095479 +0000
@@ -285,6 +285,28 @@
     end
   end
 
+  // slope hold
+  // The slope of the carrier's parity is taken at its first slot, at the same
+  // edge as the window count above, and the phase ramp uses that copy for the
+  // carrier's later slots of the pass. A loop update that lands inside the
+  // carrier's slots, which a start slot moved down by more than the rule allows
+  // brings about at 512 points, then leaves the whole carrier on the earlier
+  // slope and its own window count, and the new pair applies from a later block.
+  // A carrier whose first slot was not served in this pass (a lower carrier
+  // took it) samples the live slope at each load, as before.
+  logic [23:0]  held_slope [8];
+  logic [383:0] ramp_slope;
+
+  always_ff @(posedge clk) begin
+    if (lookup_valid && first) begin
+      held_slope[carrier] <= slope[{carrier, shadow_parity} * 24 +: 24];
+    end
+  end
+
+  for (genvar index = 0; index < 16; index++) begin : g_ramp_slope
+    assign ramp_slope[24*index +: 24] = served[index / 2] ? held_slope[index / 2] : slope[24*index +: 24];
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       lost_event <= 1'b0;
@@ -583,7 +605,7 @@
     .slot_parity(ramp_parity),
     .slot_offset(ramp_offset),
     .slot_half_turn(ramp_half_turn),
-    .slope(slope),
+    .slope(ramp_slope),
     .phase(phase)
   );
 
