diff --git a/doc/interface.rst b/doc/interface.rst
index 2deae2f..5e78e26 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -239,10 +239,12 @@ the queue is empty and the output register is free or ``pf_ready`` is high.
 Requests leave in the order in which they entered the queue, and the
 candidates of one demand in slot order.
 
-A request in state L2 that loads into the output register at edge *e* has
-``pf_target`` = 1 when the ``mshr_occupancy`` sampled at edge *e* - 1 is
-greater than the core's copy of the watermark, and 0 otherwise. A request in
-state LLC always has ``pf_target`` = 1.
+A request that loads into the output register at edge *e* has
+``pf_target`` = 1 when the core's copy of the LLC-only bit is 1 in the cycle
+ending at edge *e*, whatever its state and the occupancy. Otherwise a request
+in state L2 has ``pf_target`` = 1 when the ``mshr_occupancy`` sampled at edge
+*e* - 1 is greater than the core's copy of the watermark, and 0 otherwise,
+and a request in state LLC always has ``pf_target`` = 1.
 
 Registers
 =========
@@ -264,7 +266,7 @@ the ``clk`` domain, wrap, and are cleared by the core reset only.
      - CONTROL
      - RW
      - 0x3
-     - [0] issue enable, [1] learn enable, [31:2] read as 0
+     - [0] issue enable, [1] learn enable, [2] LLC only, [31:3] read as 0
    * - 0x004
      - WATERMARK
      - RW
@@ -358,8 +360,11 @@ the core. The core's copy takes them within 2 ``apb_clk`` cycles plus 4
 write's access phase follows the old values, traffic accepted after the
 bound follows the new ones, and traffic in between may follow either. A
 hit-on-prefetched search waiting in the queue follows the learn enable in
-force when it would start. The watermark applies to the loads of the output
-register in the same way.
+force when it would start. The watermark and the LLC-only bit apply to the
+loads of the output register in the same way: a load at an edge before the
+write's access phase uses the old values, a load after the bound uses the new
+ones, and a load in between may use either. A request already in the output
+register keeps its target until it is taken.
 
 Bounds
 ------
@@ -398,15 +403,19 @@ cleared. The APB registers keep their values, and a control write made during
 the core reset completes normally and reaches the core with the reload. From
 the first cycle after the reset the core accepts demands and fills, and the
 tracker records misses, but the core neither learns nor issues until the
-first load of its copies, which carries the current APB registers. A core
+first load of its copies. That load carries the current APB registers,
+unless the reset cut an offer in flight. The first load may then carry the
+values of the cut offer, and the loads up to the bound for the first load
+after a core reset may use any values that the registers held since that
+offer began. From the bound on the copies equal the APB registers. A core
 reset shorter than an ``apb_clk`` cycle may not show in STATUS bit 0, but it
 is still followed by a reload. A counter read whose access phase begins
 within 3 ``apb_clk`` cycles after the core reset ends may still complete
 with the error response, because STATUS bit 0 lags the core.
 
 While the APB domain is in reset, ``apb_pready`` is low and no APB transfer
-completes. CONTROL and WATERMARK return to 0x3 and 24. The core keeps
-running on the copies it holds, and its counters are unchanged. After the
+completes. CONTROL and WATERMARK return to 0x3 and 24, so the LLC-only bit
+returns to 0. The core keeps running on the copies it holds, and its counters are unchanged. After the
 APB reset the APB side offers the default values, and the core takes them
 within the bound above.
 
@@ -467,6 +476,22 @@ Requests on different resources are independent, and their order is free.
    * - watermark change or occupancy change with a request on the port
      - The request keeps its target until it is taken. The next load uses
        the values of the cycle before it.
