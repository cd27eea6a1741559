Low-power configuration of chan (chan_lp): clock gates on the SRAM clock pins

The Makefile copies the released RTL (rtl/) to build/rtl_lp/rtl and applies
this patch there with `patch -p1`; the released RTL is not edited. The plan's
section "Power recovery (1.0625 GHz)" gives the reasons:

- chan_macro_clock_gate (new): the strong SLVT clock gate, ICGx8DC, in a
  wrapper of its own, so that the released gates keep their ICGx1.
- chan_sram_1r1w: a gate in front of each macro clock pin, opened by that
  port's enable (wen, ren) or by the test enable; GATED = 0 leaves both pins
  on their clocks. The read-data register stays on the ungated read clock.
- chan_sram_1rw: a gate in front of the macro clock pin, opened by the chip
  enable (ce) or by the test enable.
- chan_input, chan_fft, chan_weight, chan_reorder: a test_enable input, taken
  to their SRAM wrappers; chan_spectrum takes its own to its banks.
- chan_ifft: both delay lines are enabled on every cycle, so their wrappers
  have GATED = 0 and the test enable tied low.
- chan: scan_en to the test enables of the input stage, FFT, weighting and
  reorder, as it already reaches the spectrum's.

diff -ruN a/rtl/chan.sv b/rtl/chan.sv
--- a/rtl/chan.sv	2026-12-24 03:15:30.527597519 +0000
+++ b/rtl/chan.sv	2026-12-24 03:15:34.017264946 +0000
@@ -146,6 +146,7 @@
     .rst_div2    (rst_div2),
     .clk_core    (clk_core_root),
     .rst_core    (rst_core),
+    .test_enable (scan_en),
     .west_i      (west_i),
     .west_q      (west_q),
     .west_valid  (west_valid),
@@ -166,6 +167,7 @@
   chan_fft u_fft (
     .clk        (clk_core_root),
     .rst        (rst_core),
+    .test_enable (scan_en),
     .in_valid   (in_valid),
     .in_data    (in_data),
     .in_first   (in_first),
@@ -219,6 +221,7 @@
   ) u_weight (
     .clk              (clk_core_root),
     .rst              (rst_core),
+    .test_enable      (scan_en),
     .spectrum_done    (spectrum_done),
     .spectrum_parity  (spectrum_parity),
     .rd_enable        (rd_enable),
@@ -311,6 +314,7 @@
   ) u_reorder (
     .clk_core         (clk_core_root),
     .rst_core         (rst_core),
+    .test_enable      (scan_en),
     .ifft_valid       (ifft_valid),
     .ifft_data        (ifft_data),
     .ifft_carrier     (ifft_carrier),
diff -ruN a/rtl/chan_fft.sv b/rtl/chan_fft.sv
--- a/rtl/chan_fft.sv	2026-12-24 03:15:30.528041041 +0000
+++ b/rtl/chan_fft.sv	2026-12-24 03:15:30.800095286 +0000
@@ -7,6 +7,7 @@
 module chan_fft (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_enable,
   input  logic        in_valid,
   input  logic [31:0] in_data,
   input  logic        in_first,
@@ -151,7 +152,8 @@
     .rclk(clk),
     .ren(line1a_read_enable),
     .raddr(line1a_read_address),
-    .rdata(line1a_read_data)
+    .rdata(line1a_read_data),
+    .test_enable(test_enable)
   );
 
   chan_delay_line #(
@@ -182,7 +184,8 @@
     .rclk(clk),
     .ren(line1b_read_enable),
     .raddr(line1b_read_address),
-    .rdata(line1b_read_data)
+    .rdata(line1b_read_data),
+    .test_enable(test_enable)
   );
 
   chan_fft_butterfly #(
@@ -228,7 +231,8 @@
     .rclk(clk),
     .ren(line2_read_enable),
     .raddr(line2_read_address),
-    .rdata(line2_read_data)
+    .rdata(line2_read_data),
+    .test_enable(test_enable)
   );
 
   chan_fft_twiddle #(
@@ -284,7 +288,8 @@
     .rclk(clk),
     .ren(line3_read_enable),
     .raddr(line3_read_address),
-    .rdata(line3_read_data)
+    .rdata(line3_read_data),
+    .test_enable(test_enable)
   );
 
   chan_fft_butterfly #(
@@ -330,7 +335,8 @@
     .rclk(clk),
     .ren(line4_read_enable),
     .raddr(line4_read_address),
