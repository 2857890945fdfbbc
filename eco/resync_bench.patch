diff --git a/tb/baghlan_bf_tb.sv b/tb/baghlan_bf_tb.sv
index 22439e9..e7ccd8e 100644
--- a/tb/baghlan_bf_tb.sv
+++ b/tb/baghlan_bf_tb.sv
@@ -91,6 +91,15 @@ module baghlan_bf_tb;
   localparam int EVENT_BOTH_RESETS = 3;
   localparam int EVENT_PHASE_CHANGE = 4;
   localparam int EVENT_PHASE_AGREE = 5;
+  localparam int EVENT_PULSE_PAIR = 6;
+
+  // Steps of a resynchronization, in core edges from the one that samples the pulse that started or
+  // last restarted it: the datapath reset at the third, the divider load at the fourth and the
+  // release at the twelfth. A pulse sampled at edges 1 to 3 restarts it whatever its phase, one at
+  // edges 4 to 11 only if it disagrees with the divider.
+  localparam int RESYNC_HOLD_EDGE = 3;
+  localparam int RESYNC_LOAD_EDGE = 4;
+  localparam int RESYNC_RELEASE_EDGE = 12;
 
   // Beam list entries
   localparam logic [1:0] ENTRY_WORD = 2'b00;
@@ -174,6 +183,7 @@ module baghlan_bf_tb;
   bit register_reset_sweep;
   bit power_up_sweep;
   bit report_figures;
+  bit same_open_delay;
 
   // Case
   logic [47:0] stimulus [STIMULUS_DEPTH];
@@ -216,7 +226,15 @@ module baghlan_bf_tb;
   bit reset_acted;
   bit closed_until_sync;
   bit closed_reported;
-  longint resync_edge;
+  longint resync_first;
+  longint resync_hold;
+  longint resync_last;
+  int divider_phase;
+  bit divider_known;
+  longint load_edge;
+  bit resync_opening;
+  longint open_delay;
+  int resync_openings;
   int expected_sync;
   bit awaiting_open;
   longint open_from;
@@ -331,6 +349,8 @@ module baghlan_bf_tb;
              test_name, samples_taken, samples_discarded, throttled_total, short_images, words_received, register_accesses, events_applied, images_dropped, core_cycle);
     if (release_first_ack > 0)
       $display("bench: reg_ack rose at the earliest at clk_reg edge %0d after a reg_rst_n release", release_first_ack);
+    if (same_open_delay)
+      $display("bench: %0d resynchronizations reopened ant_ready %0d core cycles after the div_sync that started or last restarted them", resync_openings, open_delay);
     if (!test_run && beam_ready_mode == 0) begin
       $display("bench: first-word timing judged on %0d images, %0d of them with the last sample on a clk_quarter edge", timing_checks, timing_checks_quarter);
       if (timing_checks == 0 && fail_count == 0) begin
@@ -395,6 +415,7 @@ module baghlan_bf_tb;
     register_reset_sweep = 0;
     power_up_sweep = 0;
     report_figures = 0;
+    same_open_delay = 0;
     case (test_name)
       "workload": report_figures = 1;
       "backpressure": begin
@@ -420,6 +441,7 @@ module baghlan_bf_tb;
         power_up_sweep = 1;
       end
       "tables", "framing", "div_sync", "tracking", "grid_collision": ;
+      "double_sync": same_open_delay = 1;
       "test_mode": test_run = 1;
       default: begin
         fail($sformatf("unknown test '%s'", test_name));
@@ -460,7 +482,8 @@ module baghlan_bf_tb;
         OP_DRAIN: drains++;
         OP_EVENT: begin
           events++;
-          if (stimulus[i][3:0] == EVENT_CORE_RESET || stimulus[i][3:0] == EVENT_BOTH_RESETS || stimulus[i][3:0] == EVENT_PHASE_CHANGE)
+          if (stimulus[i][3:0] == EVENT_CORE_RESET || stimulus[i][3:0] == EVENT_BOTH_RESETS || stimulus[i][3:0] == EVENT_PHASE_CHANGE
+              || stimulus[i][3:0] == EVENT_PULSE_PAIR)
             cut_events++;
         end
         OP_MARK: ;
@@ -490,7 +513,7 @@ module baghlan_bf_tb;
     if (i == BEAM_DEPTH)
       fail("beams.hex has no end marker");
     if (cuts != cut_events)
-      fail($sformatf("beams.hex has %0d cut markers for %0d reset or phase-change events", cuts, cut_events));
+      fail($sformatf("beams.hex has %0d cut markers for %0d reset, phase-change or pulse-pair events", cuts, cut_events));
     if (stimulus_samples == 0 || expected_words == 0) begin
       fail($sformatf("case '%s' holds %0d samples and %0d beam words", case_name, stimulus_samples, expected_words));
       finish_run();
@@ -558,7 +581,15 @@ module baghlan_bf_tb;
     reset_acted = 0;
     closed_until_sync = 0;
     closed_reported = 0;