+   * - change of the core's LLC-only bit with a request on the port
+     - The request keeps its target until it is taken, whichever way the bit
+       changed. The next load uses the copy as it stands in the cycle ending
+       at that load's edge. Setting the bit sends requests already in the
+       queue to the LLC when they load, and clearing it returns their
+       targets to the state and occupancy rule.
+   * - LLC-only write while an earlier offer is in flight
+     - As for any control write during a handshake: the loads may first use
+       the LLC-only value of the earlier offer, and use the written value
+       from the wider bound on.
+   * - core reset with the LLC-only bit set
+     - The queue and output register are cleared, so no request loads before
+       the first load of the core's copies. As for every control, that load
+       may carry the LLC-only value of an offer that the reset cut, and from
+       the bound for the first load after a core reset the core's bit equals
+       CONTROL bit 2.
    * - APB access while the core is in reset
      - Counter reads complete with an error and zero data. Every other
        access completes normally, and control writes reach the core with the
diff --git a/doc/specification.rst b/doc/specification.rst
index 317ee47..7de851e 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -270,8 +270,10 @@ counted. Disabling issue stops new candidates, and the requests already
 queued still leave.
 
 The output register takes the head of the queue whenever it is empty or
-``pf_ready`` is high. The target is chosen at that load. A request in state
-LLC always targets the LLC. A request in state L2 targets the LLC when the
+``pf_ready`` is high. The target is chosen at that load. While the core's
+copy of the LLC-only control is set, every request that loads targets the
+LLC, whatever its state and the occupancy. Otherwise a request in state LLC
+always targets the LLC, and a request in state L2 targets the LLC when the
 registered ``mshr_occupancy`` is above the watermark, and the L2 otherwise.
 The occupancy register samples the port at every ``clk`` edge, so the load at
 edge *e* compares the value sampled at edge *e* - 1 with the core's copy of
@@ -455,7 +457,7 @@ Control and clock crossings
 ===========================
 
 The APB registers in the ``apb_clk`` domain hold the controls (issue enable,
-learn enable) and the 6-bit occupancy watermark, and read back the 32-bit
+learn enable, LLC only) and the 6-bit occupancy watermark, and read back the 32-bit
 counts of prefetches issued, prefetches used, dropped candidates and dropped
 searches, which are kept in the ``clk`` domain. The register map, responses
 and bounds are given in "l2_prefetch interface".
@@ -466,7 +468,9 @@ core synchronizes the request, loads its copy on the rising request and
 raises its acknowledge, and both return to zero in turn. A write of a control
 starts an offer of all control values, or is offered when the handshake in
 flight ends. After its own reset the core holds a reload request until the
-APB side answers with an offer of its current registers. Until that first
+APB side answers with an offer of its current registers. A request that is
+still high when the reset ends is loaded first, so an offer that the reset
+cut may reach the core ahead of the current registers. Until that first
 load the core accepts demands and fills but neither learns nor issues. The
 end of an APB reset makes the APB side offer its default values.
 
diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 5dc512f..eb0a481 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -23,7 +23,7 @@ module apb_registers
   output logic [1:0]                 read_select
 );
 
-  logic [1:0]                 control;
+  logic [2:0]                 control;
   logic [OCCUPANCY_BITS-1:0]  watermark;
   logic                       offer_pending;
   logic                       offer_start;
@@ -64,7 +64,7 @@ module apb_registers
     local_data = '0;
     if (!apb_pwrite) begin
       if (is_control) begin
-        local_data[1:0] = control;
+        local_data[2:0] = control;
       end
       if (is_watermark) begin
         local_data[OCCUPANCY_BITS-1:0] = watermark;
@@ -82,7 +82,7 @@ module apb_registers
       watermark <= WATERMARK_RESET;
     end else if (access_done && apb_pwrite) begin
       if (is_control) begin
-        control <= apb_pwdata[1:0];
+        control <= apb_pwdata[2:0];
       end
       if (is_watermark) begin
         watermark <= apb_pwdata[OCCUPANCY_BITS-1:0];
@@ -110,7 +110,7 @@ module apb_registers
 
   always_ff @(posedge apb_clk) begin
     if (offer_start) begin
