# ----------------------------------------------------------------------------
# rehearsal.patch  RTL, bench and model of the metal rehearsal
# ----------------------------------------------------------------------------
# Applied by make to a copy of rtl/, tb/ and design.json (patch -p1).

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -6,6 +6,7 @@
     "rtl/cells/cell_sync.sv",
     "rtl/cells/cell_sync_reset.sv",
     "rtl/cells/cell_spare_group.sv",
+    "rtl/cells/cell_spare_status.sv",
     "rtl/cells/cell_tie_bit.sv",
     "rtl/cells/cell_sram_256x128.sv",
     "rtl/cells/cell_sram_256x32.sv",
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -39,6 +39,7 @@
   input  logic        map_valid,
   input  logic        active_page,
   input  logic        overrun_set,
+  input  logic        status_spare,
 
   // Map shadow page
   output logic        map_wr_valid,
@@ -67,7 +68,7 @@
   // Identification
   localparam logic [15:0] BLOCK_CODE        = 16'h5D4D;
   localparam logic [3:0]  BASE_REVISION     = 4'd4;
-  localparam logic [3:0]  METAL_REVISION    = 4'h0;
+  localparam logic [3:0]  METAL_REVISION    = 4'hF;
 
   // --------------------------------------------------------------------------
   // APB side (pclk)
