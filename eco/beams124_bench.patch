Bench of the 124-beam derivative, baghlan_bf124, on top of release 1.1's bench

The bench takes the beams per image, the ID and the expected words from the cases it reads, so
124 beams needs two changes and no others.

Cases. The expected words depend on BEAMS, so the bench reads tests/cases/beams124, which the
reference model writes at BEAMS = 124. The release cases in tests/cases stay at BEAMS = 96.

Lapse of beam_ready (the design review, DR-9). At 124 beams the beam port carries 62 words per
image in the 64 clk_quarter cycles of an image, so only 2 idle cycles per image are left to make
up a lapse of beam_ready, and a lapse of L cycles is made up after ceil(L / 2) images. Sign-off
allows at most 12 runs, so the backpressure run now begins with this case. The beams124
backpressure case starts with 24 images and a drain. The bench sends them at full rate with
beam_ready high, drops beam_ready for 32 clk_quarter cycles at word 30 of image 4, and at the
drain checks that ant_ready stayed high from the lapse on, that the images came at full rate,
that at least one image took more than 900 core cycles, and that every image from ceil(32 / 2) =
16 images after the lapse on is within 900 core cycles and no slower than the images ahead of the
lapse. L = 32 puts image 4 at 966 core cycles (838 ahead of the lapse and 4 core cycles for each
clk_quarter cycle of lapse), so the limit is crossed by a wide margin. In a sweep of the lapse
length on the derivative's RTL, ant_ready first fell at 46 cycles. The run prints the lapse, the
worst latency and the image from which the latency is back within 900. The rest of the case then
runs with release 1.1's varied beam_ready and sample gaps, as before.

--- a/tb/baghlan_bf_tb.sv
+++ b/tb/baghlan_bf_tb.sv
@@ -31,6 +31,17 @@
   localparam int FIRST_WORD_CYCLES = 594;
   localparam int PASS_CYCLES = 256;
 
+  // One lapse of beam_ready at full rate (DR-9)
+  // At 124 beams the beam port carries 62 words in the 64 clk_quarter cycles of an image, so a lapse
+  // of L cycles is made up 2 cycles per image, after ceil(L / 2) images. The backpressure run drops
+  // beam_ready at word LAPSE_WORD of image LAPSE_IMAGE. A lapse of 32 cycles delays that image's
+  // last word by 128 core cycles, well past the latency limit. In a sweep of the lapse on the RTL
+  // at 124 beams, the output buffer and the image store first filled and dropped ant_ready at 46.
+  localparam int LAPSE_QUARTERS = 32;
+  localparam int LAPSE_IMAGE = 4;
+  localparam int LAPSE_WORD = 30;
+  localparam int LATENCY_LIMIT = 900;
+
   // Test mode
   localparam real TEST_PERIOD = 40.0;
   localparam real RESET_SETTLE = 1.0;
@@ -184,6 +195,7 @@
   bit power_up_sweep;
   bit report_figures;
   bit same_open_delay;
+  bit lapse_part;
 
   // Case
   logic [47:0] stimulus [STIMULUS_DEPTH];
@@ -272,6 +284,7 @@
   bit beam_waiting;
   logic [34:0] beam_waiting_word;
   longint latency_max;
+  longint image_latency [IMAGE_DEPTH];
   int words_received;
   int images_dropped;
 
@@ -284,6 +297,13 @@
   int timing_checks;
   int timing_checks_quarter;
 
+  // beam_ready lapse
+  int lapse_left;
+  int lapse_image;
+  longint lapse_low_start;
+  int lapse_ready_lows;
+  int word_mismatches;
+
   // Register port
   bit register_busy;
   realtime register_time;
@@ -416,12 +436,12 @@
     power_up_sweep = 0;
     report_figures = 0;
     same_open_delay = 0;
+    lapse_part = 0;
     case (test_name)
       "workload": report_figures = 1;
-      "backpressure": begin
-        beam_ready_mode = 2;
-        valid_gap_percent = 5;
-      end
+      // The lapse part comes first, with beam_ready high and the samples at full rate, and
+      // end_lapse_part then turns on the varied beam_ready and the sample gaps.
+      "backpressure": lapse_part = 1;
       "reset_core": begin
         beam_ready_mode = 1;
         event_delay_max = 600;
