Bench of the 124-beam derivative, baghlan_bf124, on top of release 1.1's bench

The bench takes the beams per image, the ID and the expected words from the cases it reads, so
124 beams needs two changes and no others.

Cases. The expected words depend on BEAMS, so the bench reads tests/cases/beams124, which the
reference model writes at BEAMS = 124. The release cases in tests/cases stay at BEAMS = 96.

Lapses of beam_ready (the design review, DR-9, and the design review of the 124-beam derivative,
R124-1). At 124 beams the beam port carries 62 words per image in the 64 clk_quarter cycles of an
image, so only 2 idle cycles per image are left to make up a lapse of beam_ready, and a lapse of
L cycles is made up after ceil(L / 2) images. Sign-off allows at most 12 runs, so the
backpressure run now begins with this case. The beams124 backpressure case starts with 62 images
and a drain. The bench sends them at full rate with beam_ready high and drops beam_ready at word
30 of three of them, for 32 clk_quarter cycles at image 4, 45 at image 24 and 14 at image 51.
Each lapse starts once the one ahead of it is made up, with four images to spare.

At the drain the bench checks that ant_ready stayed high from the first lapse on, that the images
came at full rate and that beam_ready was low for exactly the lapses. The k-th image after a lapse
must take 4 (L - 2k) core cycles more than the images ahead of the lapse, and once that falls
below the lapse's gain, their latency plus the gain, up to the next lapse. The latency must be
within 900 core cycles again within ceil(L / 2) images. L = 32 puts image 4 at 966 core cycles
(838 ahead of the lapse), so the limit is crossed by a wide margin, and the images from image 20
on are back at 838. The lapse of 45 keeps ant_ready high but leaves one more sample in the
gridder's queue, and the input at full rate never drains it, so its gain is 4 and the images from
image 47 on take 842 core cycles. The lapse of 14 must then keep every image within 900
(842 + 4 x 14 = 898), and it brings the latency back to 842. The run prints, for each lapse,
the worst latency, the image from which the latency is back within 900 and the latency up to the
next lapse. The rest of the case then runs with release 1.1's varied beam_ready and sample gaps,
as before.

Runs of this bench on the derivative's RTL with the lapses changed fail as they should. With 44 in
place of 45 the images go back to 838, with 46 ant_ready falls at image 29, and with 15 in place
of 14 image 51 takes 902 core cycles. In an earlier sweep of a single lapse, ant_ready first fell
at 46 cycles.

--- a/tb/baghlan_bf_tb.sv
+++ b/tb/baghlan_bf_tb.sv
@@ -31,6 +31,25 @@
   localparam int FIRST_WORD_CYCLES = 594;
   localparam int PASS_CYCLES = 256;
 
+  // Lapses of beam_ready at full rate (DR-9, R124-1)
+  // At 124 beams the beam port carries 62 words in the 64 clk_quarter cycles of an image, so a lapse
+  // of L cycles is made up 2 cycles per image, after ceil(L / 2) images. The backpressure run drops
+  // beam_ready at word LAPSE_WORD of each image in LAPSE_IMAGES, once the lapse ahead is made up. A
+  // lapse of 32 cycles delays that image's last word by 128 core cycles, well past the latency
+  // limit. In a sweep of the lapse on the RTL at 124 beams, the output buffer and the image store
+  // first filled and dropped ant_ready at 46.
+  // A lapse of 45 keeps ant_ready high but leaves one more sample in the gridder's queue, which the
+  // input at full rate never drains, so every later image takes LAPSE_GAIN core cycles longer. The
+  // third lapse is then the longest that keeps every image within the limit (LAPSE_WITHIN), 14
+  // cycles where 15 would do without the second.
+  localparam int LAPSES = 3;
+  localparam int LAPSE_QUARTERS [LAPSES] = '{32, 45, 14};
+  localparam int LAPSE_IMAGES [LAPSES] = '{4, 24, 51};
+  localparam int LAPSE_GAIN [LAPSES] = '{0, 4, 0};
+  localparam bit LAPSE_WITHIN [LAPSES] = '{0, 0, 1};
+  localparam int LAPSE_WORD = 30;
+  localparam int LATENCY_LIMIT = 900;
+
   // Test mode
   localparam real TEST_PERIOD = 40.0;
   localparam real RESET_SETTLE = 1.0;
@@ -184,6 +203,7 @@
   bit power_up_sweep;
   bit report_figures;
   bit same_open_delay;