@@ -233,7 +234,7 @@
       WORD_CTRL:        command_rdata = {31'd0, swap_pending};
       WORD_FRAME_WORDS: command_rdata = {14'd0, frame_words};
       WORD_SUPERFRAME:  command_rdata = {23'd0, superframe};
-      WORD_STATUS:      command_rdata = {23'd0, overrun, 5'd0, active_page, map_valid, swap_pending};
+      WORD_STATUS:      command_rdata = {23'd0, overrun, 4'd0, status_spare, active_page, map_valid, swap_pending};
       WORD_DROP_BEATS:  command_rdata = drop_beats;
       WORD_DROP_FRAMES: command_rdata = drop_frames;
       WORD_ID:          command_rdata = identification;
diff -ruN a/rtl/cells/cell_spare_status.sv b/rtl/cells/cell_spare_status.sv
--- a/rtl/cells/cell_spare_status.sv
+++ b/rtl/cells/cell_spare_status.sv
@@ -0,0 +1,66 @@
+// ----------------------------------------------------------------------------
+// cell_spare_status.sv  Spare group holding STATUS bit 3
+// ----------------------------------------------------------------------------
+module cell_spare_status (
+  input  logic clk_a,
+  input  logic clk_b,
+  input  logic source_n,
+  output logic status
+);
+
+  // Group ties
+  // Every spare input is held by the group's own tie, so that a later fix
+  // moves one pin off it without touching a supply rail.
+  (* keep *) logic tie_high;
+  (* keep *) logic tie_low;
+
+  (* keep *) TIEHIx1_ASAP7_75t_R u_tie_hi (.H (tie_high));
+  (* keep *) TIELOx1_ASAP7_75t_R u_tie_lo (.L (tie_low));
+
+  // Flip-flops
+  // u_flop_a takes the register bit that source_n gives inverted, through
+  // u_inv_0. The gates that put it on the read of STATUS are other spare gates
+  // of this group in the layout, and the RTL gives them as the STATUS item of
+  // the register read in apb_regs.
+  logic flop_d;
+  logic flop_qn;
+
+  (* keep *) DFFHQNx1_ASAP7_75t_R u_flop_a (.CLK (clk_a), .D (flop_d), .QN (flop_qn));
+  (* keep *) DFFHQNx1_ASAP7_75t_R u_flop_b (.CLK (clk_b), .D (tie_low), .QN ());
+
+  // Inverters and buffers
+  (* keep *) INVxp33_ASAP7_75t_R u_inv_0 (.A (source_n), .Y (flop_d));
+  (* keep *) INVxp33_ASAP7_75t_R u_inv_1 (.A (tie_low), .Y ());
+  (* keep *) INVxp33_ASAP7_75t_R u_inv_2 (.A (tie_low), .Y ());
+  (* keep *) BUFx2_ASAP7_75t_R   u_buf_0 (.A (tie_low), .Y ());
+  (* keep *) BUFx2_ASAP7_75t_R   u_buf_1 (.A (tie_low), .Y ());
+  (* keep *) HB1xp67_ASAP7_75t_R u_hold_0 (.A (tie_low), .Y ());
+  (* keep *) HB1xp67_ASAP7_75t_R u_hold_1 (.A (tie_low), .Y ());
+
+  // Two-input gates
+  (* keep *) NAND2xp33_ASAP7_75t_R u_nand2_0 (.A (tie_low), .B (tie_low), .Y ());
+  (* keep *) NAND2xp33_ASAP7_75t_R u_nand2_1 (.A (tie_low), .B (tie_low), .Y ());
+  (* keep *) NAND2xp33_ASAP7_75t_R u_nand2_2 (.A (tie_low), .B (tie_low), .Y ());
+  (* keep *) NOR2xp33_ASAP7_75t_R  u_nor2_0 (.A (tie_low), .B (tie_low), .Y ());
+  (* keep *) NOR2xp33_ASAP7_75t_R  u_nor2_1 (.A (tie_low), .B (tie_low), .Y ());
+  (* keep *) NOR2xp33_ASAP7_75t_R  u_nor2_2 (.A (tie_low), .B (tie_low), .Y ());
+  (* keep *) AND2x2_ASAP7_75t_R    u_and2_0 (.A (tie_low), .B (tie_low), .Y ());
+  (* keep *) AND2x2_ASAP7_75t_R    u_and2_1 (.A (tie_low), .B (tie_low), .Y ());
+  (* keep *) OR2x2_ASAP7_75t_R     u_or2_0 (.A (tie_low), .B (tie_low), .Y ());
+  (* keep *) OR2x2_ASAP7_75t_R     u_or2_1 (.A (tie_low), .B (tie_low), .Y ());
+
+  // Complex gates
+  (* keep *) AOI22xp33_ASAP7_75t_R u_aoi22_0 (.A1 (tie_low), .A2 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
+  (* keep *) OAI22xp33_ASAP7_75t_R u_oai22_0 (.A1 (tie_low), .A2 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
+  (* keep *) AOI22xp33_ASAP7_75t_R u_aoi22_1 (.A1 (tie_low), .A2 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
+  (* keep *) OAI22xp33_ASAP7_75t_R u_oai22_1 (.A1 (tie_low), .A2 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
+  (* keep *) AO21x1_ASAP7_75t_R    u_ao21_0 (.A1 (tie_low), .A2 (tie_low), .B (tie_low), .Y ());
+  (* keep *) AO21x1_ASAP7_75t_R    u_ao21_1 (.A1 (tie_low), .A2 (tie_low), .B (tie_low), .Y ());
+  (* keep *) OA21x2_ASAP7_75t_R    u_oa21_0 (.A1 (tie_low), .A2 (tie_low), .B (tie_low), .Y ());
+  (* keep *) OA22x2_ASAP7_75t_R    u_oa22_0 (.A1 (tie_low), .A2 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
+  (* keep *) AO32x1_ASAP7_75t_R    u_ao32_0 (.A1 (tie_low), .A2 (tie_low), .A3 (tie_low), .B1 (tie_low), .B2 (tie_low), .Y ());
+  (* keep *) XOR2xp5_ASAP7_75t_R   u_xor2_0 (.A (tie_low), .B (tie_low), .Y ());
+
+  assign status = ~flop_qn;
+
+endmodule
diff -ruN a/rtl/ds_mapper.sv b/rtl/ds_mapper.sv
--- a/rtl/ds_mapper.sv
+++ b/rtl/ds_mapper.sv
@@ -256,6 +256,7 @@
   logic        map_valid;
   logic        active_page;
   logic        overrun_set;
+  logic        status_spare;
 
   scheduler #(
     .NUM_DEST (NUM_DEST)
@@ -368,6 +369,7 @@
     .map_valid       (map_valid),
     .active_page     (active_page),
     .overrun_set     (overrun_set),
+    .status_spare    (status_spare),
     .map_wr_valid    (map_wr_valid),
     .map_wr_index    (map_wr_index),
     .map_wr_data     (map_wr_data),
@@ -517,7 +519,8 @@
   cell_spare_group spare_c11     (.clk_a (clk_div4),        .clk_b (clk_div2));
   cell_spare_group spare_c20     (.clk_a (clk_core_gated),  .clk_b (clk_core_gated));
   cell_spare_group spare_c21     (.clk_a (clk_core_gated),  .clk_b (clk_core_gated));
-  cell_spare_group spare_apb     (.clk_a (clk_div4),        .clk_b (pclk_root));
+  cell_spare_status spare_apb    (.clk_a (clk_div4),        .clk_b (pclk_root),
+                                  .source_n (~frame_words[0]), .status (status_spare));
   cell_spare_group spare_output  (.clk_a (clk_core_gated),  .clk_b (clk_div2));
   cell_spare_group spare_east    (.clk_a (clk_core_gated),  .clk_b (clk_core_gated));
   cell_spare_group spare_ingress (.clk_a (clk_core_gated),  .clk_b (clk_core_gated));
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -3,6 +3,7 @@
 rtl/cells/cell_sync.sv
 rtl/cells/cell_sync_reset.sv
 rtl/cells/cell_spare_group.sv
+rtl/cells/cell_spare_status.sv
 rtl/cells/cell_tie_bit.sv
 rtl/cells/cell_sram_256x128.sv
 rtl/cells/cell_sram_256x32.sv
diff -ruN a/tb/ds_mapper_model.sv b/tb/ds_mapper_model.sv
--- a/tb/ds_mapper_model.sv
+++ b/tb/ds_mapper_model.sv
@@ -62,7 +62,7 @@
   // A metal-only change edits METAL_REVISION alone, to the value its ties give.
   localparam logic [15:0] BLOCK_CODE     = 16'h5D4D;
   localparam logic [3:0]  BASE_REVISION  = 4'd4;
-  localparam logic [3:0]  METAL_REVISION = 4'h0;
+  localparam logic [3:0]  METAL_REVISION = 4'hF;
   localparam logic [31:0] ID_VALUE       = {BLOCK_CODE, 8'(NUM_DEST), BASE_REVISION, METAL_REVISION};
 
   // ==========================================================================
@@ -1764,7 +1764,7 @@
       12'h000: return {31'h0, swap_pending};
       12'h004: return frame_words;
       12'h008: return superframe;
-      12'h00c: return {23'h0, overrun, 5'h0, active_page, map_valid, swap_pending};
+      12'h00c: return {23'h0, overrun, 4'h0, frame_words[0], active_page, map_valid, swap_pending};
       12'h010: return (drop_beats  > 32'hffff_ffff) ? 32'hffff_ffff : drop_beats[31:0];
       12'h014: return (drop_frames > 32'hffff_ffff) ? 32'hffff_ffff : drop_frames[31:0];
       12'h018: return ID_VALUE;
diff -ruN a/tb/ds_mapper_tb.sv b/tb/ds_mapper_tb.sv
--- a/tb/ds_mapper_tb.sv
+++ b/tb/ds_mapper_tb.sv
@@ -281,6 +281,18 @@
       $display("ID read %s: %h", moment, read_data);
   endtask
 
+  // STATUS bit 3 against FRAME_WORDS bit 0
+  task automatic status_spare_check(input string moment);
+    logic [31:0] read_data;
+    logic        error;
+    reg_read(12'h00c, read_data, error);
+    if (error !== 1'b0 || read_data[3] !== model.frame_words[0])
+      model.fail($sformatf("STATUS bit 3 %s: %h (pslverr %b), FRAME_WORDS bit 0 is %0d", moment, read_data,
+                           error, model.frame_words[0]));
+    else
+      $display("STATUS bit 3 %s: %0d", moment, read_data[3]);
+  endtask
+
   task automatic check_all_registers();
     reg_check(12'h000);
     reg_check(12'h004);
@@ -1110,7 +1122,9 @@
     model.cycle_limit = 52000;
     model.unit_gap_pct = 30;
     bring_up();
+    status_spare_check("after reset");
     configure(period - 4, 1);
+    status_spare_check("after an odd FRAME_WORDS");
 
     // map A leaves LEFT_OUT and the next destination out
     map_clear();
