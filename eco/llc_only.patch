--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -240,10 +240,12 @@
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
@@ -265,7 +267,7 @@
      - CONTROL
      - RW
      - 0x3
-     - [0] issue enable, [1] learn enable, [31:2] read as 0
+     - [0] issue enable, [1] learn enable, [2] LLC only, [31:3] read as 0
    * - 0x004
      - WATERMARK
      - RW
@@ -360,8 +362,11 @@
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
@@ -401,15 +406,19 @@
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
 
@@ -470,6 +479,22 @@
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
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -272,8 +272,10 @@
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
@@ -458,7 +460,7 @@
 ===========================
 
 The APB registers in the ``apb_clk`` domain hold the controls (issue enable,
-learn enable) and the 6-bit occupancy watermark, and read back the 32-bit
+learn enable, LLC only) and the 6-bit occupancy watermark, and read back the 32-bit
 counts of prefetches issued, prefetches used, dropped candidates and dropped
 searches, which are kept in the ``clk`` domain. The register map, responses
 and bounds are given in "l2_prefetch interface".
@@ -469,7 +471,9 @@
 raises its acknowledge, and both return to zero in turn. A write of a control
 starts an offer of all control values, or is offered when the handshake in
 flight ends. After its own reset the core holds a reload request until the
-APB side answers with an offer of its current registers. Until that first
+APB side answers with an offer of its current registers. A request that is
+still high when the reset ends is loaded first, so an offer that the reset
+cut may reach the core ahead of the current registers. Until that first
 load the core accepts demands and fills but neither learns nor issues. The
 end of an APB reset makes the APB side offer its default values.
 
--- a/model/l2_prefetch_model.sv
+++ b/model/l2_prefetch_model.sv
@@ -22,6 +22,7 @@
   input  logic        control_issue_enable,
   input  logic        control_learn_enable,
   input  logic [5:0]  control_watermark,
+  input  logic        control_llc_only,
 
   output logic        dmd_ready,
   output logic        fill_ready,
@@ -40,6 +41,7 @@
   output logic [9:0]  pf_pc_hash,
   output logic        pf_first_of_demand,
   output logic        pf_state_llc,
+  output logic        pf_rule_target,
   output logic        pf_uncontended,
   output logic [31:0] pf_latency,
   output logic        pf_loaded,
@@ -158,6 +160,7 @@
   logic        issue_enable;
   logic        learn_enable;
   logic [5:0]  watermark;
+  logic        llc_only;
   logic [5:0]  occupancy_q;
 
   demand_t  demand_stage0;
@@ -380,6 +383,7 @@
     loaded = 1'b0;
     issue_enable = 1'b0;
     learn_enable = 1'b0;
+    llc_only = 1'b0;
     demand_stage0 = '0;
     demand_stage1 = '0;
     fill_stage0 = '0;
@@ -398,6 +402,7 @@
     queue_entries = 0;
     output_valid = 1'b0;
     pf_target = 1'b0;
+    pf_rule_target = 1'b0;
     pf_uncontended = 1'b0;
     pf_latency = 0;
     pf_loaded = 1'b0;
@@ -563,8 +568,10 @@
           queue_head = (queue_head + 1) % QUEUE_ENTRIES;
           queue_entries--;
           output_valid = 1'b1;
-          if (output_request.state == STATE_LLC) pf_target = 1'b1;
-          else pf_target = (occupancy_q > watermark);
+          // target by state and occupancy, then the LLC-only override
+          if (output_request.state == STATE_LLC) pf_rule_target = 1'b1;
+          else pf_rule_target = (occupancy_q > watermark);
+          pf_target = pf_rule_target || llc_only;
           pf_loaded = 1'b1;
           pf_uncontended = output_request.uncontended && (cycle == output_request.admit_cycle + 1);
           pf_latency = cycle - output_request.origin;
@@ -666,6 +673,7 @@
         issue_enable = control_issue_enable;
         learn_enable = control_learn_enable;
         watermark = control_watermark;
+        llc_only = control_llc_only;
       end
     end
 
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -23,7 +23,7 @@
   output logic [1:0]                 read_select
 );
 
-  logic [1:0]                 control;
+  logic [2:0]                 control;
   logic [OCCUPANCY_BITS-1:0]  watermark;
   logic                       offer_pending;
   logic                       offer_start;
@@ -64,7 +64,7 @@
     local_data = '0;
     if (!apb_pwrite) begin
       if (is_control) begin
-        local_data[1:0] = control;
+        local_data[2:0] = control;
       end
       if (is_watermark) begin
         local_data[OCCUPANCY_BITS-1:0] = watermark;