-    resync_edge = -100;
+    resync_first = -100;
+    resync_hold = -100;
+    resync_last = -100;
+    divider_phase = 0;
+    divider_known = 0;
+    load_edge = -100;
+    resync_opening = 0;
+    open_delay = -1;
+    resync_openings = 0;
     expected_sync = 0;
     awaiting_open = 1;
     open_from = NEVER;
@@ -712,9 +743,21 @@ module baghlan_bf_tb;
     end
   endfunction
 
-  function automatic void take_div_sync(input int previous_phase);
-    bit agrees;
-    agrees = previous_phase == 2;
+  // A pulse sampled before the divider load of a resynchronization restarts it whatever its phase,
+  // because the divider still runs in the old phase, and one sampled at edges 1 or 2 holds the
+  // datapath from the next edge. After the load only a pulse that disagrees restarts it, and at the
+  // release none can. A restart moves the release to 12 edges after the pulse. Outside a
+  // resynchronization a pulse that disagrees starts one. The first pulse after a reset may start one
+  // too, so the divider is known from the load at its fourth edge on.
+  function automatic void take_div_sync(input bit agrees);
+    longint step;
+    bit running;
+    bit restarts;
+    step = core_cycle - resync_last;
+    running = step < RESYNC_RELEASE_EDGE;
+    restarts = running && (step < RESYNC_LOAD_EDGE || !agrees);
+    if (!closed_until_sync && !divider_known)
+      fail("the bench sent div_sync before it knew the divider's phase");
     if (expected_sync == EVENT_PHASE_AGREE && !agrees)
       fail("the bench sent its agreeing div_sync in a phase that changes the divider");
     if (expected_sync == EVENT_PHASE_CHANGE && agrees)
@@ -723,21 +766,39 @@ module baghlan_bf_tb;
     if (closed_until_sync) begin
       closed_until_sync = 0;
       open_from = core_cycle + 1;
-    end else if (!agrees) begin
-      resync_edge = core_cycle;
-      open_from = core_cycle + 13;
+      load_edge = core_cycle + RESYNC_LOAD_EDGE;
+    end else if (restarts || !agrees) begin
+      if (!running) begin
+        resync_first = core_cycle;
+        resync_hold = core_cycle + RESYNC_HOLD_EDGE;
+      end else if (core_cycle + 1 < resync_hold)
+        resync_hold = core_cycle + 1;
+      resync_last = core_cycle;
+      open_from = core_cycle + RESYNC_RELEASE_EDGE + 1;
+      load_edge = core_cycle + RESYNC_LOAD_EDGE;
+      resync_opening = 1;
     end
   endfunction
 
   // The reference phase: div_sync loads 3, so the next edge is a rising edge of both divided clocks.
+  // The block's divider counts on its own until a resynchronization loads it from the reference
+  // phase at its fourth edge. Only the load after the pulse that started or last restarted it is
+  // kept, because the divider is judged only by the pulses and a pair's second pulse comes before
+  // that load. A pulse agrees when the divider's phase after the edge that samples it is 3, the
+  // reference phase that it sets.
   function automatic void update_phase();