+  bit lapse_part;
 
   // Case
   logic [47:0] stimulus [STIMULUS_DEPTH];
@@ -272,6 +292,7 @@
   bit beam_waiting;
   logic [34:0] beam_waiting_word;
   longint latency_max;
+  longint image_latency [IMAGE_DEPTH];
   int words_received;
   int images_dropped;
 
@@ -284,6 +305,14 @@
   int timing_checks;
   int timing_checks_quarter;
 
+  // beam_ready lapses
+  int lapse_left;
+  int lapse_next;
+  int lapse_image [LAPSES];
+  longint lapse_low_start;
+  int lapse_ready_lows;
+  int word_mismatches;
+
   // Register port
   bit register_busy;
   realtime register_time;
@@ -416,12 +445,12 @@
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
@@ -459,7 +488,8 @@
     int events;
     int first;
     int i;
-    folder = {"tests/cases/", case_name, "/"};
+    // Cases written by the model at BEAMS = 124
+    folder = {"tests/cases/beams124/", case_name, "/"};
     for (i = 0; i < STIMULUS_DEPTH; i++)
       stimulus[i] = {OP_END, 44'h0};
     for (i = 0; i < BEAM_DEPTH; i++)
@@ -621,6 +651,13 @@
     beam_waiting = 0;
     beam_waiting_word = 0;
     latency_max = 0;
+    lapse_left = 0;
+    lapse_next = 0;
+    for (int i = 0; i < LAPSES; i++)
+      lapse_image[i] = -1;
+    lapse_low_start = 0;
+    lapse_ready_lows = 0;
+    word_mismatches = 0;
     words_received = 0;
     images_dropped = 0;
     ready_low_edges = 0;
@@ -669,6 +706,7 @@
       image_full[i] = 0;
       image_ready_lows[i] = 0;
       image_first_late[i] = 0;
+      image_latency[i] = 0;
     end
 
     // Port levels
@@ -965,6 +1003,8 @@
       port_opened();
     if (settled)
       check_ready();
+    if (lapse_part && lapse_next > 0 && seen_ant_ready !== 1'b1)
+      lapse_ready_lows++;
     if (!reset_acted)
       return;
     if (ant_valid && seen_ant_ready === 1'b1) begin
@@ -1024,9 +1064,11 @@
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
@@ -1038,10 +1080,22 @@
     end
     word_in_image++;
     expected_index++;
+
+    // Lapses of the backpressure run
+    if (lapse_part && lapse_next < LAPSES && images_received == LAPSE_IMAGES[lapse_next] && word_in_image == LAPSE_WORD) begin
+      if (lapse_next == 0)
+        lapse_low_start = ready_low_edges;
+      lapse_image[lapse_next] = images_received;
+      lapse_left = LAPSE_QUARTERS[lapse_next];
+      lapse_next++;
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
@@ -1605,6 +1659,96 @@
     events_applied++;
   endtask
 
+  // The lapse part ends at the case's first drain. Its images must come at full rate with ant_ready
+  // high. The k-th image after a lapse of L cycles takes 4 (L - 2 k) core cycles more than the
+  // images ahead of the lapse, or their latency plus the lapse's gain once that is smaller, up to
+  // the next lapse. The latency must be within the limit again within ceil(L / 2) images.
+  function automatic void end_lapse_part();
+    int allowed;
+    int recovered;
+    int worst_image;
+    int window_end;
+    int lapse_total;
+    longint worst;
+    longint ahead;
+    longint settled;
+    longint expected_latency;
+    lapse_part = 0;
+    beam_ready_mode = 2;
+    valid_gap_percent = 5;
+
+    // Port levels and image spacing
+    lapse_total = 0;
+    for (int j = 0; j < LAPSES; j++)
+      lapse_total += LAPSE_QUARTERS[j];
+    if (lapse_ready_lows > 0)
+      fail($sformatf("ant_ready was low at %0d clk_half edges of the lapse part", lapse_ready_lows));
+    if (lapse_next > 0 && ready_low_edges - lapse_low_start != lapse_total)
+      fail($sformatf("beam_ready was low at %0d clk_quarter edges of the lapse part, the lapses add up to %0d",
+                     ready_low_edges - lapse_low_start, lapse_total));
+    for (int i = 1; i < images_received && i < IMAGE_DEPTH; i++)
+      if (image_last_cycle[i] - image_last_cycle[i - 1] != PASS_CYCLES) begin
+        fail($sformatf("images %0d and %0d of the lapse part ended %0d core cycles apart, full rate is %0d", i - 1, i,
+                       image_last_cycle[i] - image_last_cycle[i - 1], PASS_CYCLES));
+        break;
+      end
+    if (lapse_next < LAPSES || images_received <= LAPSE_IMAGES[LAPSES - 1] + (LAPSE_QUARTERS[LAPSES - 1] + 1) / 2
+        || images_received > IMAGE_DEPTH) begin
+      fail($sformatf("the lapse part of the case has %0d images, its %0d lapses need %0d", images_received, LAPSES,
+                     LAPSE_IMAGES[LAPSES - 1] + (LAPSE_QUARTERS[LAPSES - 1] + 1) / 2 + 1));
+      return;
+    end
+
+    // Latency ahead of the first lapse
+    ahead = 0;
+    for (int i = 0; i < lapse_image[0]; i++)
+      if (image_latency[i] > ahead)
+        ahead = image_latency[i];
+    $display("bench: beam_ready lapses at word %0d, %0d images at full rate, %0d core cycles of latency before the first, first-word timing judged on %0d images",
+             LAPSE_WORD, images_received, ahead, timing_checks);
+
+    // Each lapse up to the next one
+    for (int j = 0; j < LAPSES; j++) begin
+      allowed = (LAPSE_QUARTERS[j] + 1) / 2;
+      settled = ahead + LAPSE_GAIN[j];
+      window_end = j + 1 < LAPSES ? lapse_image[j + 1] : images_received;
+      if (window_end <= lapse_image[j] + allowed)
+        fail($sformatf("beam_ready lapse %0d at image %0d is followed by the next at image %0d, before it is made up", j + 1,
+                       lapse_image[j], window_end));
+      worst = 0;
+      worst_image = lapse_image[j];
+      recovered = lapse_image[j];
+      for (int i = lapse_image[j]; i < window_end; i++) begin
+        expected_latency = ahead + 4 * (LAPSE_QUARTERS[j] - 2 * (i - lapse_image[j]));
+        if (expected_latency < settled)
+          expected_latency = settled;
+        if (image_latency[i] != expected_latency)
+          fail($sformatf("image %0d, %0d after beam_ready lapse %0d, took %0d core cycles, expected %0d (%0d before the lapse)", i,
+                         i - lapse_image[j], j + 1, image_latency[i], expected_latency, ahead));
+        if (image_latency[i] > worst) begin
+          worst = image_latency[i];
+          worst_image = i;
+        end
+        if (image_latency[i] > LATENCY_LIMIT)
+          recovered = i + 1;
+      end
+      if (LAPSE_WITHIN[j] && worst > LATENCY_LIMIT)
+        fail($sformatf("beam_ready lapse %0d of %0d clk_quarter cycles put image %0d at %0d core cycles, beyond %0d", j + 1,
+                       LAPSE_QUARTERS[j], worst_image, worst, LATENCY_LIMIT));
+      if (!LAPSE_WITHIN[j] && worst <= LATENCY_LIMIT)
+        fail($sformatf("beam_ready lapse %0d delayed no image beyond %0d core cycles, the worst took %0d", j + 1, LATENCY_LIMIT, worst));
+      if (recovered - lapse_image[j] > allowed)
+        fail($sformatf("the latency came back within %0d core cycles %0d images after beam_ready lapse %0d, at most %0d are allowed",
+                       LATENCY_LIMIT, recovered - lapse_image[j], j + 1, allowed));
+      $display("bench: lapse %0d, %0d clk_quarter cycles at image %0d: worst latency %0d core cycles (image %0d), within %0d again from image %0d, %0d images after the lapse (ceil(L / 2) = %0d), %0d core cycles from image %0d to %0d",
+               j + 1, LAPSE_QUARTERS[j], lapse_image[j], worst, worst_image, LATENCY_LIMIT, recovered, recovered - lapse_image[j], allowed,
+               image_latency[window_end - 1], lapse_image[j] + allowed, window_end - 1);
+      ahead = settled;
+    end
+    $display("bench: ant_ready low at %0d clk_half edges from the first lapse to the drain, %0d words differ from the model",
+             lapse_ready_lows, word_mismatches);
+  endfunction
+
   task automatic end_of_case();
     wait_open();
     waiting_for = "the remaining beam words";
@@ -1633,7 +1777,11 @@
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
@@ -2211,7 +2359,10 @@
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