@@ -82,7 +82,7 @@
       watermark <= WATERMARK_RESET;
     end else if (access_done && apb_pwrite) begin
       if (is_control) begin
-        control <= apb_pwdata[1:0];
+        control <= apb_pwdata[2:0];
       end
       if (is_watermark) begin
         watermark <= apb_pwdata[OCCUPANCY_BITS-1:0];
@@ -110,7 +110,7 @@
 
   always_ff @(posedge apb_clk) begin
     if (offer_start) begin
-      offer <= {watermark, control};
+      offer <= {control[2], watermark, control[1:0]};
     end
   end
 
--- a/rtl/control_crossing.sv
+++ b/rtl/control_crossing.sv
@@ -9,6 +9,7 @@
   output logic                       issue_enable,
   output logic                       learn_enable,
   output logic [OCCUPANCY_BITS-1:0]  watermark,
+  output logic                       llc_only,
   output logic                       acknowledge_sync,
   output logic                       reload_sync
 );
@@ -53,7 +54,8 @@
 
   assign issue_enable = copy[0] & ~reload_request;
   assign learn_enable = copy[1] & ~reload_request;
-  assign watermark = copy[CONTROL_BITS-1:2];
+  assign watermark = copy[CONTROL_BITS-2:2];
+  assign llc_only = copy[CONTROL_BITS-1];
 
   // back to the apb side
   synchronizer u_acknowledge_sync (
--- a/rtl/l2_prefetch.sv
+++ b/rtl/l2_prefetch.sv
@@ -68,6 +68,7 @@
   logic                       issue_enable;
   logic                       learn_enable;
   logic [OCCUPANCY_BITS-1:0]  watermark;
+  logic                       llc_only;
 
   logic                       issue_entry_valid;
   logic [ENTRY_BITS-1:0]      issue_entry;
@@ -249,6 +250,7 @@
     .head_llc       (head_llc),
     .occupancy      (occupancy),
     .watermark      (watermark),
+    .llc_only       (llc_only),
     .pf_ready       (pf_ready),
     .head_read      (head_read),
     .pf_valid       (pf_valid),
@@ -303,6 +305,7 @@
     .issue_enable         (issue_enable),
     .learn_enable         (learn_enable),
     .watermark            (watermark),
+    .llc_only             (llc_only),
     .acknowledge_sync     (offer_acknowledge_sync),
     .reload_sync          (reload_sync)
   );
--- a/rtl/l2_prefetch_pkg.sv
+++ b/rtl/l2_prefetch_pkg.sv
@@ -38,8 +38,8 @@
   endfunction
 
   // control registers
-  localparam int CONTROL_BITS = OCCUPANCY_BITS + 2;
-  localparam logic [1:0] CONTROL_RESET = 2'b11;
+  localparam int CONTROL_BITS = OCCUPANCY_BITS + 3;
+  localparam logic [2:0] CONTROL_RESET = 3'b011;
   localparam logic [OCCUPANCY_BITS-1:0] WATERMARK_RESET = 6'd24;
 
 endpackage
--- a/rtl/prefetch_output.sv
+++ b/rtl/prefetch_output.sv
@@ -8,6 +8,7 @@
   input  logic                       head_llc,
   input  logic [OCCUPANCY_BITS-1:0]  occupancy,
   input  logic [OCCUPANCY_BITS-1:0]  watermark,
+  input  logic                       llc_only,
   input  logic                       pf_ready,
   output logic                       head_read,
   output logic                       pf_valid,
@@ -38,7 +39,7 @@
     if (!rst_n) begin
       pf_target <= 1'b0;
     end else if (head_read) begin
-      pf_target <= head_llc | (occupancy > watermark);
+      pf_target <= head_llc | llc_only | (occupancy > watermark);
     end
   end
 
--- a/tb/l2_prefetch_tb.sv
+++ b/tb/l2_prefetch_tb.sv
@@ -119,6 +119,7 @@
   logic        control_issue_enable;
   logic        control_learn_enable;
   logic [5:0]  control_watermark;
+  logic        control_llc_only;
 
   logic        model_dmd_ready;
   logic        model_fill_ready;
@@ -133,6 +134,7 @@
   logic [9:0]  model_pf_pc_hash;
   logic        model_pf_first;
   logic        model_pf_state_llc;
+  logic        model_pf_rule_target;
   logic        model_pf_uncontended;
   logic [31:0] model_pf_latency;
   logic        model_pf_loaded;
@@ -173,6 +175,7 @@
     .control_issue_enable    (control_issue_enable),
     .control_learn_enable    (control_learn_enable),
     .control_watermark       (control_watermark),