-    int previous_phase;
-    previous_phase = phase;
+    int reference_next;
+    reference_next = (phase + 1) % 4;
+    if (core_cycle == load_edge) begin
+      divider_phase = reference_next;
+      divider_known = 1;
+    end else
+      divider_phase = (divider_phase + 1) % 4;
     if (div_sync === 1'b1) begin
       phase = 3;
-      take_div_sync(previous_phase);
+      take_div_sync(divider_phase == 3);
     end else
-      phase = (phase + 1) % 4;
+      phase = reference_next;
     half_rise = phase % 2 == 0;
     quarter_rise = phase == 0;
     if (half_rise)
@@ -750,6 +811,11 @@ module baghlan_bf_tb;
       if (rst_low_edges >= 4) begin
         reset_acted = 1;
         closed_until_sync = 1;
+        divider_known = 0;
+        resync_opening = 0;
+        resync_first = -100;
+        resync_hold = -100;
+        resync_last = -100;
         require_closed("while rst_n is low");
       end
       rst_low_edges++;
@@ -758,8 +824,12 @@ module baghlan_bf_tb;
       if (closed_until_sync)
         require_closed("after a reset and before the next div_sync");
     end
-    if (core_cycle >= resync_edge + 4 && core_cycle <= resync_edge + 12)
-      require_closed("during the resynchronization after a phase-changing div_sync");
+    // The snapshot at edge n shows the ports after edge n - 1, so the hold is judged from the edge
+    // after the datapath reset to the release.
+    if (core_cycle > resync_hold && core_cycle <= resync_last + RESYNC_RELEASE_EDGE)
+      require_closed(resync_last == resync_first ? "during the resynchronization after a phase-changing div_sync"
+                     : $sformatf("during the resynchronization that div_sync started at core cycle %0d and restarted at %0d",
+                                 resync_first, resync_last));
     if (awaiting_open && open_from != NEVER && core_cycle > open_from + OPEN_TIMEOUT) begin
       fail($sformatf("the ports did not open within %0d core cycles of div_sync", OPEN_TIMEOUT));
       finish_run();
@@ -856,7 +926,21 @@ module baghlan_bf_tb;
     cut_pending = 0;
   endfunction
 
+  // After a resynchronization the datapath is released 12 core cycles after the pulse that started or
+  // last restarted it, whatever the spacing of the pulses, so in a run that compares them ant_ready
+  // reopens at the same edge after that pulse every time.
   function automatic void port_opened();
+    longint delay;
+    if (same_open_delay && resync_opening) begin
+      delay = core_cycle - resync_last;
+      if (open_delay < 0)
+        open_delay = delay;
+      else if (delay != open_delay)
+        fail($sformatf("ant_ready reopened %0d core cycles after the div_sync that started or last restarted the resynchronization, the first resynchronization of the run reopened it after %0d",
+                       delay, open_delay));
+      resync_openings++;
+    end
+    resync_opening = 0;
     awaiting_open = 0;
     open_from = NEVER;
     if (cut_pending)
@@ -1354,6 +1438,7 @@ module baghlan_bf_tb;
   // reloaded the block's divided edges and the bench's new ones disagree.
   task automatic phase_change_event();
     waiting_for = "a resynchronization";
+    wait (divider_known);
     if (event_delay_max > 0)
       repeat (random_range(0, event_delay_max))
         @(core_edge);
@@ -1371,11 +1456,64 @@ module baghlan_bf_tb;
       @(core_edge);
     while (phase == 2);
     send_div_sync(EVENT_PHASE_CHANGE);
-    wait (core_cycle >= resync_edge + 4);
+    wait (core_cycle >= resync_last + 4);
+  endtask
+
+  // A phase-changing div_sync sampled by the edge after divider phase first_phase, and a second one
+  // sampled spacing core edges later, which the case says agrees with the divider's phase or changes
+  // it. For a spacing of 1 div_sync stays high across both edges. Both ports are held still as for a
+  // single phase change. Which relations a spacing allows is told with DOUBLE_SYNC_PAIRS in
+  // model/generate_cases.py.
+  task automatic pulse_pair_event(input logic [31:0] fields);
+    int first_phase;
+    int spacing;
+    bit agrees;
+    first_phase = int'(fields[9:8]);
+    spacing = int'(fields[7:4]);
+    agrees = fields[12];
+    waiting_for = $sformatf("a pulse pair %0d core cycles apart", spacing);
+    if (first_phase == 2 || spacing == 0) begin
+      fail($sformatf("the case asks for a pulse pair after divider phase %0d with a spacing of %0d", first_phase, spacing));
+      return;
+    end
+    wait (divider_known);
+    begin_cut_event();
+    beam_hold_low = 1;
+    repeat (2)
+      @(quarter_edge);
+    if (!register_busy && !sweep_busy)
+      fork
+        check_id_read("across a pulse pair");
+      join_none
+    repeat (random_range(0, 3))
+      @(core_edge);
+    do
+      @(core_edge);
+    while (phase != first_phase);
+    if (divider_phase != phase)
+      fail($sformatf("the bench's divider is in phase %0d and its reference in phase %0d ahead of a pulse pair", divider_phase, phase));
+    #(core_drive);
+    expected_sync = EVENT_PHASE_CHANGE;
+    div_sync = 1;
+    @(core_edge);
+    #(core_drive);
+    expected_sync = agrees ? EVENT_PHASE_AGREE : EVENT_PHASE_CHANGE;
+    if (spacing > 1) begin
+      div_sync = 0;
+      repeat (spacing - 1)
+        @(core_edge);
+      #(core_drive);
+      div_sync = 1;
+    end
+    @(core_edge);
+    #(core_drive);
+    div_sync = 0;
+    wait (core_cycle >= resync_last + 4);
   endtask
 
   task automatic agreeing_sync_event();
     waiting_for = "an agreeing div_sync";
+    wait (divider_known);
     do
       @(core_edge);
     while (phase != 2);
@@ -1454,13 +1592,14 @@ module baghlan_bf_tb;
       @(core_edge);
   endtask
 
-  task automatic apply_event(input int kind);
+  task automatic apply_event(input int kind, input logic [31:0] fields);
     wait_open();
     case (kind)
       EVENT_CORE_RESET, EVENT_BOTH_RESETS: core_reset_event(kind);
       EVENT_REGISTER_RESET: register_reset_event();
       EVENT_PHASE_CHANGE: phase_change_event();
       EVENT_PHASE_AGREE: agreeing_sync_event();
+      EVENT_PULSE_PAIR: pulse_pair_event(fields);
       default: fail($sformatf("unknown event kind %0d", kind));
     endcase
     events_applied++;
@@ -1495,7 +1634,7 @@ module baghlan_bf_tb;
         OP_SAMPLE: send_sample(operation[15:0], operation[16]);
         OP_WRITE, OP_READ: register_operation(operation);
         OP_DRAIN: drain(int'(operation[31:0]));
-        OP_EVENT: apply_event(int'(operation[3:0]));
+        OP_EVENT: apply_event(int'(operation[3:0]), operation[31:0]);
         OP_MARK: mark = int'(operation[15:0]);
         OP_END: end_of_case();
         default: ;