-      offer <= {watermark, control};
+      offer <= {control[2], watermark, control[1:0]};
     end
   end
 
diff --git a/rtl/control_crossing.sv b/rtl/control_crossing.sv
index 7da47f0..87b7a28 100644
--- a/rtl/control_crossing.sv
+++ b/rtl/control_crossing.sv
@@ -9,6 +9,7 @@ module control_crossing
   output logic                       issue_enable,
   output logic                       learn_enable,
   output logic [OCCUPANCY_BITS-1:0]  watermark,
+  output logic                       llc_only,
   output logic                       acknowledge_sync,
   output logic                       reload_sync
 );
@@ -53,7 +54,8 @@ module control_crossing
 
   assign issue_enable = copy[0] & ~reload_request;
   assign learn_enable = copy[1] & ~reload_request;
-  assign watermark = copy[CONTROL_BITS-1:2];
+  assign watermark = copy[CONTROL_BITS-2:2];
+  assign llc_only = copy[CONTROL_BITS-1];
 
   // back to the apb side
   synchronizer u_acknowledge_sync (
diff --git a/rtl/l2_prefetch.sv b/rtl/l2_prefetch.sv
index d216f09..1014532 100644
--- a/rtl/l2_prefetch.sv
+++ b/rtl/l2_prefetch.sv
@@ -68,6 +68,7 @@ module l2_prefetch
   logic                       issue_enable;
   logic                       learn_enable;
   logic [OCCUPANCY_BITS-1:0]  watermark;
+  logic                       llc_only;
 
   logic                       issue_entry_valid;
   logic [ENTRY_BITS-1:0]      issue_entry;
@@ -249,6 +250,7 @@ module l2_prefetch
     .head_llc       (head_llc),
     .occupancy      (occupancy),
     .watermark      (watermark),
+    .llc_only       (llc_only),
     .pf_ready       (pf_ready),
     .head_read      (head_read),
     .pf_valid       (pf_valid),
@@ -303,6 +305,7 @@ module l2_prefetch
     .issue_enable         (issue_enable),
     .learn_enable         (learn_enable),
     .watermark            (watermark),
+    .llc_only             (llc_only),
     .acknowledge_sync     (offer_acknowledge_sync),
     .reload_sync          (reload_sync)
   );
diff --git a/rtl/l2_prefetch_pkg.sv b/rtl/l2_prefetch_pkg.sv
index 0f51bcf..3629f23 100644
--- a/rtl/l2_prefetch_pkg.sv
+++ b/rtl/l2_prefetch_pkg.sv
@@ -38,8 +38,8 @@ package l2_prefetch_pkg;
   endfunction
 
   // control registers
-  localparam int CONTROL_BITS = OCCUPANCY_BITS + 2;
-  localparam logic [1:0] CONTROL_RESET = 2'b11;
+  localparam int CONTROL_BITS = OCCUPANCY_BITS + 3;
+  localparam logic [2:0] CONTROL_RESET = 3'b011;
   localparam logic [OCCUPANCY_BITS-1:0] WATERMARK_RESET = 6'd24;
 
 endpackage
diff --git a/rtl/prefetch_output.sv b/rtl/prefetch_output.sv
index 29f9ec8..d73a914 100644
--- a/rtl/prefetch_output.sv
+++ b/rtl/prefetch_output.sv
@@ -8,6 +8,7 @@ module prefetch_output
   input  logic                       head_llc,
   input  logic [OCCUPANCY_BITS-1:0]  occupancy,
   input  logic [OCCUPANCY_BITS-1:0]  watermark,
+  input  logic                       llc_only,
   input  logic                       pf_ready,
   output logic                       head_read,
   output logic                       pf_valid,
@@ -38,7 +39,7 @@ module prefetch_output
     if (!rst_n) begin
       pf_target <= 1'b0;
     end else if (head_read) begin
-      pf_target <= head_llc | (occupancy > watermark);
+      pf_target <= head_llc | llc_only | (occupancy > watermark);
     end
   end
 