-    .rdata(line4_read_data)
+    .rdata(line4_read_data),
+    .test_enable(test_enable)
   );
 
   chan_fft_twiddle #(
diff -ruN a/rtl/chan_ifft.sv b/rtl/chan_ifft.sv
--- a/rtl/chan_ifft.sv	2026-12-24 03:15:30.528251155 +0000
+++ b/rtl/chan_ifft.sv	2026-12-24 03:15:30.798738120 +0000
@@ -252,7 +252,8 @@
 
     chan_sram_1r1w #(
       .WORDS(128),
-      .BITS(64)
+      .BITS(64),
+      .GATED(1'b0)
     ) u_dl0 (
       .wclk(clk),
       .wen(write_enable),
@@ -262,7 +263,8 @@
       .rclk(clk),
       .ren(read_enable),
       .raddr(read_address),
-      .rdata(read_data)
+      .rdata(read_data),
+      .test_enable(1'b0)
     );
   end
 
@@ -296,7 +298,8 @@
 
     chan_sram_1r1w #(
       .WORDS(64),
-      .BITS(64)
+      .BITS(64),
+      .GATED(1'b0)
     ) u_dl1 (
       .wclk(clk),
       .wen(write_enable),
@@ -306,7 +309,8 @@
       .rclk(clk),
       .ren(read_enable),
       .raddr(read_address),
-      .rdata(read_data)
+      .rdata(read_data),
+      .test_enable(1'b0)
     );
   end
 
@@ -339,7 +343,8 @@
 
   chan_sram_1r1w #(
     .WORDS(64),
-    .BITS(64)
+    .BITS(64),
+    .GATED(1'b0)
   ) u_dl2 (
     .wclk(clk),
     .wen(dl2_write_enable),
@@ -349,7 +354,8 @@
     .rclk(clk),
     .ren(dl2_read_enable),
     .raddr(dl2_read_address),
-    .rdata(dl2_read_data)
+    .rdata(dl2_read_data),
+    .test_enable(1'b0)
   );
 
   // output sequencing
diff -ruN a/rtl/chan_input.sv b/rtl/chan_input.sv
--- a/rtl/chan_input.sv	2026-12-24 03:15:30.528676753 +0000
+++ b/rtl/chan_input.sv	2026-12-24 03:15:30.799526579 +0000
@@ -10,6 +10,7 @@
   input  logic        rst_div2,
   input  logic        clk_core,
   input  logic        rst_core,
+  input  logic        test_enable,
   input  logic [15:0] west_i,
   input  logic [15:0] west_q,
   input  logic        west_valid,
@@ -146,7 +147,8 @@
     .rclk  (clk_core),
     .ren   (read_enable & (read_macro == 2'd0)),
     .raddr (read_count[7:1]),
-    .rdata (ovl_rdata[0])
+    .rdata (ovl_rdata[0]),
+    .test_enable (test_enable)
   );
 
   chan_sram_1r1w #(.WORDS(128), .BITS(64)) u_ovl1 (
@@ -158,7 +160,8 @@
     .rclk  (clk_core),
     .ren   (read_enable & (read_macro == 2'd1)),
     .raddr (read_count[7:1]),
-    .rdata (ovl_rdata[1])
+    .rdata (ovl_rdata[1]),
+    .test_enable (test_enable)
   );
 
   chan_sram_1r1w #(.WORDS(128), .BITS(64)) u_ovl2 (
@@ -170,7 +173,8 @@
     .rclk  (clk_core),
     .ren   (read_enable & (read_macro == 2'd2)),
     .raddr (read_count[7:1]),
-    .rdata (ovl_rdata[2])
+    .rdata (ovl_rdata[2]),
+    .test_enable (test_enable)
   );
 
   chan_sram_1r1w #(.WORDS(128), .BITS(64)) u_ovl3 (
@@ -182,7 +186,8 @@
     .rclk  (clk_core),
     .ren   (read_enable & (read_macro == 2'd3)),
     .raddr (read_count[7:1]),
-    .rdata (ovl_rdata[3])
+    .rdata (ovl_rdata[3]),
+    .test_enable (test_enable)
   );
 
   // Read pipeline, two cycles to the registered macro data
diff -ruN a/rtl/chan_macro_clock_gate.sv b/rtl/chan_macro_clock_gate.sv
--- a/rtl/chan_macro_clock_gate.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/chan_macro_clock_gate.sv	2026-12-24 03:15:30.539331988 +0000
@@ -0,0 +1,19 @@
+// Clock gate in front of one SRAM clock pin, on the kit's strong SLVT
+// integrated clock-gating cell. A macro clock pin loads about 25 fF, which the
+// released gate's ICGx1 drives too slowly, so the macro gates have this
+// wrapper of their own and the released gates keep theirs.
+module chan_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gclk
+);
+
+  ICGx8DC_ASAP7_75t_SL u_icg (
+    .ENA  (enable),
+    .SE   (test_enable),
+    .CLK  (clk),
+    .GCLK (gclk)
+  );
+
+endmodule
diff -ruN a/rtl/chan_reorder.sv b/rtl/chan_reorder.sv
--- a/rtl/chan_reorder.sv	2026-12-24 03:15:30.528905502 +0000
+++ b/rtl/chan_reorder.sv	2026-12-24 03:15:30.801316536 +0000
@@ -11,6 +11,7 @@
 ) (
   input  logic        clk_core,
   input  logic        rst_core,
+  input  logic        test_enable,
   input  logic        ifft_valid,
   input  logic [31:0] ifft_data,
   input  logic [2:0]  ifft_carrier,
@@ -214,7 +215,8 @@
     .rclk(clk_div4),
     .ren(read_enable[0]),
     .raddr(read_word[6:0]),
-    .rdata(read_data[0])
+    .rdata(read_data[0]),
+    .test_enable(test_enable)
   );
 
   chan_sram_1r1w #(
@@ -229,7 +231,8 @@
     .rclk(clk_div4),
     .ren(read_enable[1]),
     .raddr(read_word[6:0]),
-    .rdata(read_data[1])
+    .rdata(read_data[1]),
+    .test_enable(test_enable)
   );
 
   chan_sram_1r1w #(
@@ -244,7 +247,8 @@
     .rclk(clk_div4),
     .ren(read_enable[2]),
     .raddr(read_word[6:0]),
-    .rdata(read_data[2])
+    .rdata(read_data[2]),
+    .test_enable(test_enable)
   );
 
   chan_sram_1r1w #(
@@ -259,7 +263,8 @@
     .rclk(clk_div4),
     .ren(read_enable[3]),
     .raddr(read_word[6:0]),
-    .rdata(read_data[3])
+    .rdata(read_data[3]),
+    .test_enable(test_enable)
   );
 
   // tag alongside the two-cycle read
diff -ruN a/rtl/chan_spectrum.sv b/rtl/chan_spectrum.sv
--- a/rtl/chan_spectrum.sv	2026-12-24 03:15:30.529059811 +0000
+++ b/rtl/chan_spectrum.sv	2026-12-24 03:15:30.797710623 +0000
@@ -105,7 +105,8 @@
     .we(bank_write[0]),
     .addr(bank_address[0]),
     .wdata(write_data),
-    .rdata(bank_data[0])
+    .rdata(bank_data[0]),
+    .test_enable(test_enable)
   );
 
   chan_sram_1rw #(
@@ -117,7 +118,8 @@
     .we(bank_write[1]),
     .addr(bank_address[1]),
     .wdata(write_data),
-    .rdata(bank_data[1])
+    .rdata(bank_data[1]),
+    .test_enable(test_enable)
   );
 
   // read data two cycles after the request
