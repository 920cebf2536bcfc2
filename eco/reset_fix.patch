--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -124,11 +124,14 @@
        request again and change the held counter while the APB side
        captures it.
      - medium
-     - The held register has no reset, and the core ignores a counter
-       request until it has seen it low after its reset. A request that the
-       core has not yet seen low is answered with an error flag, so the read
-       ends with an error and zero data.
-     - ``test=apb`` (passes)
+     - The held register has no reset. A core reset keeps a raised
+       acknowledge until the request falls, so no request is answered twice
+       and the held count and error flag stay unchanged from the acknowledge
+       until the core has seen the request low. A request that the core has
+       not answered before the reset is answered with an error flag, so the
+       read ends with an error and zero data.
+     - ``test=apb``, ``test=reset_core`` with the RTL assertion
+       ``held_stable`` (passes)
    * - V1
      - The abstract written with ``write_abstract_lef
        -bloat_occupied_layers`` covers M7 with one obstruction over the
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -22,9 +22,9 @@
 than the clocks and resets has a 4 ns delay against its scan clock, and in
 ``func`` the scan ports have 400 ps against the clock of their chain
 (``apb_clk`` for ``scan_in[15]`` and ``scan_out[15]``). Every output leaves a
-register, except that ``pf_valid`` is the output register ANDed with the
-last stage of the core reset synchronizer, so that the request is withdrawn
-in the same cycle as ``dmd_ready``. No path runs from an input port to an
+register, except that ``pf_valid`` and ``apb_pready`` are their registers
+ANDed with the last stage of their domain's reset synchronizer, so that each
+falls in the cycle in which that reset takes effect, as ``dmd_ready`` does. No path runs from an input port to an
 output port.
 
 .. list-table::
@@ -398,7 +398,9 @@
 
 A reset takes effect one edge of its own clock after its pin is first sampled
 low, ends one edge after the pin is first sampled high, and must be held low
-for at least two cycles of its own clock.
+for at least two cycles of its own clock. A transfer at the edge at which its
+domain's reset takes effect still completes. None completes after that edge
+until the reset ends.
 
 While the core is in reset, ``dmd_ready``, ``fill_ready`` and ``pf_valid``
 are low. The core's learned state, queues, filter, time and counters are
@@ -512,8 +514,9 @@
      - The read completes either normally, with the count captured before
        the reset, or with ``apb_pslverr`` = 1 and zero data. Which one
        depends on whether the answer or the reset reaches the APB side
-       first. No other value is returned, because the held register does
-       not change while the APB side captures it.
+       first. No other value is returned, because the held count and error
+       flag do not change from the core's acknowledge until the core has
+       seen the request low, a core reset included.
    * - core reset or APB reset during a control handshake
      - The interrupted offer may or may not load. Within the reset bounds
        above the core's copies equal the APB registers (after a core reset)
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -479,12 +479,14 @@
 
 A counter read is a four-phase request with the counter select held. The core
 copies the counter into a held register, which has no reset, and raises its
-acknowledge, and the APB side completes the transfer from the held register.
-After a core reset the core ignores a counter request until it has seen the
-request low, so the held register never changes while the APB side captures
-it. A request that the core has not yet seen low is answered with an error
-flag beside the held register, which the APB side turns into an error
-response with zero data.
+acknowledge, and the APB side completes the transfer from the held register
+once the acknowledge has passed its synchronizer. The held count and an error
+flag beside it do not change from the acknowledge until the core has seen the
+request low. A core reset therefore keeps an acknowledge that is already high
+until the request falls, and no request is answered twice. A request that is
+still high after a core reset and was not answered before it is answered with
+the error flag set and the held count unchanged, and the APB side turns that
+answer into an error response with zero data.
 
 Resets
 ======
@@ -515,7 +517,8 @@
      - The APB registers keep their values. STATUS bit 0 follows the reset
        with a lag of up to 3 ``apb_clk`` cycles. Counter reads complete with
        an error while the core is in reset, and a read that the reset cuts
