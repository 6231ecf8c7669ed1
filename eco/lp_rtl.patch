diff --git a/rtl/txagg.sv b/rtl/txagg.sv
index f9a05e0..b914779 100644
--- a/rtl/txagg.sv
+++ b/rtl/txagg.sv
@@ -305,6 +305,7 @@ module txagg #(
   // units
   txagg_fetch u_fetch (
     .clk                 (clk_core),
+    .test_enable         (scan_en),
     .rst_n               (core_rst_n),
     .phy_reset           (phy_reset),
     .noc_reset           (noc_reset),
@@ -362,6 +363,7 @@ module txagg #(
     .SCHED_CANDIDATES (SCHED_CANDIDATES)
   ) u_sched (
     .clk               (clk_core),
+    .test_enable       (scan_en),
     .rst_n             (core_rst_n),
     .control_enable    (control_enable),
     .phy_reset         (phy_reset),
@@ -406,6 +408,7 @@ module txagg #(
 
   txagg_pack u_pack (
     .clk              (clk_core),
+    .test_enable      (scan_en),
     .rst_n            (core_rst_n),
     .noc_reset        (noc_reset),
     .grant_valid      (grant_valid),
@@ -471,6 +474,7 @@ module txagg #(
 
   txagg_window u_window (
     .clk                (clk_core),
+    .test_enable        (scan_en),
     .rst_n              (core_rst_n),
     .ba_valid           (ba_valid),
     .ba_ready           (ba_ready),
@@ -512,6 +516,7 @@ module txagg #(
 
   txagg_staging u_staging (
     .clk            (clk_core),
+    .test_enable    (scan_en),
     .rst_n          (core_rst_n),
     .stage_wr_valid (stage_wr_valid),
     .stage_wr_ready (stage_wr_ready),
@@ -564,6 +569,7 @@ module txagg #(
     .RADIO (0)
   ) u_phy2 (
     .clk            (clk_core),
+    .test_enable    (scan_en),
     .rst_n          (core_rst_n),
     .phy_reset      (phy_reset),
     .fifo_write     (fifo_write),
@@ -588,6 +594,7 @@ module txagg #(
     .RADIO (1)
   ) u_phy5 (
     .clk            (clk_core),
+    .test_enable    (scan_en),
     .rst_n          (core_rst_n),
     .phy_reset      (phy_reset),
     .fifo_write     (fifo_write),
@@ -612,6 +619,7 @@ module txagg #(
     .RADIO (2)
   ) u_phy6 (
     .clk            (clk_core),
+    .test_enable    (scan_en),
     .rst_n          (core_rst_n),
     .phy_reset      (phy_reset),
     .fifo_write     (fifo_write),
diff --git a/rtl/txagg_async_fifo_ram.sv b/rtl/txagg_async_fifo_ram.sv
index b6eb0d1..39218c9 100644
--- a/rtl/txagg_async_fifo_ram.sv
+++ b/rtl/txagg_async_fifo_ram.sv
@@ -15,7 +15,8 @@ module txagg_async_fifo_ram #(
   output logic                  rd_valid,
   input  logic                  rd_ready,
   output logic [127:0]          rd_data,
-  output logic [SIDE_WIDTH-1:0] rd_side
+  output logic [SIDE_WIDTH-1:0] rd_side,
+  input  logic                  test_enable
 );
 
   localparam int DEPTH = 1 << DEPTH_LOG2;
@@ -125,7 +126,8 @@ module txagg_async_fifo_ram #(
       .read_clk     (rd_clk),
       .read_enable  (issue),
       .read_addr    (rd_ptr_q[DEPTH_LOG2-1:0]),
-      .read_data    (ram_data)
+      .read_data    (ram_data),
+      .test_enable  (test_enable)
     );
   end else begin : g_64
     txagg_sram_2c_64x128 u_ram (
@@ -136,7 +138,8 @@ module txagg_async_fifo_ram #(
       .read_clk     (rd_clk),
       .read_enable  (issue),
       .read_addr    (rd_ptr_q[DEPTH_LOG2-1:0]),
-      .read_data    (ram_data)
+      .read_data    (ram_data),
+      .test_enable  (test_enable)
     );
   end
 
diff --git a/rtl/txagg_clock_gate.sv b/rtl/txagg_clock_gate.sv
new file mode 100644
index 0000000..b0565fa
--- /dev/null
+++ b/rtl/txagg_clock_gate.sv
@@ -0,0 +1,15 @@
+module txagg_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  ICGx8DC_ASAP7_75t_L u_cell (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
diff --git a/rtl/txagg_fetch.sv b/rtl/txagg_fetch.sv
index d53ab27..7d9252c 100644
--- a/rtl/txagg_fetch.sv
+++ b/rtl/txagg_fetch.sv
@@ -1,5 +1,6 @@
 module txagg_fetch (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         rst_n,
   input  logic [2:0]   phy_reset,
   input  logic         noc_reset,
@@ -177,19 +178,20 @@ module txagg_fetch (
     .SIDE_WIDTH     (5),
     .OUT_DEPTH_LOG2 (2)
   ) u_fabric_fifo (
-    .wr_clk   (noc_clk),
-    .wr_rst_n (fabric_noc_rst_n),
-    .wr_valid (noc_beat_valid),
-    .wr_ready (),
-    .wr_data  (noc_beat_data),
-    .wr_side  (noc_beat_side),
-    .wr_free  (noc_beat_free),
-    .rd_clk   (clk),
-    .rd_rst_n (fabric_core_rst_n),
-    .rd_valid (core_beat_valid),
-    .rd_ready (core_beat_ready),
-    .rd_data  (core_beat_data),
-    .rd_side  (core_beat_side)
+    .wr_clk      (noc_clk),
+    .wr_rst_n    (fabric_noc_rst_n),
+    .wr_valid    (noc_beat_valid),
+    .wr_ready    (),
+    .wr_data     (noc_beat_data),
+    .wr_side     (noc_beat_side),
+    .wr_free     (noc_beat_free),
+    .rd_clk      (clk),
+    .rd_rst_n    (fabric_core_rst_n),
+    .rd_valid    (core_beat_valid),
+    .rd_ready    (core_beat_ready),
+    .rd_data     (core_beat_data),
+    .rd_side     (core_beat_side),
+    .test_enable (test_enable)
   );
 
 endmodule
diff --git a/rtl/txagg_pack.sv b/rtl/txagg_pack.sv
index cc63a68..7070705 100644
--- a/rtl/txagg_pack.sv
+++ b/rtl/txagg_pack.sv
@@ -1,5 +1,6 @@
 module txagg_pack (
   input  logic           clk,
+  input  logic           test_enable,
   input  logic           rst_n,
   input  logic           noc_reset,
 
@@ -166,12 +167,13 @@ module txagg_pack (
   assign station_wdata = table_index[0] ? {48'b0, table_wdata[15:0]} : {18'b0, table_wdata[45:0]};
 
   txagg_sram_128x64 u_station (
-    .clk    (clk),
-    .enable (station_enable),
-    .write  (station_write),
-    .addr   (station_addr),
-    .wdata  (station_wdata),
-    .rdata  (station_rdata)
+    .clk         (clk),
+    .test_enable (test_enable),
+    .enable      (station_enable),
+    .write       (station_write),
+    .addr        (station_addr),
+    .wdata       (station_wdata),
+    .rdata       (station_rdata)
   );
 
   always_ff @(posedge clk) begin
diff --git a/rtl/txagg_phy_port.sv b/rtl/txagg_phy_port.sv
index e26947c..6e41a02 100644
--- a/rtl/txagg_phy_port.sv
+++ b/rtl/txagg_phy_port.sv
@@ -2,6 +2,7 @@ module txagg_phy_port #(
   parameter int RADIO = 0
 ) (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         rst_n,
   input  logic [2:0]   phy_reset,
   input  logic [2:0]   fifo_write,
@@ -53,19 +54,20 @@ module txagg_phy_port #(
     .SIDE_WIDTH     (3),
     .OUT_DEPTH_LOG2 (1)
   ) u_fifo (
-    .wr_clk   (clk),
-    .wr_rst_n (core_rst_n),
-    .wr_valid (fifo_write[RADIO]),
-    .wr_ready (),
-    .wr_data  (fifo_data[RADIO*128 +: 128]),
-    .wr_side  ({fifo_abort[RADIO], fifo_last[RADIO], fifo_first[RADIO]}),
-    .wr_free  (fifo_free),
-    .rd_clk   (phy_clk),
-    .rd_rst_n (reader_rst_n),
-    .rd_valid (fifo_valid),
-    .rd_ready (fifo_ready),
-    .rd_data  (fifo_word),
-    .rd_side  (fifo_flags)
+    .wr_clk      (clk),
+    .wr_rst_n    (core_rst_n),
+    .wr_valid    (fifo_write[RADIO]),
+    .wr_ready    (),
+    .wr_data     (fifo_data[RADIO*128 +: 128]),
+    .wr_side     ({fifo_abort[RADIO], fifo_last[RADIO], fifo_first[RADIO]}),
+    .wr_free     (fifo_free),
+    .rd_clk      (phy_clk),
+    .rd_rst_n    (reader_rst_n),
+    .rd_valid    (fifo_valid),
+    .rd_ready    (fifo_ready),
+    .rd_data     (fifo_word),
+    .rd_side     (fifo_flags),
+    .test_enable (test_enable)
   );
 
   // beat output
diff --git a/rtl/txagg_sched.sv b/rtl/txagg_sched.sv
index 4bcf765..acbbf4d 100644
--- a/rtl/txagg_sched.sv
+++ b/rtl/txagg_sched.sv
@@ -2,6 +2,7 @@ module txagg_sched #(
   parameter int SCHED_CANDIDATES = 16
 ) (
   input  logic           clk,
+  input  logic           test_enable,
   input  logic           rst_n,
   input  logic           control_enable,
   input  logic [2:0]     phy_reset,
@@ -141,13 +142,47 @@ module txagg_sched #(
 
   assign station_snoop = table_valid && table_write && table_select == 2'd2;
 
-  always_ff @(posedge clk) begin
-    if (station_snoop && !table_index[0]) begin
-      station_radio_q[table_index[6:1]] <= table_wdata[45:44];
+  logic [3:0]  radio_clk;
+  logic [31:0] quantum_clk;
+
+  for (genvar group = 0; group < 4; group++) begin : g_radio_gate
+    txagg_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (station_snoop & ~table_index[0]),
+      .test_enable (test_enable),
+      .gated_clk   (radio_clk[group])
+    );
+  end
+
+  for (genvar group = 0; group < 32; group++) begin : g_quantum_gate
+    txagg_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (station_snoop & table_index[0]),
+      .test_enable (test_enable),
+      .gated_clk   (quantum_clk[group])
+    );
+  end
+
+  // Each station's copy is a register of its own, since an array written under several clocks is read as a
+  // memory that synthesis and equivalence tools cannot map to flops.
+  for (genvar station = 0; station < 64; station++) begin : g_station
+    logic [1:0]  radio_q;
+    logic [15:0] quantum_q;
+
+    always_ff @(posedge radio_clk[station / 16]) begin
+      if (table_index[6:1] == 6'(station)) begin
+        radio_q <= table_wdata[45:44];
+      end
     end
-    if (station_snoop && table_index[0]) begin
-      station_quantum_q[table_index[6:1]] <= table_wdata[15:0];
+
+    always_ff @(posedge quantum_clk[station / 2]) begin
+      if (table_index[6:1] == 6'(station)) begin
+        quantum_q <= table_wdata[15:0];
+      end
     end
+
+    assign station_radio_q[station] = radio_q;
+    assign station_quantum_q[station] = quantum_q;
   end
 
   // session eligibility, one bit a session
@@ -472,31 +507,67 @@ module txagg_sched #(
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     txagg_sram_256x64 u_state (
-      .clk    (clk),
-      .enable (state_enable[bank]),
-      .write  (state_write),
-      .addr   (state_addr),
-      .wdata  ({21'b0, table_wdata[42:0]}),
-      .rdata  (state_rdata[bank])
+      .clk         (clk),
+      .test_enable (test_enable),
+      .enable      (state_enable[bank]),
+      .write       (state_write),
+      .addr        (state_addr),
+      .wdata       ({21'b0, table_wdata[42:0]}),
+      .rdata       (state_rdata[bank])
     );
 
     txagg_sram_256x128 u_head (
-      .clk    (clk),
-      .enable (head_enable[bank]),
-      .write  (head_write_enable),
-      .addr   (head_addr),
-      .wdata  (head_wdata),
-      .rdata  (head_rdata[bank])
+      .clk         (clk),
+      .test_enable (test_enable),
+      .enable      (head_enable[bank]),
+      .write       (head_write_enable),
+      .addr        (head_addr),
+      .wdata       (head_wdata),
+      .rdata       (head_rdata[bank])
     );
 
-    always_ff @(posedge clk) begin
-      if (state_read_q[bank]) begin
-        state_capture_q[bank] <= state_rdata[bank][42:0];
-      end
-      if (head_read_q[bank]) begin
-        head_capture_q[bank] <= head_rdata[bank];
+    // capture registers clocked only after a read
+    logic [1:0] state_clk;
+    logic [3:0] head_clk;
+
+    for (genvar slice = 0; slice < 2; slice++) begin : g_state_gate
+      txagg_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (state_read_q[bank]),
+        .test_enable (test_enable),
+        .gated_clk   (state_clk[slice])
+      );
+    end
+
+    for (genvar slice = 0; slice < 4; slice++) begin : g_head_gate
+      txagg_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (head_read_q[bank]),
+        .test_enable (test_enable),
+        .gated_clk   (head_clk[slice])
+      );
+
+      logic [31:0] capture_q;
+
+      always_ff @(posedge head_clk[slice]) begin
+        capture_q <= head_rdata[bank][32*slice +: 32];
       end
+
+      assign head_capture_q[bank][32*slice +: 32] = capture_q;
     end
+
+    logic [21:0] state_low_q;
+    logic [42:22] state_high_q;
+
+    always_ff @(posedge state_clk[0]) begin
+      state_low_q <= state_rdata[bank][21:0];
+    end
+
+    always_ff @(posedge state_clk[1]) begin
+      state_high_q <= state_rdata[bank][42:22];
+    end
+
+    assign state_capture_q[bank] = {state_high_q, state_low_q};
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/txagg_sram_128x64.sv b/rtl/txagg_sram_128x64.sv
index 2b4d230..e244900 100644
--- a/rtl/txagg_sram_128x64.sv
+++ b/rtl/txagg_sram_128x64.sv
@@ -1,5 +1,6 @@
 module txagg_sram_128x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [6:0]  addr,
@@ -7,8 +8,17 @@ module txagg_sram_128x64 (
   output logic [63:0] rdata
 );
 
+  logic macro_clk;
+
+  txagg_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
diff --git a/rtl/txagg_sram_256x128.sv b/rtl/txagg_sram_256x128.sv
index 9baac3e..9e1ff32 100644
--- a/rtl/txagg_sram_256x128.sv
+++ b/rtl/txagg_sram_256x128.sv
@@ -1,5 +1,6 @@
 module txagg_sram_256x128 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   addr,
@@ -7,8 +8,17 @@ module txagg_sram_256x128 (
   output logic [127:0] rdata
 );
 
+  logic macro_clk;
+
+  txagg_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
diff --git a/rtl/txagg_sram_256x64.sv b/rtl/txagg_sram_256x64.sv
index 7ac3b9b..e772788 100644
--- a/rtl/txagg_sram_256x64.sv
+++ b/rtl/txagg_sram_256x64.sv
@@ -1,5 +1,6 @@
 module txagg_sram_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  addr,
@@ -7,8 +8,17 @@ module txagg_sram_256x64 (
   output logic [63:0] rdata
 );
 
+  logic macro_clk;
+
+  txagg_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
diff --git a/rtl/txagg_sram_2c_128x128.sv b/rtl/txagg_sram_2c_128x128.sv
index f66e05f..d20efd9 100644
--- a/rtl/txagg_sram_2c_128x128.sv
+++ b/rtl/txagg_sram_2c_128x128.sv
@@ -6,28 +6,63 @@ module txagg_sram_2c_128x128 (
   input  logic         read_clk,
   input  logic         read_enable,
   input  logic [6:0]   read_addr,
-  output logic [127:0] read_data
+  output logic [127:0] read_data,
+  input  logic         test_enable
 );
 
+  logic lower_write_clk;
+  logic upper_write_clk;
+  logic lower_read_clk;
+  logic upper_read_clk;
+
+  // one gate for each macro clock pin
+  txagg_clock_gate u_write_gate_low (
+    .clk         (write_clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (lower_write_clk)
+  );
+
+  txagg_clock_gate u_write_gate_high (
+    .clk         (write_clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (upper_write_clk)
+  );
+
+  txagg_clock_gate u_read_gate_low (
+    .clk         (read_clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (lower_read_clk)
+  );
+
+  txagg_clock_gate u_read_gate_high (
+    .clk         (read_clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (upper_read_clk)
+  );
+
   fakeregfile_128x64 u_low (
-    .wclk      (write_clk),
+    .wclk      (lower_write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_addr),
     .wdata_in  (write_data[63:0]),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (read_clk),
+    .rclk      (lower_read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_addr),
     .rdata_out (read_data[63:0])
   );
 
   fakeregfile_128x64 u_high (
-    .wclk      (write_clk),
+    .wclk      (upper_write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_addr),
     .wdata_in  (write_data[127:64]),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (read_clk),
+    .rclk      (upper_read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_addr),
     .rdata_out (read_data[127:64])
diff --git a/rtl/txagg_sram_2c_64x128.sv b/rtl/txagg_sram_2c_64x128.sv
index f75dc6c..2ddd0aa 100644
--- a/rtl/txagg_sram_2c_64x128.sv
+++ b/rtl/txagg_sram_2c_64x128.sv
@@ -6,28 +6,63 @@ module txagg_sram_2c_64x128 (
   input  logic         read_clk,
   input  logic         read_enable,
   input  logic [5:0]   read_addr,
-  output logic [127:0] read_data
+  output logic [127:0] read_data,
+  input  logic         test_enable
 );
 
+  logic lower_write_clk;
+  logic upper_write_clk;
+  logic lower_read_clk;
+  logic upper_read_clk;
+
+  // one gate for each macro clock pin
+  txagg_clock_gate u_write_gate_low (
+    .clk         (write_clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (lower_write_clk)
+  );
+
+  txagg_clock_gate u_write_gate_high (
+    .clk         (write_clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (upper_write_clk)
+  );
+
+  txagg_clock_gate u_read_gate_low (
+    .clk         (read_clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (lower_read_clk)
+  );
+
+  txagg_clock_gate u_read_gate_high (
+    .clk         (read_clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (upper_read_clk)
+  );
+
   fakeregfile_64x64 u_low (
-    .wclk      (write_clk),
+    .wclk      (lower_write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_addr),
     .wdata_in  (write_data[63:0]),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (read_clk),
+    .rclk      (lower_read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_addr),
     .rdata_out (read_data[63:0])
   );
 
   fakeregfile_64x64 u_high (
-    .wclk      (write_clk),
+    .wclk      (upper_write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_addr),
     .wdata_in  (write_data[127:64]),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (read_clk),
+    .rclk      (upper_read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_addr),
     .rdata_out (read_data[127:64])
diff --git a/rtl/txagg_sram_64x256.sv b/rtl/txagg_sram_64x256.sv
index 3bb1669..94ec01e 100644
--- a/rtl/txagg_sram_64x256.sv
+++ b/rtl/txagg_sram_64x256.sv
@@ -1,5 +1,6 @@
 module txagg_sram_64x256 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         enable,
   input  logic         write,
   input  logic [5:0]   addr,
@@ -7,8 +8,17 @@ module txagg_sram_64x256 (
   output logic [255:0] rdata
 );
 
+  logic macro_clk;
+
+  txagg_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
diff --git a/rtl/txagg_staging.sv b/rtl/txagg_staging.sv
index cbbf30e..625c413 100644
--- a/rtl/txagg_staging.sv
+++ b/rtl/txagg_staging.sv
@@ -1,5 +1,6 @@
 module txagg_staging (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         rst_n,
 
   input  logic         stage_wr_valid,
@@ -95,12 +96,13 @@ module txagg_staging (
     end
 
     txagg_sram_256x128 u_sram (
-      .clk    (clk),
-      .enable (bank_read[bank] || write_here),
-      .write  (write_here),
-      .addr   (bank_addr),
-      .wdata  (head_data),
-      .rdata  (bank_rdata[bank])
+      .clk         (clk),
+      .test_enable (test_enable),
+      .enable      (bank_read[bank] || write_here),
+      .write       (write_here),
+      .addr        (bank_addr),
+      .wdata       (head_data),
+      .rdata       (bank_rdata[bank])
     );
 
     // capture next to the macro, nothing in front of the flops
diff --git a/rtl/txagg_window.sv b/rtl/txagg_window.sv
index 6533859..c40f05f 100644
--- a/rtl/txagg_window.sv
+++ b/rtl/txagg_window.sv
@@ -1,5 +1,6 @@
 module txagg_window (
   input  logic          clk,
+  input  logic          test_enable,
   input  logic          rst_n,
 
   input  logic          win_req_valid,
@@ -152,6 +153,7 @@ module txagg_window (
 
   txagg_window_sessions u_sessions (
     .clk                 (clk),
+    .test_enable         (test_enable),
     .rst_n               (rst_n),
     .read_index          (phase == LOAD ? op_session : table_index),
     .read_active         (read_active),
@@ -168,6 +170,7 @@ module txagg_window (
     .write_unacked       (store_unacked),
     .clear_valid         (write_clear_pending),
     .clear_index         (op_session),
+    .table_request       (table_valid & table_write & (table_select == 2'd3)),
     .table_valid         (table_take & table_write),
     .table_index         (table_index),
     .table_open          (table_wdata[0]),
@@ -187,13 +190,14 @@ module txagg_window (
   logic [1023:0] capture;
 
   txagg_window_bitmap u_bitmap (
-    .clk       (clk),
-    .read      (phase == READ),
-    .write     (phase == WRITE),
-    .bank      (phase == READ ? granule[3:2] : word_bank),
-    .session   (op_session),
-    .wdata     (work),
-    .capture   (capture)
+    .clk         (clk),
+    .test_enable (test_enable),
+    .read        (phase == READ),
+    .write       (phase == WRITE),
+    .bank        (phase == READ ? granule[3:2] : word_bank),
+    .session     (op_session),
+    .wdata       (work),
+    .capture     (capture)
   );
 
   // beat acceptance
diff --git a/rtl/txagg_window_bitmap.sv b/rtl/txagg_window_bitmap.sv
index 9c9fcd1..fe9815c 100644
--- a/rtl/txagg_window_bitmap.sv
+++ b/rtl/txagg_window_bitmap.sv
@@ -1,5 +1,6 @@
 module txagg_window_bitmap (
   input  logic          clk,
+  input  logic          test_enable,
   input  logic          read,
   input  logic          write,
   input  logic [1:0]    bank,
@@ -16,12 +17,13 @@ module txagg_window_bitmap (
     assign enable = (read | write) & (bank == 2'(q));
 
     txagg_sram_64x256 u_sram (
-      .clk    (clk),
-      .enable (enable),
-      .write  (write),
-      .addr   (session),
-      .wdata  (wdata),
-      .rdata  (rdata)
+      .clk         (clk),
+      .test_enable (test_enable),
+      .enable      (enable),
+      .write       (write),
+      .addr        (session),
+      .wdata       (wdata),
+      .rdata       (rdata)
     );
 
     // read data is registered next to the macro before any logic
diff --git a/rtl/txagg_window_sessions.sv b/rtl/txagg_window_sessions.sv
index 3b4058a..985995f 100644
--- a/rtl/txagg_window_sessions.sv
+++ b/rtl/txagg_window_sessions.sv
@@ -1,5 +1,6 @@
 module txagg_window_sessions (
   input  logic          clk,
+  input  logic          test_enable,
   input  logic          rst_n,
 
   input  logic [5:0]    read_index,
@@ -20,6 +21,7 @@ module txagg_window_sessions (
   input  logic          clear_valid,
   input  logic [5:0]    clear_index,
 
+  input  logic          table_request,
   input  logic          table_valid,
   input  logic [5:0]    table_index,
   input  logic          table_open,
@@ -46,16 +48,35 @@ module txagg_window_sessions (
   assign read_next = next_sn[12*read_index +: 12];
   assign read_pending = pending[read_index];
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      active <= '0;
-      pending <= '0;
-      unacked <= '0;
-      code <= '0;
-      start <= '0;
-      next_sn <= '0;
-    end else begin
-      for (int s = 0; s < 64; s++) begin
+  for (genvar s = 0; s < 64; s++) begin : g_session
+    logic load;
+    logic session_clk;
+
+    // the reset opens the gate, since a reset acts only on a clock edge. a table request opens it
+    // before arbitration, which keeps the enable shallow.
+    assign load = ~rst_n
+                  | (write_valid & (write_index == 6'(s)))
+                  | (clear_valid & (clear_index == 6'(s)))
+                  | (table_request & (table_index == 6'(s)))
+                  | (commit_valid & (commit_session == 6'(s)))
+                  | (abort_valid & (abort_session == 6'(s)));
+
+    txagg_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (load),
+      .test_enable (test_enable),
+      .gated_clk   (session_clk)
+    );
+
+    always_ff @(posedge session_clk) begin
+      if (!rst_n) begin
+        active[s] <= 1'b0;
+        pending[s] <= 1'b0;
+        unacked[s] <= 1'b0;
+        code[s] <= '0;
+        start[s] <= '0;
+        next_sn[12*s +: 12] <= '0;
+      end else begin
         if (write_valid && write_index == 6'(s)) begin
           if (write_start_enable) begin
             start[s] <= write_start;
