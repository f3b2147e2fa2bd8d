Release 1.2 of beam_refine: the CODEBOOK_SIZE register, rtl part. Applied by make eco to a copy.

diff --git a/rtl/beam_refine.sv b/rtl/beam_refine.sv
index 0b47dd7..b3af0e3 100644
--- a/rtl/beam_refine.sv
+++ b/rtl/beam_refine.sv
@@ -121,6 +121,7 @@ module beam_refine
   logic                      control_enable;
   logic [ITER_W-1:0]         control_iterations;
   logic [SNAP_COUNT_W-1:0]   control_snapshots;
+  logic [GROUPS_W-1:0]       codebook_groups;
   logic                      status_busy;
   logic [7:0]                status_sets_done;
   logic [SHIFT_W-1:0]        shift_chain0;
@@ -149,6 +150,7 @@ module beam_refine
     .control_enable      (control_enable),
     .control_iterations  (control_iterations),
     .control_snapshots   (control_snapshots),
+    .codebook_groups     (codebook_groups),
     .status_busy         (status_busy),
     .status_frame_errors (frame_errors),
     .status_sets_done    (status_sets_done),
@@ -205,6 +207,7 @@ module beam_refine
 
   logic                                corr_start;
   logic                                corr_chain;
+  logic [GROUPS_W-1:0]                 corr_groups;
   logic                                search_start;
   logic                                corr_done;
   logic                                step_done;
@@ -217,6 +220,7 @@ module beam_refine
     .control_enable     (control_enable),
     .control_iterations (control_iterations),
     .control_snapshots  (control_snapshots),
+    .control_groups     (codebook_groups),
     .status_busy        (status_busy),
     .status_sets_done   (status_sets_done),
     .shift_chain0       (shift_chain0),
@@ -254,6 +258,7 @@ module beam_refine
     .cb_read_addr       (seq_cb_addr),
     .corr_start         (corr_start),
     .corr_chain         (corr_chain),
+    .corr_groups        (corr_groups),
     .search_start       (search_start),
     .corr_done          (corr_done),
     .step_done          (step_done),
@@ -430,6 +435,7 @@ module beam_refine
     .rst               (rst_quantizer),
     .corr_start        (corr_start),
     .corr_chain        (corr_chain),
+    .corr_groups       (corr_groups),
     .search_start      (search_start),
     .corr_done         (corr_done),
     .step_done         (step_done),
diff --git a/rtl/beam_refine_pkg.sv b/rtl/beam_refine_pkg.sv
index ae02253..5832ec7 100644
--- a/rtl/beam_refine_pkg.sv
+++ b/rtl/beam_refine_pkg.sv
@@ -13,6 +13,7 @@ package beam_refine_pkg;
   localparam int ELEMENTS     = 16;
   localparam int ROW_GROUPS   = ELEMENTS / LANES;
   localparam int CODEWORDS    = 256;
+  localparam int GROUPS_W     = 6;    // CODEBOOK_SIZE.groups (release 1.2)
   localparam int SEARCH_STEPS = 16;
 
   // ---------------------------------------------------------------------------
diff --git a/rtl/quantizer.sv b/rtl/quantizer.sv
index abfef2e..66753a3 100644
--- a/rtl/quantizer.sv
+++ b/rtl/quantizer.sv
@@ -11,6 +11,7 @@ module quantizer
   // Sequencer
   input  logic                                corr_start,
   input  logic                                corr_chain,
+  input  logic [GROUPS_W-1:0]                 corr_groups,
   input  logic                                search_start,
   output logic                                corr_done,
   output logic                                step_done,
@@ -176,7 +177,8 @@ module quantizer
     if (feeding) begin
       entry_valid = 1'b1;
       entry_first = (group_count == 6'd1) & (feed_slot == 2'd0);