-       completes with an error. Control writes complete normally and reach
+       completes with an error, or normally with the count captured before
+       the reset when the answer reaches the APB side first. Control writes complete normally and reach
        the core with the reload.
    * - ``apb_rst_n``
      - ``apb_pready`` is low, so no APB transfer completes. CONTROL and
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -45,6 +45,7 @@
   logic                       request_raise;
   logic                       read_answer;
   logic                       read_abort;
+  logic                       response_ready;
 
   // decode
   assign word = apb_paddr[11:2];
@@ -143,14 +144,18 @@
   // response, registered, with no wait state for writes and local reads
   always_ff @(posedge apb_clk) begin
     if (!rst_n) begin
-      apb_pready <= 1'b0;
+      response_ready <= 1'b0;
       apb_pslverr <= 1'b0;
     end else begin
-      apb_pready <= local_response | read_answer | read_abort;
+      response_ready <= local_response | read_answer | read_abort;
       apb_pslverr <= local_response ? local_error : (read_abort | (read_answer & held_error));
     end
   end
 
+  // the synchronous reset clears the response one edge after it takes effect, and a transfer
+  // must not complete in that cycle, so the ready is gated by the reset as well
+  assign apb_pready = response_ready & rst_n;
+
   // read data is reset too, so the bus never shows unknown bits after reset
   always_ff @(posedge apb_clk) begin
     if (!rst_n) begin
--- a/rtl/counter_crossing.sv
+++ b/rtl/counter_crossing.sv
@@ -21,6 +21,9 @@
   logic        capture;
   logic        held_clk;
   logic [31:0] selected_count;
+  logic        held_locked;
+  logic [31:0] held_count_before;
+  logic        held_error_before;
 
   synchronizer u_request_sync (
     .clk (clk),
@@ -28,15 +31,18 @@
     .q   (request_sync)
   );
 
-  // a request still high after a core reset may be one whose answer the apb side is sampling, so it is
-  // answered with an error and the held register is left alone
+  // a request that is still high after a core reset and was not answered before it is answered
+  // with an error, and the held count is left alone
   assign answer = request_sync & ~acknowledge;
   assign capture = answer & armed;
 
+  // The reset keeps an acknowledge that is already high until the request falls. The apb side
+  // may be sampling the held register under that acknowledge, so the request must not be
+  // answered again.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       armed <= 1'b0;
-      acknowledge <= 1'b0;
+      acknowledge <= acknowledge & request_sync;
     end else begin
       armed <= armed | ~request_sync;
       acknowledge <= request_sync;
@@ -70,6 +76,17 @@
     held_count <= selected_count;
   end
 