+    .control_llc_only        (control_llc_only),
     .dmd_ready               (model_dmd_ready),
     .fill_ready              (model_fill_ready),
     .pf_valid                (model_pf_valid),
@@ -186,6 +189,7 @@
     .pf_pc_hash              (model_pf_pc_hash),
     .pf_first_of_demand      (model_pf_first),
     .pf_state_llc            (model_pf_state_llc),
+    .pf_rule_target          (model_pf_rule_target),
     .pf_uncontended          (model_pf_uncontended),
     .pf_latency              (model_pf_latency),
     .pf_loaded               (model_pf_loaded),
@@ -245,6 +249,7 @@
       .control_issue_enable    (control_issue_enable),
       .control_learn_enable    (control_learn_enable),
       .control_watermark       (control_watermark),
+      .control_llc_only        (control_llc_only),
       .dmd_ready               (candidate_dmd_ready[k]),
       .fill_ready              (candidate_fill_ready[k]),
       .pf_valid                (candidate_pf_valid[k]),
@@ -258,6 +263,7 @@
       .pf_pc_hash              (),
       .pf_first_of_demand      (),
       .pf_state_llc            (),
+      .pf_rule_target          (),
       .pf_uncontended          (),
       .pf_latency              (),
       .pf_loaded               (),
@@ -313,7 +319,7 @@
   int  occupancy_high;
 
   bit          load_request = 1'b0;
-  logic [1:0]  load_control = 2'b11;
+  logic [2:0]  load_control = 3'b011;
   logic [5:0]  load_watermark = 6'd24;
 
   // streams of one PC each
@@ -348,6 +354,7 @@
   int          target_llc_state = 0;
   int          target_l2_to_l2 = 0;
   int          target_l2_to_llc = 0;
+  int          target_llc_only = 0;
   int          handshakes_by_pc [logic [9:0]];
   int          line_seen_at [logic [45:0]];
   int          repeated_lines = 0;
@@ -357,7 +364,7 @@
   int          latency_samples = 0;
 
   // APB shadow of the registers
-  logic [1:0]  shadow_control;
+  logic [2:0]  shadow_control;
   logic [5:0]  shadow_watermark;
 
   // stimulus random source, independent of the simulator
@@ -457,6 +464,58 @@
     if (alive == 0) fail({"no load edge within the control bound fits, last rejected ", window_rejection});
   endtask
 
+  // CONTROL bit 2 written twice, the second time during the offer of the first. the bit changes
+  // only the target chosen at a load, so one model serves for every load edge. a load that the state
+  // and occupancy rule sends to the L2 must show the values before, between and after the writes in
+  // that order, each from the second clk edge after its write's access phase begins, and the last
+  // one from the bound on
+  bit    switch_on = 1'b0;
+  bit    switch_final;
+  logic  switch_values [3];
+  real   switch_access_ns [3];
+  int    switch_phase;
+  int    switch_start_cycle;
+  int    switch_first [3];
+  int    switch_last [3];
+  int    switch_window_loads;
+  int    switch_final_loads;
+  bit    switch_held = 1'b0;
+  logic  switch_target;
+
+  task automatic check_switch_load();
+    real edge_ns;
+    int  allowed;
+    int  phase;
+
+    switch_target = pf_target;
+    if (model_pf_rule_target) begin
+      if (pf_target !== 1'b1)
+        fail($sformatf("pf_target for %h expected 1 by its state and occupancy, got %b", pf_line_addr, pf_target));
+      return;
+    end
+
+    if (switch_final) begin
+      if (pf_target !== switch_values[2])
+        fail($sformatf("pf_target for %h after the bound of the second write expected %b got %b",
+                       pf_line_addr, switch_values[2], pf_target));
+      switch_final_loads++;
+      return;
+    end
+
+    edge_ns = $realtime - period_ns * 0.5;
+    allowed = 0;
+    for (int k = 1; k < 3; k++) if (edge_ns - period_ns > switch_access_ns[k]) allowed = k;
+    if (allowed == 2) switch_window_loads++;
+    phase = switch_phase;
+    while (phase <= allowed && switch_values[phase] !== pf_target) phase++;
+    if (phase > allowed)
+      fail($sformatf("pf_target for %h is %b, out of the order %b %b %b of the written LLC-only values",
+                     pf_line_addr, pf_target, switch_values[0], switch_values[1], switch_values[2]));
+    switch_phase = phase;
+    if (switch_first[phase] < 0) switch_first[phase] = cycle_count - switch_start_cycle;
+    switch_last[phase] = cycle_count - switch_start_cycle;
+  endtask
+
   task automatic compare_outputs();
     if (!comparing || !core_outputs_defined || failed) return;
     if (candidates_on) begin
@@ -472,8 +531,16 @@
                      model_pf_valid, pf_valid, model_pf_line_addr, model_pf_target));
     if (model_pf_valid && pf_line_addr !== model_pf_line_addr)
       fail($sformatf("pf_line_addr expected %h got %h", model_pf_line_addr, pf_line_addr));