diff -ruN a/rtl/chan_sram_1r1w.sv b/rtl/chan_sram_1r1w.sv
--- a/rtl/chan_sram_1r1w.sv	2026-12-24 03:15:30.529105367 +0000
+++ b/rtl/chan_sram_1r1w.sv	2026-12-24 04:25:22.006072315 +0000
@@ -1,7 +1,10 @@
-// Register-file macro with separate write and read clocks, read data registered at the macro
+// Register-file macro with separate write and read clocks, read data registered at the macro.
+// With GATED set, each macro clock pin has a clock gate of its own, opened by that port's
+// enable or by the test enable; the read-data register stays on the ungated read clock.
 module chan_sram_1r1w #(
   parameter int WORDS = 128,
   parameter int BITS = 64,
+  parameter bit GATED = 1'b1,
   localparam int ADDR_BITS = (WORDS > 128) ? 8 : (WORDS > 64) ? 7 : 6
 ) (
   input  logic                 wclk,
@@ -12,31 +15,55 @@
   input  logic                 rclk,
   input  logic                 ren,
   input  logic [ADDR_BITS-1:0] raddr,
-  output logic [BITS-1:0]      rdata
+  output logic [BITS-1:0]      rdata,
+  // Unused where GATED is 0
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic                 test_enable
+  /* verilator lint_on UNUSEDSIGNAL */
 );
 
   logic [BITS-1:0] macro_rdata;