+  // held register stable from the acknowledge until the request is seen low, across a core
+  // reset too, so this state has no reset. synthesis removes it with the assertion.
+  always_ff @(posedge clk) begin
+    held_locked <= request_sync & (held_locked | acknowledge);
+    held_count_before <= held_count;
+    held_error_before <= held_error;
+    if (held_locked) begin
+      held_stable: assert (held_count == held_count_before && held_error == held_error_before);
+    end
+  end
+
   synchronizer u_acknowledge_sync (
     .clk (apb_clk),
     .d   (acknowledge),
--- a/tb/l2_prefetch_tb.sv
+++ b/tb/l2_prefetch_tb.sv
@@ -875,7 +875,9 @@
   end
 
   always @(negedge apb_clk) begin
-    if (apb_outputs_defined && !apb_shadow2 && apb_pready !== 1'b0) fail("apb_pready high while the APB domain is in reset");
+    if (apb_outputs_defined && !apb_shadow2 && apb_pready !== 1'b0)
+      fail($sformatf("apb_pready high while the APB domain is in reset (psel %b penable %b pwrite %b paddr %h)",
+                     apb_psel, apb_penable, apb_pwrite, apb_paddr));
   end
 
   // core clock steps, landing a quarter period after the rising edge
@@ -2156,10 +2158,40 @@
     require(handshakes_by_pc.exists(10'h17E), "prefetches trained by hit-on-prefetched searches");
   endtask
 
+  // A PF_USED read with a core reset that starts delay clk cycles after the edge that samples its
+  // setup phase. The core holds the count from the read's acknowledge, so the read completes with
+  // that count or with an error and zero data.
+  task automatic counter_read_cut(input int delay, input int hold_cycles, output bit error);
+    logic [31:0] read_data;
+    int          access_cycles;
+    logic [31:0] used_before;
+
+    wait_idle();
+    used_before = model_pf_used;
+    fork
+      apb_transfer(1'b0, PF_USED_ADDRESS, 32'd0, read_data, error, access_cycles);
+      begin
+        @(negedge apb_clk);
+        @(posedge apb_clk);
+        step(delay);
+        assert_core_reset(hold_cycles);
+        release_core_reset();
+      end
+    join
+    if (access_cycles > CUT_READ_CYCLES || (error ? read_data !== 32'd0 : read_data !== used_before))
+      fail($sformatf("PF_USED read cut by a %0d-cycle core reset %0d cycles into it returned %h with pslverr %b after %0d cycles, expected %h",
+                     hold_cycles, delay, read_data, error, access_cycles, used_before));
+  endtask
+
+  // core resets in mid-traffic, short, long and of power-on length, with APB accesses during them,
+  // control writes that they cut, and counter reads cut at every clk cycle from the setup phase to
+  // the capture of the core's answer
   task automatic run_reset_core();
     logic [31:0] read_data;
     bit          error;
     int          access_cycles;
+    int          cut_errors;
+    int          cut_counts;
 
     clear_streams();
     add_stream(10'h011, 46'h3110_0000_0000, KIND_MIXED, 0, 1);
@@ -2338,6 +2370,27 @@
     require(target_l2_to_l2 > 0, "L2 requests to the L2 after a cut write that set CONTROL bit 2");
     if (target_llc_only != 0) fail("L2 request sent to the LLC after the reload bound of a cut write");
     check_counters();
+
+    // counter reads cut by core resets of 3 and 12 cycles, started at every clk cycle (every third
+    // for the long one) from the setup phase up to the capture of the answer at the third apb_clk
+    // edge. The core acknowledges at the third clk edge, so every later start lands between the
+    // acknowledge and the capture.
+    hop_percent = 40;
+    pf_ready_percent = 100;
+    cut_errors = 0;
+    cut_counts = 0;
+    for (int hold_cycles = 3; hold_cycles <= 12; hold_cycles += 9) begin
+      for (int delay = 0; delay * period_ns < 2.6 * APB_PERIOD_NS; delay += hold_cycles == 3 ? 1 : 3) begin
+        run_traffic(40);
+        counter_read_cut(delay, hold_cycles, error);
+        if (error) cut_errors++;
+        else cut_counts++;
+      end
+    end
+    require(cut_errors > 0 && cut_counts > 0, "counter reads cut by a core reset with both outcomes");
+    $display("reset_core: %0d cut counter reads returned the count, %0d the error response", cut_counts, cut_errors);
+    run_traffic(300);
+    check_counters();
   endtask
 
   // a CONTROL write whose offer a core reset cuts before the core can take it, then CONTROL written
@@ -2416,10 +2469,72 @@
     pf_ready_force = -1;
   endtask
 
+  // An APB transfer from a master that the APB reset does not reset. apb_rst_n is first sampled low
+  // at reset_edge, counted in apb_clk edges from the one that samples the setup phase, and the reset
+  // takes effect one edge later. The transfer may complete at that edge or before it, never after
+  // it, and the master abandons it once the reset has ended.
+  task automatic apb_reset_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                    input int reset_edge, output bit completed, output logic [31:0] read_data,
+                                    output bit error);
+    int    edge_index;
+    bit    bus_busy;
+    string kind;
+
+    kind = "read";
+    if (write) kind = "write";
+    completed = 1'b0;
+    read_data = '0;
+    error = 1'b0;
+    bus_busy = 1'b0;
+    edge_index = reset_edge < 0 ? reset_edge : 0;
+    @(negedge apb_clk);
+    while (edge_index <= reset_edge + 3 || bus_busy || !apb_shadow2) begin
+      if (edge_index == reset_edge) apb_rst_n = 1'b0;
+      if (edge_index == reset_edge + 3) apb_rst_n = 1'b1;
+
+      if (edge_index == 0) begin
+        apb_psel = 1'b1;
+        apb_penable = 1'b0;
+        apb_pwrite = write;
+        apb_paddr = address;
+        apb_pwdata = write ? data : random_word();
+        bus_busy = 1'b1;
+      end else if (edge_index == 1) begin
+        apb_penable = 1'b1;
+      end else if (bus_busy && (completed || edge_index > reset_edge + 3 && apb_shadow2)) begin
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        apb_pwrite = random_word() % 2 == 0;
+        apb_paddr = 12'(random_word());
+        apb_pwdata = random_word();
+        bus_busy = 1'b0;
+      end
+
+      // completes at the coming edge
+      if (bus_busy && apb_penable && apb_pready === 1'b1) begin
+        if (edge_index > reset_edge + 1)
+          fail($sformatf("APB %s at %h completed at edge %0d, after the APB reset took effect at edge %0d",
+                         kind, address, edge_index, reset_edge + 1));
+        completed = 1'b1;
+        read_data = apb_prdata;
+        error = apb_pslverr;
+      end
+
+      @(negedge apb_clk);
+      edge_index++;
+    end
+  endtask
+
+  // APB resets in mid-traffic and with a request held on the port, accesses in the first cycle after
+  // one, and transfers whose setup phase or counter answer meets the edge at which one takes effect
   task automatic run_reset_apb();
     logic [31:0] ignored;
+    logic [31:0] read_data;
     bit          error;
+    bit          completed;
     int          access_cycles;
+    int          last_abandoned;
+    int          first_completed;
 
     clear_streams();
     add_stream(10'h0B1, 46'h4110_0000_0000, KIND_MIXED, 0, 1);
@@ -2466,6 +2581,38 @@
     require(target_l2_to_llc > 0, "default watermark after the APB reset");
     check_counters();
 
+    // CONTROL write with the APB reset in effect from the edge before, at or after its setup phase.
+    // Only the write whose setup phase is sampled before the reset takes effect completes.
+    for (int reset_edge = -2; reset_edge <= 0; reset_edge++) begin
+      apb_reset_transfer(1'b1, CONTROL_ADDRESS, 32'd7, reset_edge, completed, read_data, error);
+      if (completed !== (reset_edge == 0) || error)
+        fail($sformatf("CONTROL write with the APB reset in effect from edge %0d: completed %b pslverr %b",
+                       reset_edge + 1, completed, error));
+      apb_read(CONTROL_ADDRESS, 32'd3, 1'b0, 1, 1'b1);
+    end
+
+    // PF_ISSUED reads with the APB reset in effect from each edge of the access phase up to the
+    // read bound. The core's answer is registered at one of those edges, and a reset in effect
+    // there must abandon the read.
+    last_abandoned = -1;
+    first_completed = -1;
+    for (int reset_edge = 0; reset_edge < COUNTER_READ_CYCLES; reset_edge++) begin
+      apb_reset_transfer(1'b0, PF_ISSUED_ADDRESS, 32'd0, reset_edge, completed, read_data, error);
+      if (completed && (error || read_data !== model_pf_issued))
+        fail($sformatf("PF_ISSUED read with the APB reset in effect from edge %0d returned %h with pslverr %b, expected %h",
+                       reset_edge + 1, read_data, error, model_pf_issued));
+      if (!completed) last_abandoned = reset_edge + 1;
+      if (completed && first_completed < 0) first_completed = reset_edge + 1;
+    end
+    require(last_abandoned > 0 && first_completed > 0, "counter reads both abandoned and completed by an APB reset");
+    $display("reset_apb: PF_ISSUED read abandoned by a reset in effect up to edge %0d, completed from edge %0d",
+             last_abandoned, first_completed);
+    repeat (6) @(posedge apb_clk);
+    repeat (8) @(posedge clk);
+    #(period_ns * 0.25ns);
+    model_load(shadow_control, shadow_watermark);
+    check_counters();
+
     // a write in the first cycle after an APB reset
     @(negedge apb_clk);
     apb_rst_n = 1'b0;