-      entry_last  = (group_count == 6'd0) & (feed_slot == 2'd3);
+      // The last scored group is groups + 1 takes after the start, modulo 64
+      entry_last  = (group_count == corr_groups + 6'd1) & (feed_slot == 2'd3);
       entry_tag   = {group_count - 6'd1, feed_slot};
       entry_c     = capture[feed_slot];
     end else begin
diff --git a/rtl/reg_port.sv b/rtl/reg_port.sv
index 87bbbab..1b5c99c 100644
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -17,6 +17,7 @@ module reg_port (
   output logic         control_enable,
   output logic [3:0]   control_iterations,
   output logic [5:0]   control_snapshots,
+  output logic [5:0]   codebook_groups,
   input  logic         status_busy,
   input  logic [7:0]   status_frame_errors,
   input  logic [7:0]   status_sets_done,
@@ -70,16 +71,19 @@ module reg_port (
   localparam logic [11:0] ADDR_CONTROL = 12'h000;
   localparam logic [11:0] ADDR_STATUS  = 12'h001;
   localparam logic [11:0] ADDR_SHIFT   = 12'h002;
+  localparam logic [11:0] ADDR_CBSIZE  = 12'h003;
 
   logic       select_control;
   logic       select_status;
   logic       select_shift;
+  logic       select_cbsize;
   logic       select_codebook;
   logic [1:0] quarter;
 
   assign select_control  = access_addr == ADDR_CONTROL;
   assign select_status   = access_addr == ADDR_STATUS;
   assign select_shift    = access_addr == ADDR_SHIFT;
+  assign select_cbsize   = access_addr == ADDR_CBSIZE;
   assign select_codebook = access_addr[11] ^ access_addr[10];
   assign quarter         = access_addr[1:0];
 
@@ -129,6 +133,18 @@ module reg_port (
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // CODEBOOK_SIZE (release 1.2), beside CONTROL and reset with it
+  // ---------------------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      codebook_groups <= 6'd63;
+    end else if (register_access & access_write & select_cbsize) begin
+      codebook_groups <= access_wdata[5:0];
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Register read data
   // ---------------------------------------------------------------------------
@@ -152,6 +168,9 @@ module reg_port (
         register_rdata[5:0]   = shift_chain0_q;
         register_rdata[13:8]  = shift_chain1_q;
       end
+      if (select_cbsize) begin
+        register_rdata[5:0]   = codebook_groups;
+      end
     end
   end
 
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 00f4e20..597c6ee 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -12,6 +12,7 @@ module sequencer
   input  logic                                control_enable,
   input  logic [ITER_W-1:0]                   control_iterations,
   input  logic [SNAP_COUNT_W-1:0]             control_snapshots,
+  input  logic [GROUPS_W-1:0]                 control_groups,
   output logic                                status_busy,
   output logic [7:0]                          status_sets_done,
   output logic [SHIFT_W-1:0]                  shift_chain0,
@@ -61,6 +62,7 @@ module sequencer
   // Quantizer
   output logic                                corr_start,
   output logic                                corr_chain,
+  output logic [GROUPS_W-1:0]                 corr_groups,
   output logic                                search_start,
   input  logic                                corr_done,
   input  logic                                step_done,
@@ -104,6 +106,7 @@ module sequencer
   logic                     set_open;
   logic [SNAP_COUNT_W:0]    set_count;
   logic [ITER_W-1:0]        set_iterations;
+  logic [GROUPS_W-1:0]      set_groups;
   logic [SNAP_COUNT_W:0]    received_count;
   logic [SNAP_COUNT_W:0]    issued_count;
   logic [SNAP_COUNT_W:0]    diag_count;
@@ -120,7 +123,7 @@ module sequencer
   // ---------------------------------------------------------------------------
 
   // The set opens with the first snapshot received while idle, which is when
-  // the CONTROL counts are copied.
+  // the CONTROL counts and CODEBOOK_SIZE.groups are copied.
   assign set_start = snapshot_done & ~set_open;
 
   always_ff @(posedge clk) begin
@@ -128,6 +131,7 @@ module sequencer
       set_open         <= 1'b0;
       set_count        <= '0;
       set_iterations   <= '0;
+      set_groups       <= '1;
       received_count   <= '0;
       status_sets_done <= '0;
     end else begin
@@ -135,6 +139,7 @@ module sequencer
         set_open       <= 1'b1;
         set_count      <= {1'b0, control_snapshots} + 7'd1;
         set_iterations <= control_iterations;
+        set_groups     <= control_groups;
         received_count <= 7'd1;
       end else if (snapshot_done) begin
         received_count <= received_count + 7'd1;
@@ -157,6 +162,7 @@ module sequencer
   end
 
   assign status_busy = set_open;
+  assign corr_groups = set_groups;
 
   // ---------------------------------------------------------------------------
   // Snapshot buffers
@@ -208,16 +214,20 @@ module sequencer
   logic [3:0]  corr_slot;
   logic [3:0]  corr_swap_slot;
   logic [9:0]  read_slot;
+  logic [10:0] corr_span;
 
   assign acc_advance    = (phase == PHASE_ACCUMULATE) & (issued_count != set_count)
                         & ((position != 7'd0) | buffer_ready);
   assign iter_go        = (phase == PHASE_ITERATE) & ((position != 7'd0) | vector_ready[chain]);
   assign corr_slot      = 4'(corr_time - 11'(CORR_ISSUE_OFFSET));
   assign corr_swap_slot = 4'(corr_time - 11'(CORR_ISSUE_OFFSET - 1));
+  // A chain scores groups + 1 groups of four codewords, 16 cycles each, and
+  // no codeword above the last group is read.
+  assign corr_span      = {1'b0, set_groups, 4'd0} + 11'd16;
   assign corr_issue     = (phase == PHASE_CORRELATE) & (corr_time >= 11'(CORR_ISSUE_OFFSET))
-                        & (corr_time < 11'(CORR_ISSUE_OFFSET + 1024));
+                        & (corr_time < 11'(CORR_ISSUE_OFFSET) + corr_span);
   assign read_slot      = corr_time[9:0];
-  assign corr_read      = (phase == PHASE_CORRELATE) & (corr_time < 11'd1024) & (read_slot[1:0] == 2'd0);
+  assign corr_read      = (phase == PHASE_CORRELATE) & (corr_time < corr_span) & (read_slot[1:0] == 2'd0);
 
   always_comb begin
     issue_next = '0;
@@ -247,7 +257,7 @@ module sequencer
         issue_next.clear  = corr_slot == 4'd0;
         issue_next.last   = corr_slot == 4'd15;
         issue_next.swap   = (corr_swap_slot == 4'd0) & (corr_time >= 11'(CORR_ISSUE_OFFSET - 1))
-                          & (corr_time < 11'(CORR_CYCLES - 16));
+                          & (corr_time < 11'(CORR_ISSUE_OFFSET) + {1'b0, set_groups, 4'd0});
       end
       PHASE_SEARCH: begin
         issue_next.valid  = ~position[0];
@@ -630,7 +640,7 @@ module sequencer
 
         PHASE_CORRELATE: begin
           corr_time <= corr_time + 11'd1;
-          if (corr_time == 11'(CORR_CYCLES - 1)) begin
+          if (corr_time == 11'(CORR_ISSUE_OFFSET - 1) + corr_span) begin
             phase <= PHASE_CORR_WAIT;
           end
         end