+  logic            macro_wclk;
+  logic            macro_rclk;
+
+  if (GATED) begin : g_gates
+    chan_macro_clock_gate u_wgate (
+      .clk         (wclk),
+      .enable      (wen),
+      .test_enable (test_enable),
+      .gclk        (macro_wclk)
+    );
+    chan_macro_clock_gate u_rgate (
+      .clk         (rclk),
+      .enable      (ren),
+      .test_enable (test_enable),
+      .gclk        (macro_rclk)
+    );
+  end else begin : g_free
+    assign macro_wclk = wclk;
+    assign macro_rclk = rclk;
+  end
 
   if (WORDS == 128) begin : g_128
     fakeregfile_128x64 u_macro (
-      .wclk      (wclk),
+      .wclk      (macro_wclk),
       .wen_in    (wen),
       .waddr_in  (waddr),
       .wdata_in  (wdata),
       .wmask_in  (wmask),
-      .rclk      (rclk),
+      .rclk      (macro_rclk),
       .ren_in    (ren),
       .raddr_in  (raddr),
       .rdata_out (macro_rdata)
     );
   end else begin : g_64
     fakeregfile_64x64 u_macro (
-      .wclk      (wclk),
+      .wclk      (macro_wclk),
       .wen_in    (wen),
       .waddr_in  (waddr),
       .wdata_in  (wdata),
       .wmask_in  (wmask),
-      .rclk      (rclk),
+      .rclk      (macro_rclk),
       .ren_in    (ren),
       .raddr_in  (raddr),
       .rdata_out (macro_rdata)
diff -ruN a/rtl/chan_sram_1rw.sv b/rtl/chan_sram_1rw.sv
--- a/rtl/chan_sram_1rw.sv	2026-12-24 03:15:30.529152686 +0000
+++ b/rtl/chan_sram_1rw.sv	2026-12-24 03:15:30.794634855 +0000
@@ -1,4 +1,6 @@
-// Single-port RAM macro of 256 words, read data registered at the macro
+// Single-port RAM macro of 256 words, read data registered at the macro.
+// The macro clock pin has a clock gate of its own, opened by the chip enable or by
+// the test enable; the read-data register stays on the ungated clock.
 module chan_sram_1rw #(
   parameter int WORDS = 256,
   parameter int BITS = 128,
@@ -9,14 +11,23 @@
   input  logic                 we,
   input  logic [ADDR_BITS-1:0] addr,
   input  logic [BITS-1:0]      wdata,
-  output logic [BITS-1:0]      rdata
+  output logic [BITS-1:0]      rdata,
+  input  logic                 test_enable
 );
 
   logic [BITS-1:0] macro_rdata;
+  logic            macro_clk;
+
+  chan_macro_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gclk        (macro_clk)
+  );
 
   if (BITS == 128) begin : g_128
     fakeram_256x128 u_macro (
-      .clk     (clk),
+      .clk     (macro_clk),
       .ce_in   (ce),
       .we_in   (we),
       .addr_in (addr),
@@ -25,7 +36,7 @@
     );
   end else begin : g_64
     fakeram_256x64 u_macro (
-      .clk     (clk),
+      .clk     (macro_clk),
       .ce_in   (ce),
       .we_in   (we),
       .addr_in (addr),
diff -ruN a/rtl/chan_weight.sv b/rtl/chan_weight.sv
--- a/rtl/chan_weight.sv	2026-12-24 03:15:30.529384180 +0000
+++ b/rtl/chan_weight.sv	2026-12-24 03:15:30.800738632 +0000
@@ -11,6 +11,7 @@
 ) (
   input  logic         clk,
   input  logic         rst,
+  input  logic         test_enable,
 
   input  logic         spectrum_done,
   input  logic         spectrum_parity,
@@ -448,7 +449,8 @@
     .we(table_write),
     .addr(table_address),
     .wdata(table_write_data),
-    .rdata(table_read_data)
+    .rdata(table_read_data),
+    .test_enable(test_enable)
   );
 
   logic read_pending_pass;