@@ -459,7 +479,8 @@
     int events;
     int first;
     int i;
-    folder = {"tests/cases/", case_name, "/"};
+    // Cases written by the model at BEAMS = 124
+    folder = {"tests/cases/beams124/", case_name, "/"};
     for (i = 0; i < STIMULUS_DEPTH; i++)
       stimulus[i] = {OP_END, 44'h0};
     for (i = 0; i < BEAM_DEPTH; i++)
@@ -621,6 +642,11 @@
     beam_waiting = 0;
     beam_waiting_word = 0;
     latency_max = 0;
+    lapse_left = 0;
+    lapse_image = -1;
+    lapse_low_start = 0;
+    lapse_ready_lows = 0;
+    word_mismatches = 0;
     words_received = 0;
     images_dropped = 0;
     ready_low_edges = 0;
@@ -669,6 +695,7 @@
       image_full[i] = 0;
       image_ready_lows[i] = 0;
       image_first_late[i] = 0;
+      image_latency[i] = 0;
     end
 
     // Port levels
@@ -965,6 +992,8 @@
       port_opened();
     if (settled)
       check_ready();
+    if (lapse_part && lapse_image >= 0 && seen_ant_ready !== 1'b1)
+      lapse_ready_lows++;
     if (!reset_acted)
       return;
     if (ant_valid && seen_ant_ready === 1'b1) begin
@@ -1024,9 +1053,11 @@
     end
     if (entry[32])
       word_in_image = 0;
-    if (word !== entry[33:0])
+    if (word !== entry[33:0]) begin
+      word_mismatches++;
       fail($sformatf("beam word %0d (segment %0d, image %0d, word %0d): expected data %h first %b sample_start %b, got data %h first %b sample_start %b",
                      expected_index, segment, images_received, word_in_image, entry[31:0], entry[32], entry[33], word[31:0], word[32], word[33]));
+    end
     if (entry[32]) begin
       if (images_received >= images_ended)
         fail($sformatf("image %0d of segment %0d reached the beam port before its last sample was taken", images_received, segment));
@@ -1038,10 +1069,20 @@
     end
     word_in_image++;
     expected_index++;
+
+    // Lapse of the backpressure run
+    if (lapse_part && lapse_image < 0 && images_received == LAPSE_IMAGE && word_in_image == LAPSE_WORD) begin
+      lapse_image = images_received;
+      lapse_low_start = ready_low_edges;
+      lapse_left = LAPSE_QUARTERS;
+    end
     next = expected_index < BEAM_DEPTH ? expected[expected_index] : {ENTRY_END, 34'h0};
     if (next[35:34] != ENTRY_WORD || next[32]) begin
-      if (images_received < images_ended && images_received < IMAGE_DEPTH && core_cycle - image_last_cycle[images_received] > latency_max)
-        latency_max = core_cycle - image_last_cycle[images_received];
+      if (images_received < images_ended && images_received < IMAGE_DEPTH) begin
+        image_latency[images_received] = core_cycle - image_last_cycle[images_received];
+        if (image_latency[images_received] > latency_max)
+          latency_max = image_latency[images_received];
+      end
       images_received++;
     end
   endfunction
@@ -1605,6 +1646,68 @@
     events_applied++;
   endtask
 
+  // The lapse part ends at the case's first drain. Its images must come at full rate, every one from
+  // the lapse on within the limit from ceil(L / 2) images after it, and the delay fully made up by
+  // then, that is no image later than the worst one ahead of the lapse.
+  function automatic void end_lapse_part();
+    int allowed;
+    int recovered;
+    int worst_image;
+    longint worst;
+    longint nominal;
+    lapse_part = 0;
+    beam_ready_mode = 2;
+    valid_gap_percent = 5;
+    allowed = (LAPSE_QUARTERS + 1) / 2;
+    if (lapse_ready_lows > 0)
+      fail($sformatf("ant_ready was low at %0d clk_half edges after the beam_ready lapse", lapse_ready_lows));
+    if (lapse_image >= 0 && ready_low_edges - lapse_low_start != LAPSE_QUARTERS)
+      fail($sformatf("beam_ready was low at %0d clk_quarter edges of the lapse part, the lapse is %0d", ready_low_edges - lapse_low_start,
+                     LAPSE_QUARTERS));
+    for (int i = 1; i < images_received && i < IMAGE_DEPTH; i++)
+      if (image_last_cycle[i] - image_last_cycle[i - 1] != PASS_CYCLES) begin
+        fail($sformatf("images %0d and %0d of the lapse part ended %0d core cycles apart, full rate is %0d", i - 1, i,
+                       image_last_cycle[i] - image_last_cycle[i - 1], PASS_CYCLES));
+        break;
+      end
+    if (lapse_image < 0 || images_received <= LAPSE_IMAGE + allowed || images_received > IMAGE_DEPTH) begin
+      fail($sformatf("the lapse part of the case has %0d images, the lapse in image %0d needs %0d", images_received, LAPSE_IMAGE,
+                     LAPSE_IMAGE + allowed + 1));
+      return;
+    end
+
+    // Latency of each image
+    nominal = 0;
+    for (int i = 0; i < lapse_image; i++)
+      if (image_latency[i] > nominal)
+        nominal = image_latency[i];
+    worst = 0;
+    worst_image = lapse_image;
+    recovered = lapse_image;
+    for (int i = lapse_image; i < images_received; i++) begin
+      if (image_latency[i] > worst) begin
+        worst = image_latency[i];
+        worst_image = i;
+      end
+      if (image_latency[i] > LATENCY_LIMIT)
+        recovered = i + 1;
+      if (i >= lapse_image + allowed && image_latency[i] > nominal)
+        fail($sformatf("image %0d, %0d after the beam_ready lapse, took %0d core cycles, %0d before the lapse", i, i - lapse_image,
+                       image_latency[i], nominal));
+    end
+    if (worst <= LATENCY_LIMIT)
+      fail($sformatf("the beam_ready lapse delayed no image beyond %0d core cycles, the worst took %0d", LATENCY_LIMIT, worst));
+    if (recovered - lapse_image > allowed)
+      fail($sformatf("the latency came back within %0d core cycles %0d images after the beam_ready lapse, at most %0d are allowed",
+                     LATENCY_LIMIT, recovered - lapse_image, allowed));
+    $display("bench: beam_ready lapse of %0d clk_quarter cycles at word %0d of image %0d, %0d images at full rate, %0d core cycles of latency before it, first-word timing judged on %0d images",
+             LAPSE_QUARTERS, LAPSE_WORD, lapse_image, images_received, nominal, timing_checks);
+    $display("bench: worst latency %0d core cycles (image %0d), within %0d again from image %0d, %0d images after the lapse (ceil(L / 2) = %0d)",
+             worst, worst_image, LATENCY_LIMIT, recovered, recovered - lapse_image, allowed);
+    $display("bench: ant_ready low at %0d clk_half edges from the lapse to the drain, %0d words differ from the model",
+             lapse_ready_lows, word_mismatches);
+  endfunction
+
   task automatic end_of_case();
     wait_open();
     waiting_for = "the remaining beam words";
@@ -1633,7 +1736,11 @@
       case (operation[47:44])
         OP_SAMPLE: send_sample(operation[15:0], operation[16]);
         OP_WRITE, OP_READ: register_operation(operation);
-        OP_DRAIN: drain(int'(operation[31:0]));
+        OP_DRAIN: begin
+          drain(int'(operation[31:0]));
+          if (lapse_part)
+            end_lapse_part();
+        end
         OP_EVENT: apply_event(int'(operation[3:0]), operation[31:0]);
         OP_MARK: mark = int'(operation[15:0]);
         OP_END: end_of_case();
@@ -2211,7 +2318,10 @@
       #(core_drive);
       if (beam_hold_low)
         beam_ready = 0;
-      else if (beam_ready_mode == 0)
+      else if (lapse_left > 0) begin
+        lapse_left--;
+        beam_ready = 0;
+      end else if (beam_ready_mode == 0)
         beam_ready = 1;
       else if (beam_ready_mode == 1) begin
         if (low_left > 0)