-    if (model_pf_valid && pf_target !== model_pf_target)
+    if (model_pf_loaded) begin
+      switch_held = switch_on;
+      if (switch_on) check_switch_load();
+    end
+    if (model_pf_valid && switch_held) begin
+      if (pf_target !== switch_target)
+        fail($sformatf("pf_target for %h changed from %b while the request waited", pf_line_addr, switch_target));
+    end else if (model_pf_valid && pf_target !== model_pf_target) begin
       fail($sformatf("pf_target for %h expected %b got %b", model_pf_line_addr, model_pf_target, pf_target));
+    end
     if (model_pf_loaded && model_pf_first && model_pf_uncontended) begin
       latency_samples++;
       if (int'(model_pf_latency) > latency_max) latency_max = int'(model_pf_latency);
@@ -633,6 +700,7 @@
     if (model_pf_state_llc) target_llc_state++;
     else if (pf_target) target_l2_to_llc++;
     else target_l2_to_l2++;
+    if (pf_target && !model_pf_rule_target) target_llc_only++;
     if (handshakes_by_pc.exists(model_pf_pc_hash)) handshakes_by_pc[model_pf_pc_hash]++;
     else handshakes_by_pc[model_pf_pc_hash] = 1;
   endtask
@@ -723,6 +791,7 @@
     control_issue_enable = load_control[0];
     control_learn_enable = load_control[1];
     control_watermark = load_watermark;
+    control_llc_only = load_control[2];
     for (int k = 0; k < CANDIDATES; k++) candidate_load[k] = load_request;
     load_request = 1'b0;
     if (window_armed && $realtime + period_ns * 0.5 > window_access_ns) begin
@@ -863,7 +932,7 @@
     for (int k = 0; k < stream_total; k++) stream_enabled[k] = k >= first && k <= last;
   endtask
 
-  task automatic model_load(logic [1:0] control, logic [5:0] watermark);
+  task automatic model_load(logic [2:0] control, logic [5:0] watermark);
     load_control = control;
     load_watermark = watermark;
     load_request = 1'b1;
@@ -927,7 +996,7 @@
       fail($sformatf("APB write %h: pslverr expected %b got %b", address, expect_error, error));
     if (access_cycles != 1)
       fail($sformatf("APB write %h took %0d access cycles, expected no wait state", address, access_cycles));
-    if (!expect_error && address[11:2] == CONTROL_ADDRESS[11:2]) shadow_control = data[1:0];
+    if (!expect_error && address[11:2] == CONTROL_ADDRESS[11:2]) shadow_control = data[2:0];
     if (!expect_error && address[11:2] == WATERMARK_ADDRESS[11:2]) shadow_watermark = data[5:0];
   endtask
 
@@ -959,9 +1028,9 @@
     repeat (16) @(posedge clk);
   endtask
 
-  task automatic program_controls(logic [1:0] control, logic [5:0] watermark);
+  task automatic program_controls(logic [2:0] control, logic [5:0] watermark);
     wait_idle();
-    apb_write(CONTROL_ADDRESS, {30'd0, control});
+    apb_write(CONTROL_ADDRESS, {29'd0, control});
     offer_done();
     apb_write(WATERMARK_ADDRESS, {26'd0, watermark});
     settle_write();
@@ -1005,7 +1074,7 @@
     apb_read(SEARCHES_DROPPED_ADDRESS, model_searches_dropped, 1'b0, COUNTER_READ_CYCLES, 1'b1, 1'b1);
     apb_read(PF_ISSUED_ADDRESS, model_pf_issued, 1'b0, COUNTER_READ_CYCLES, 1'b1, 1'b1);
     apb_read(STATUS_ADDRESS, 32'd0, 1'b0, 1, 1'b1);
-    apb_read(CONTROL_ADDRESS, {30'd0, shadow_control});
+    apb_read(CONTROL_ADDRESS, {29'd0, shadow_control});
     apb_read(WATERMARK_ADDRESS, {26'd0, shadow_watermark});
     step();
   endtask
@@ -1125,7 +1194,7 @@
     apb_pwrite = 1'b0;
     apb_paddr = 12'd0;
     apb_pwdata = 32'd0;
-    shadow_control = 2'b11;
+    shadow_control = 3'b011;
     shadow_watermark = 6'd24;
     repeat (4) @(posedge apb_clk);
     @(negedge apb_clk);
@@ -2009,12 +2078,12 @@
     // watermark at its edges
     occupancy_mode = 0;
     pf_ready_percent = 100;
-    program_controls(2'b11, 6'd0);
+    program_controls(3'b011, 6'd0);
     occupancy_value = 0;
     run_traffic(80);
     occupancy_value = 1;
     run_traffic(80);
-    program_controls(2'b11, 6'd63);
+    program_controls(3'b011, 6'd63);
     occupancy_value = 63;
     run_traffic(80);
     check_counters();
@@ -2097,7 +2166,7 @@
     add_stream(10'h0A3, 46'h3220_0000_0000, KIND_MIXED, 0, 2);
     add_stream(10'h146, 46'h3330_0000_003F, KIND_MIXED, 0, -1);
     power_on();
-    program_controls(2'b11, 6'd8);
+    program_controls(3'b011, 6'd8);
 
     hop_percent = 10;
     fill_delay_min = 6;
@@ -2211,6 +2280,140 @@
     run_traffic(400);
     check_counters();
     require(handshakes_by_pc.exists(stream_pc[0]), "training after a hit in the first cycle after a reset");
+
+    // LLC only across core resets. it is set before a reset in mid-traffic, then cleared and set
+    // again by writes made during resets, so that only the reload can bring each value
+    enable_only(0, 2);
+    hop_percent = 10;
+    fill_delay_min = 6;
+    fill_delay_max = 20;
+    pf_ready_percent = 70;
+    occupancy_value = 16;
+    program_controls(3'b111, 6'd40);
+    target_llc_only = 0;
+    run_traffic(300);
+    require(target_llc_only > 0, "L2 requests sent to the LLC by CONTROL bit 2");
+    traffic_on = 1'b1;
+    step(40);
+    core_reset(6);
+    target_llc_only = 0;
+    target_l2_to_l2 = 0;
+    run_traffic(400);
+    require(target_llc_only > 0, "CONTROL bit 2 reloaded after a core reset");
+    if (target_l2_to_l2 != 0) fail("L2 request sent to the L2 after a core reset with CONTROL bit 2 set");
+
+    for (int value = 0; value < 2; value++) begin
+      traffic_on = 1'b1;
+      step(40);
+      assert_core_reset();
+      repeat (2) @(posedge apb_clk);
+      apb_write(CONTROL_ADDRESS, value == 0 ? 32'd3 : 32'd7);
+      apb_read(CONTROL_ADDRESS, value == 0 ? 32'd3 : 32'd7);
+      step(50);
+      release_core_reset();
+      target_llc_only = 0;
+      target_l2_to_l2 = 0;
+      run_traffic(400);
+      if (value == 0) begin
+        require(target_l2_to_l2 > 0, "L2 requests to the L2 after CONTROL bit 2 was cleared during a core reset");
+        if (target_llc_only != 0) fail("L2 request sent to the LLC after CONTROL bit 2 was cleared during a core reset");
+      end else begin
+        require(target_llc_only > 0, "L2 requests to the LLC after CONTROL bit 2 was set during a core reset");
+        if (target_l2_to_l2 != 0) fail("L2 request sent to the L2 after CONTROL bit 2 was set during a core reset");
+      end
+    end
+
+    // writes cut by a core reset and undone during it, both ways
+    cut_control_write(32'd3, 32'd7);
+    target_llc_only = 0;
+    target_l2_to_l2 = 0;
+    run_traffic(400);
+    require(target_llc_only > 0, "L2 requests to the LLC after a cut write that cleared CONTROL bit 2");
+    if (target_l2_to_l2 != 0) fail("L2 request sent to the L2 after the reload bound of a cut write");
+    program_controls(3'b011, 6'd40);
+    cut_control_write(32'd7, 32'd3);
+    target_llc_only = 0;
+    target_l2_to_l2 = 0;
+    run_traffic(400);
+    require(target_l2_to_l2 > 0, "L2 requests to the L2 after a cut write that set CONTROL bit 2");
+    if (target_llc_only != 0) fail("L2 request sent to the LLC after the reload bound of a cut write");
+    check_counters();
+  endtask
+
+  // a CONTROL write whose offer a core reset cuts before the core can take it, then CONTROL written
+  // back during the reset. the cut offer may load first and the core may issue under it, so only
+  // plain hits run up to the reload bound, from which the copy must equal CONTROL
+  task automatic cut_control_write(logic [31:0] cut_data, logic [31:0] reset_data);
+    traffic_on = 1'b1;
+    step(40);
+    fork
+      apb_write(CONTROL_ADDRESS, cut_data);
+      begin
+        // the write takes its setup and one access cycle, so it completes at the next rising edge
+        repeat (2) @(negedge apb_clk);
+        @(posedge apb_clk);
+        #(period_ns * 0.25ns);
+        rst_n = 1'b0;
+      end
+    join
+    assert_core_reset();
+    apb_write(CONTROL_ADDRESS, reset_data);
+    apb_read(CONTROL_ADDRESS, reset_data);
+    step(50);
+    release_core_reset();
+  endtask
+
+  // an APB reset with a request held on the port by pf_ready low, so that nothing loads between the
+  // reset and the bound, and the first load after the bound shows the copy the core holds by then.
+  // the first cycle after the reset has either a CONTROL read or a write of CONTROL bit 2, which
+  // meets the offer of the defaults and so has the wider bound
+  task automatic apb_reset_held(bit write_llc_only);
+    logic [31:0] ignored;
+    bit          error;
+    int          access_cycles;
+    int          waited;
+
+    traffic_on = 1'b1;
+    pf_ready_force = 0;
+    waited = 0;
+    while (pf_valid !== 1'b1 || model_pf_valid !== 1'b1) begin
+      step();
+      waited++;
+      if (waited > 100) fail("no request on the port to hold across the APB reset");
+    end
+
+    @(negedge apb_clk);
+    apb_rst_n = 1'b0;
+    repeat (3) @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    shadow_control = 3'b011;
+    shadow_watermark = 6'd24;
+    while (!apb_shadow2) @(negedge apb_clk);
+
+    if (write_llc_only) begin
+      apb_transfer(1'b1, CONTROL_ADDRESS, 32'd7, ignored, error, access_cycles, 1'b1);
+      if (error || access_cycles != 1) fail("write of CONTROL bit 2 in the first cycle after the APB reset");
+      shadow_control = 3'b111;
+      model_load(shadow_control, shadow_watermark);
+      repeat (10) @(posedge apb_clk);
+      repeat (16) @(posedge clk);
+    end else begin
+      fork
+        apb_read(CONTROL_ADDRESS, 32'd3, 1'b0, 1, 1'b1);
+        begin
+          model_load(shadow_control, shadow_watermark);
+          repeat (6) @(posedge apb_clk);
+          repeat (8) @(posedge clk);
+        end
+      join
+    end
+    #(period_ns * 0.25ns);
+    if (pf_valid !== 1'b1) fail("request on the port lost during the APB reset");
+
+    // the held request leaves at the first edge after the bound, and the next one loads there
+    pf_ready_force = 1;
+    step();
+    pf_ready_force = -1;
   endtask
 
   task automatic run_reset_apb();
@@ -2222,7 +2425,7 @@
     add_stream(10'h0B1, 46'h4110_0000_0000, KIND_MIXED, 0, 1);
     add_stream(10'h1C2, 46'h4220_0000_0000, KIND_MIXED, 0, 1, 2, 0, 0, 2);
     power_on();
-    program_controls(2'b11, 6'd40);
+    program_controls(3'b011, 6'd40);
 
     hop_percent = 10;
     fill_delay_min = 6;
@@ -2249,7 +2452,7 @@
     apb_penable = 1'b0;
     @(negedge apb_clk);
     apb_rst_n = 1'b1;
-    shadow_control = 2'b11;
+    shadow_control = 3'b011;
     shadow_watermark = 6'd24;
     while (!apb_shadow2) @(negedge apb_clk);
     apb_read(CONTROL_ADDRESS, 32'd3, 1'b0, 1, 1'b1);
@@ -2277,6 +2480,87 @@
     run_traffic(300);
     require(target_l2_to_llc > 0, "watermark written in the first cycle after the APB reset");
     check_counters();
+
+    // LLC only set before an APB reset, at an occupancy below both watermarks
+    program_controls(3'b111, 6'd40);
+    occupancy_value = 10;
+    target_llc_only = 0;
+    run_traffic(300);
+    require(target_llc_only > 0, "L2 requests sent to the LLC by CONTROL bit 2");
+    apb_reset_held(1'b0);
+    target_l2_to_l2 = 0;
+    target_llc_only = 0;
+    run_traffic(300);
+    require(target_l2_to_l2 > 0, "L2 requests to the L2 after the APB reset cleared CONTROL bit 2");
+    if (target_llc_only != 0) fail("L2 request sent to the LLC after the APB reset cleared CONTROL bit 2");
+    check_counters();
+
+    // LLC only written in the first cycle after an APB reset
+    apb_reset_held(1'b1);
+    target_l2_to_l2 = 0;
+    target_llc_only = 0;
+    run_traffic(300);
+    require(target_llc_only > 0, "L2 requests to the LLC after CONTROL bit 2 was written after the APB reset");
+    if (target_l2_to_l2 != 0) fail("L2 request sent to the L2 with CONTROL bit 2 set");
+    check_counters();
+  endtask
+
+  // two writes back to back, so that the second, which sets CONTROL bit 2 to the value of
+  // second_data, is made while the offer of the first is in flight. the first write leaves the
+  // enables and the watermark as they are, so only the bit differs between the offers
+  task automatic llc_only_in_flight(logic [11:0] first_address, logic [31:0] first_data, logic [31:0] second_data);
+    logic [31:0] ignored;
+    bit          error;
+    int          access_cycles;
+    int          second_access_cycle;
+
+    if (first_address == CONTROL_ADDRESS && first_data[1:0] != shadow_control[1:0]
+        || first_address == WATERMARK_ADDRESS && first_data[5:0] != shadow_watermark
+        || second_data[1:0] != shadow_control[1:0])
+      fail("in-flight LLC-only writes that change more than the bit");
+    switch_values[0] = shadow_control[2];
+    switch_values[1] = first_address == CONTROL_ADDRESS ? first_data[2] : shadow_control[2];
+    switch_values[2] = second_data[2];
+    switch_access_ns = '{0.0, 1.0e12, 1.0e12};
+    switch_phase = 0;
+    switch_first = '{-1, -1, -1};
+    switch_last = '{-1, -1, -1};
+    switch_window_loads = 0;
+    switch_final_loads = 0;
+    switch_final = 1'b0;
+
+    traffic_on = 1'b1;
+    step(100);
+    switch_start_cycle = cycle_count;
+    switch_on = 1'b1;
+
+    // first write, then the second in the next cycle
+    @(negedge apb_clk);
+    switch_access_ns[1] = $realtime + APB_PERIOD_NS * 0.5;
+    apb_transfer(1'b1, first_address, first_data, ignored, error, access_cycles, 1'b1, 1'b1);
+    if (error || access_cycles != 1) fail("first of two back-to-back writes");
+    switch_access_ns[2] = $realtime + APB_PERIOD_NS * 0.5;
+    second_access_cycle = cycle_count - switch_start_cycle;
+    apb_transfer(1'b1, CONTROL_ADDRESS, second_data, ignored, error, access_cycles, 1'b1);
+    if (error || access_cycles != 1) fail("write of CONTROL bit 2 during an offer");
+    if (first_address == WATERMARK_ADDRESS) shadow_watermark = first_data[5:0];
+    shadow_control = second_data[2:0];
+
+    // the wider bound, then the model takes the values
+    repeat (10) @(posedge apb_clk);
+    repeat (16) @(posedge clk);
+    #(period_ns * 0.25ns);
+    switch_final = 1'b1;
+    $display("apb: LLC only %b, %b, %b: seen at edges %0d to %0d, %0d to %0d, %0d to %0d; second write at %0d, bound at %0d",
+             switch_values[0], switch_values[1], switch_values[2], switch_first[0], switch_last[0],
+             switch_first[1], switch_last[1], switch_first[2], switch_last[2], second_access_cycle,
+             cycle_count - switch_start_cycle);
+    model_load(shadow_control, shadow_watermark);
+    step(100);
+    switch_on = 1'b0;
+    traffic_on = 1'b0;
+    require(switch_window_loads > 20 && switch_final_loads > 0,
+            "L2 requests loaded between a write during an offer and its bound, and after it");
   endtask
 
   task automatic run_apb();
@@ -2306,9 +2590,11 @@
     apb_write(WATERMARK_ADDRESS, 32'hFFFF_FFFF);
     apb_read(WATERMARK_ADDRESS, 32'd63);
     apb_write(CONTROL_ADDRESS, 32'hFFFF_FFFC);
+    apb_read(CONTROL_ADDRESS, 32'd4);
+    apb_write(CONTROL_ADDRESS, 32'hFFFF_FFF8);
     apb_read(CONTROL_ADDRESS, 32'd0);
     apb_write(CONTROL_ADDRESS, 32'hFFFF_FFFD);
-    apb_read(CONTROL_ADDRESS, 32'd1);
+    apb_read(CONTROL_ADDRESS, 32'd5);
     offer_done();
     apb_read(STATUS_ADDRESS, 32'd0);
 
@@ -2323,7 +2609,7 @@
     apb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
     apb_write(PF_ISSUED_ADDRESS, 32'h1234_5678);
     apb_write(SEARCHES_DROPPED_ADDRESS, 32'h1234_5678);
-    apb_read(CONTROL_ADDRESS, 32'd1);
+    apb_read(CONTROL_ADDRESS, 32'd5);
     apb_read(WATERMARK_ADDRESS, 32'd63);
     apb_write(12'h003, 32'd2);
     apb_read(12'h001, 32'd2);
@@ -2349,13 +2635,31 @@
     require(handshakes_total > 0, "issue enabled by a write");
 
     // learning disabled: hops neither search nor count as dropped
-    program_controls(2'b01, 6'd10);
+    program_controls(3'b001, 6'd10);
     hop_percent = 40;
     run_traffic(300);
-    program_controls(2'b11, 6'd30);
+    program_controls(3'b011, 6'd30);
     run_traffic(300);
     check_counters();
 
+    // LLC only written during an offer, at an occupancy below the watermark
+    program_controls(3'b011, 6'd40);
+    hop_percent = 10;
+    occupancy_mode = 1;
+    occupancy_low = 16;
+    occupancy_high = 30;
+    pf_ready_percent = 80;
+    llc_only_in_flight(CONTROL_ADDRESS, 32'd7, 32'd3);
+    llc_only_in_flight(WATERMARK_ADDRESS, 32'd40, 32'd7);
+    llc_only_in_flight(CONTROL_ADDRESS, 32'd3, 32'd7);
+    llc_only_in_flight(WATERMARK_ADDRESS, 32'd40, 32'd3);
+    require(target_llc_only > 0, "L2 requests sent to the LLC by CONTROL bit 2");
+    check_counters();
+    occupancy_mode = 0;
+    pf_ready_percent = 100;
+    hop_percent = 40;
+    program_controls(3'b011, 6'd30);
+
     // counter reads cut by a core reset
     wait_idle();
     used_before = model_pf_used;
@@ -2488,7 +2792,7 @@
     run_traffic(200);
     for (int k = 0; k < CANDIDATES; k++) candidate_alive[k] = 1'b1;
     candidates_aligned = 1'b0;
-    load_control = address == CONTROL_ADDRESS ? data[1:0] : shadow_control;
+    load_control = address == CONTROL_ADDRESS ? data[2:0] : shadow_control;
     load_watermark = address == WATERMARK_ADDRESS ? data[5:0] : shadow_watermark;
     traffic_on = 1'b1;
     fork
@@ -2527,7 +2831,7 @@
   // controls written while traffic runs. the core's copy may load at any clk edge from the first
   // one of the write's access phase to the bound, 2 apb_clk and 4 clk cycles after the write
   // completes, so the ports and counters must match a candidate model that loads at one of those
-  // edges. issue enable, learn enable and the watermark change in turn
+  // edges. issue enable, learn enable, the watermark and LLC only change in turn
   task automatic run_controls();
     clear_streams();
     add_stream(10'h0E3, 46'h6110_0000_0000, KIND_MIXED, 0, 1);
@@ -2567,7 +2871,18 @@
     control_window(WATERMARK_ADDRESS, 32'd40, 1'b0);
     control_window(WATERMARK_ADDRESS, 32'd24, 1'b0);
 
-    require(windows_narrowed == 7, "traffic that tells the load edges apart in every control window");
+    // LLC only, set and cleared, with misses alone and the occupancy mostly below the watermark
+    hop_percent = 0;
+    hit_percent = 0;
+    occupancy_low = 8;
+    pf_ready_percent = 90;
+    control_window(CONTROL_ADDRESS, 32'd7, 1'b0);
+    control_window(CONTROL_ADDRESS, 32'd3, 1'b0);
+    enable_only(0, 1);
+    control_window(CONTROL_ADDRESS, 32'd7, 1'b0);
+    control_window(CONTROL_ADDRESS, 32'd3, 1'b0);
+
+    require(windows_narrowed == 11, "traffic that tells the load edges apart in every control window");
   endtask
 
   task automatic run_random();
@@ -2612,9 +2927,9 @@
         run_traffic(400);
       end
       if (phase % 2 == 1) check_counters();
-      if (chance(60)) program_controls(chance(85) ? 2'b11 : 2'(random_range(0, 3)), 6'(random_range(0, 63)));
+      if (chance(60)) program_controls(chance(85) ? 3'b011 : 3'(random_range(0, 7)), 6'(random_range(0, 63)));
     end
-    program_controls(2'b11, 6'(random_range(0, 63)));
+    program_controls(3'b011, 6'(random_range(0, 63)));
     run_traffic(500);
     check_counters();
     require(handshakes_total > 0, "prefetches in the random run");
@@ -2683,6 +2998,7 @@
     control_issue_enable = 1'b0;
     control_learn_enable = 1'b0;
     control_watermark = '0;
+    control_llc_only = 1'b0;
     default_traffic();
     candidates_on = test_name == "controls";
 
