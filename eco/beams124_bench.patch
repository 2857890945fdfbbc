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
next lapse.

The other phase. In the workload's phase, and in the pass above, the last sample of each image
falls on a clk_half edge that is not a clk_quarter edge. The phase follows from the clk_half edge
at which the first sample is taken after the divider is set, because at full rate the last
sample of every image falls in the phase of the edge ahead of the first. The bench now starts the
stream after an edge in the pass's own phase and checks the phase of every image. After the
drain it resets the core, sends div_sync and replays the same 62 images with the last samples on
clk_quarter edges, where the port runs 2 core cycles later. rst_n restarts the sample time count
and the counters and the tables keep their contents, so the expected words and the case's closing
register reads are unchanged. This pass has a lapse of 44 at image 2, which must keep ant_ready
high, 15 at image 27, which must keep every image within 900 (840 + 60), and 45 at image 37,
which must lower ant_ready while the block holds the first samples of image 42, n + 4 in the
specification's terms. A clk_half edge with ant_ready low holds the input back, so the latency
check takes 2 core cycles off for each such edge since the lapse, and the image spacing check
allows for them. On the derivative's RTL the pass measures 840 ahead of the first lapse, 1016
after 44 and 840 again from image 24, 900 after 15, and 1020 after 45, with ant_ready low at 2
clk_half edges from sample 4 of image 42 and 840 again from image 59. The rest of the case then
runs with release 1.1's varied beam_ready and sample gaps, as before.

Runs of this bench on the derivative's RTL with the lapses changed fail as they should. With 44 in
place of 45 the images go back to 838, with 46 ant_ready falls at image 29, and with 15 in place
of 14 image 51 takes 902 core cycles. In an earlier sweep of a single lapse, ant_ready first fell
at 46 cycles. In the second pass, 45 in place of 44 lowers ant_ready at sample 4 of image 7, 44 in
place of 45 leaves it high, 16 in place of 15 puts image 27 at 904, and a resynchronization in
place of the reset keeps the sample time count, so words from image 2 on differ from the model.
Without the wait for the ports to open, the replay runs in the workload's phase and the phase
check fails.

--- a/tb/baghlan_bf_tb.sv
+++ b/tb/baghlan_bf_tb.sv
@@ -31,6 +31,34 @@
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
+  // The second pass replays the same images with each image's last sample on a clk_quarter edge
+  // (LAPSE_LAST_PHASE), where the port runs 2 core cycles later. There 44 is the longest lapse that
+  // keeps ant_ready high, 15 keeps every image within the limit, and 45 lowers ant_ready at an
+  // image boundary (LAPSE_READY_FALLS), at image n + 4 in the specification's terms, the fifth after
+  // the image whose words the lapse holds (LAPSE_FALL_AFTER).
+  localparam int LAPSE_PASSES = 2;
+  localparam int LAPSES = 3;
+  localparam int LAPSE_LAST_PHASE [LAPSE_PASSES] = '{2, 0};
+  localparam int LAPSE_QUARTERS [LAPSE_PASSES][LAPSES] = '{'{32, 45, 14}, '{44, 15, 45}};
+  localparam int LAPSE_IMAGES [LAPSE_PASSES][LAPSES] = '{'{4, 24, 51}, '{2, 27, 37}};
+  localparam int LAPSE_GAIN [LAPSE_PASSES][LAPSES] = '{'{0, 4, 0}, '{0, 0, 0}};
+  localparam bit LAPSE_WITHIN [LAPSE_PASSES][LAPSES] = '{'{0, 0, 1}, '{0, 1, 0}};
+  localparam bit LAPSE_READY_FALLS [LAPSE_PASSES][LAPSES] = '{'{0, 0, 0}, '{0, 0, 1}};
+  localparam int LAPSE_WORD = 30;
+  localparam int LAPSE_FALL_AFTER = 5;
+  localparam int LATENCY_LIMIT = 900;
+
   // Test mode
   localparam real TEST_PERIOD = 40.0;
   localparam real RESET_SETTLE = 1.0;
@@ -184,6 +212,7 @@
   bit power_up_sweep;
   bit report_figures;
   bit same_open_delay;
+  bit lapse_part;
 
   // Case
   logic [47:0] stimulus [STIMULUS_DEPTH];
@@ -272,6 +301,7 @@
   bit beam_waiting;
   logic [34:0] beam_waiting_word;
   longint latency_max;
+  longint image_latency [IMAGE_DEPTH];
   int words_received;
   int images_dropped;
 
@@ -284,6 +314,22 @@
   int timing_checks;
   int timing_checks_quarter;
 
+  // beam_ready lapses
+  int lapse_pass;
+  bit lapse_align;
+  int lapse_left;
+  int lapse_next;
+  int lapse_image [LAPSES];
+  longint lapse_low_start;
+  int lapse_ready_lows [LAPSES];
+  int lapse_fall_image [LAPSES];
+  int lapse_fall_sample [LAPSES];
+  longint lapse_ant_lows [LAPSES];
+  int lapse_timing_start;
+  longint ant_low_edges;
+  longint image_ant_lows [IMAGE_DEPTH];
+  int word_mismatches;
+
   // Register port
   bit register_busy;
   realtime register_time;
@@ -416,11 +462,14 @@
     power_up_sweep = 0;
     report_figures = 0;
     same_open_delay = 0;
+    lapse_part = 0;
     case (test_name)
       "workload": report_figures = 1;
+      // The lapse part comes first, in two passes with beam_ready high and the samples at full rate,
+      // and end_lapse_part then turns on the varied beam_ready and the sample gaps.
       "backpressure": begin
-        beam_ready_mode = 2;
-        valid_gap_percent = 5;
+        lapse_part = 1;
+        lapse_align = 1;
       end
       "reset_core": begin
         beam_ready_mode = 1;
@@ -459,7 +508,8 @@
     int events;
     int first;
     int i;
-    folder = {"tests/cases/", case_name, "/"};
+    // Cases written by the model at BEAMS = 124
+    folder = {"tests/cases/beams124/", case_name, "/"};
     for (i = 0; i < STIMULUS_DEPTH; i++)
       stimulus[i] = {OP_END, 44'h0};
     for (i = 0; i < BEAM_DEPTH; i++)
@@ -621,11 +671,16 @@
     beam_waiting = 0;
     beam_waiting_word = 0;
     latency_max = 0;
+    lapse_pass = 0;
+    lapse_align = 0;
+    ant_low_edges = 0;
+    word_mismatches = 0;
     words_received = 0;
     images_dropped = 0;
     ready_low_edges = 0;
     timing_checks = 0;
     timing_checks_quarter = 0;
+    start_lapse_pass();
     register_busy = 0;
     register_time = -1.0;
     host_abort = 0;
@@ -669,6 +724,8 @@
       image_full[i] = 0;
       image_ready_lows[i] = 0;
       image_first_late[i] = 0;
+      image_latency[i] = 0;
+      image_ant_lows[i] = 0;
     end
 
     // Port levels
@@ -858,6 +915,7 @@
       image_last_phase[images_ended] = phase;
       image_full[images_ended] = full;
       image_ready_lows[images_ended] = ready_low_edges;
+      image_ant_lows[images_ended] = ant_low_edges;
     end
     images_ended++;
     image_samples = 0;
@@ -901,7 +959,7 @@
       ready_low_reported = 1;
       fail($sformatf("ant_ready is low with %0d samples of the current image taken (image %0d of segment %0d); it may fall only while the block holds an image's first sample",
                      since_image_start, images_ended, segment));
-    end else if (beam_ready_mode == 0 && close_images_left == 0) begin
+    end else if (beam_ready_mode == 0 && close_images_left == 0 && !(lapse_part && lapse_next > 0)) begin
       ready_low_reported = 1;
       fail($sformatf("ant_ready fell with beam_ready high and images 256 core cycles apart (image %0d of segment %0d)", images_ended, segment));
     end
@@ -965,6 +1023,15 @@
       port_opened();
     if (settled)
       check_ready();
+    if (settled && seen_ant_ready !== 1'b1)
+      ant_low_edges++;
+    if (lapse_part && lapse_next > 0 && seen_ant_ready !== 1'b1) begin
+      if (lapse_ready_lows[lapse_next - 1] == 0) begin
+        lapse_fall_image[lapse_next - 1] = images_ended;
+        lapse_fall_sample[lapse_next - 1] = since_image_start;
+      end
+      lapse_ready_lows[lapse_next - 1]++;
+    end
     if (!reset_acted)
       return;
     if (ant_valid && seen_ant_ready === 1'b1) begin
@@ -1024,9 +1091,11 @@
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
@@ -1038,10 +1107,23 @@
     end
     word_in_image++;
     expected_index++;
+
+    // Lapses of the backpressure run
+    if (lapse_part && lapse_next < LAPSES && images_received == LAPSE_IMAGES[lapse_pass][lapse_next] && word_in_image == LAPSE_WORD) begin
+      if (lapse_next == 0)
+        lapse_low_start = ready_low_edges;
+      lapse_image[lapse_next] = images_received;
+      lapse_ant_lows[lapse_next] = ant_low_edges;
+      lapse_left = LAPSE_QUARTERS[lapse_pass][lapse_next];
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
@@ -1535,6 +1617,13 @@
     // Any other operation may have ended on a clock edge, where a new ant_valid would race the block.
     if ($realtime != stream_time) begin
       @(half_edge);
+      // At full rate the last sample of every image falls in the phase of the clk_half edge ahead
+      // of the first, so a lapse pass starts its stream after an edge in its own phase.
+      if (lapse_align) begin
+        while (phase != LAPSE_LAST_PHASE[lapse_pass])
+          @(half_edge);
+        lapse_align = 0;
+      end
       #(core_drive);
     end
     if (valid_gap_percent > 0 && random_range(0, 99) < valid_gap_percent)
@@ -1605,6 +1694,182 @@
     events_applied++;
   endtask
 
+  function automatic void start_lapse_pass();
+    lapse_left = 0;
+    lapse_next = 0;
+    for (int j = 0; j < LAPSES; j++) begin
+      lapse_image[j] = -1;
+      lapse_ready_lows[j] = 0;
+      lapse_fall_image[j] = -1;
+      lapse_fall_sample[j] = 0;
+      lapse_ant_lows[j] = 0;
+    end
+    lapse_low_start = ready_low_edges;
+    lapse_timing_start = timing_checks;
+  endfunction
+
+  // Each pass of the lapse part ends at the case's first drain. Its images must come at full rate,
+  // each with its last sample in the pass's phase, and ant_ready may be low only after a lapse that
+  // lowers it. The k-th image after a lapse of L cycles takes 4 (L - 2 k) core cycles more than the
+  // images ahead of the lapse, or their latency plus the lapse's gain once that is smaller, up to
+  // the next lapse. A clk_half edge with ant_ready low since the lapse holds the image's last
+  // sample back by 2 core cycles and takes them off that latency. The latency must be within the
+  // limit again within ceil(L / 2) images.
+  function automatic void check_lapse_pass();
+    int allowed;
+    int recovered;
+    int worst_image;
+    int window_end;
+    int lapse_total;
+    int quarters;
+    longint worst;
+    longint ahead;
+    longint settled;
+    longint expected_latency;
+    longint spacing;
+    longint held;
+    longint image_held;
+
+    // Port levels, phase and image spacing
+    lapse_total = 0;
+    for (int j = 0; j < LAPSES; j++)
+      lapse_total += LAPSE_QUARTERS[lapse_pass][j];
+    if (lapse_next > 0 && ready_low_edges - lapse_low_start != lapse_total)
+      fail($sformatf("beam_ready was low at %0d clk_quarter edges of lapse pass %0d, the lapses add up to %0d",
+                     ready_low_edges - lapse_low_start, lapse_pass + 1, lapse_total));
+    for (int i = 0; i < images_received && i < IMAGE_DEPTH; i++)
+      if (image_last_phase[i] != LAPSE_LAST_PHASE[lapse_pass]) begin
+        fail($sformatf("image %0d of lapse pass %0d took its last sample in divider phase %0d, the pass runs in phase %0d", i,
+                       lapse_pass + 1, image_last_phase[i], LAPSE_LAST_PHASE[lapse_pass]));
+        break;
+      end
+    for (int i = 1; i < images_received && i < IMAGE_DEPTH; i++) begin
+      spacing = image_last_cycle[i] - image_last_cycle[i - 1];
+      held = image_ant_lows[i] - image_ant_lows[i - 1];
+      if (spacing != PASS_CYCLES + 2 * held) begin
+        fail($sformatf("images %0d and %0d of lapse pass %0d ended %0d core cycles apart with ant_ready low at %0d clk_half edges, full rate is %0d",
+                       i - 1, i, lapse_pass + 1, spacing, held, PASS_CYCLES));
+        break;
+      end
+    end
+    if (lapse_next < LAPSES || images_received <= LAPSE_IMAGES[lapse_pass][LAPSES - 1] + (LAPSE_QUARTERS[lapse_pass][LAPSES - 1] + 1) / 2
+        || images_received > IMAGE_DEPTH) begin
+      fail($sformatf("the lapse part of the case has %0d images, the %0d lapses of pass %0d need %0d", images_received, LAPSES, lapse_pass + 1,
+                     LAPSE_IMAGES[lapse_pass][LAPSES - 1] + (LAPSE_QUARTERS[lapse_pass][LAPSES - 1] + 1) / 2 + 1));
+      return;
+    end
+
+    // Latency ahead of the first lapse
+    ahead = 0;
+    for (int i = 0; i < lapse_image[0]; i++)
+      if (image_latency[i] > ahead)
+        ahead = image_latency[i];
+    $display("bench: lapse pass %0d, last samples in divider phase %0d, beam_ready lapses at word %0d, %0d images at full rate, %0d core cycles of latency before the first, first-word timing judged on %0d images",
+             lapse_pass + 1, LAPSE_LAST_PHASE[lapse_pass], LAPSE_WORD, images_received, ahead, timing_checks - lapse_timing_start);
+
+    // Each lapse up to the next one
+    for (int j = 0; j < LAPSES; j++) begin
+      quarters = LAPSE_QUARTERS[lapse_pass][j];
+      allowed = (quarters + 1) / 2;
+      settled = ahead + LAPSE_GAIN[lapse_pass][j];
+      window_end = j + 1 < LAPSES ? lapse_image[j + 1] : images_received;
+      if (window_end <= lapse_image[j] + allowed)
+        fail($sformatf("beam_ready lapse %0d at image %0d is followed by the next at image %0d, before it is made up", j + 1,
+                       lapse_image[j], window_end));
+
+      // ant_ready
+      if (LAPSE_READY_FALLS[lapse_pass][j] && lapse_ready_lows[j] == 0)
+        fail($sformatf("beam_ready lapse %0d of %0d clk_quarter cycles left ant_ready high, it must fall at an image boundary", j + 1, quarters));
+      if (!LAPSE_READY_FALLS[lapse_pass][j] && lapse_ready_lows[j] > 0)
+        fail($sformatf("ant_ready was low at %0d clk_half edges after beam_ready lapse %0d of %0d clk_quarter cycles, from sample %0d of image %0d",
+                       lapse_ready_lows[j], j + 1, quarters, lapse_fall_sample[j], lapse_fall_image[j]));
+      if (LAPSE_READY_FALLS[lapse_pass][j] && lapse_ready_lows[j] > 0
+          && (lapse_fall_image[j] != lapse_image[j] + LAPSE_FALL_AFTER || lapse_fall_sample[j] < 1 || lapse_fall_sample[j] > HELD_SAMPLES))
+        fail($sformatf("after beam_ready lapse %0d of %0d clk_quarter cycles ant_ready fell at sample %0d of image %0d, expected with the first samples of image %0d",
+                       j + 1, quarters, lapse_fall_sample[j], lapse_fall_image[j], lapse_image[j] + LAPSE_FALL_AFTER));
+
+      // Latency of each image
+      worst = 0;
+      worst_image = lapse_image[j];
+      recovered = lapse_image[j];
+      for (int i = lapse_image[j]; i < window_end; i++) begin
+        image_held = image_ant_lows[i] > lapse_ant_lows[j] ? image_ant_lows[i] - lapse_ant_lows[j] : 0;
+        expected_latency = ahead + 4 * (quarters - 2 * (i - lapse_image[j])) - 2 * image_held;
+        if (expected_latency < settled)
+          expected_latency = settled;
+        if (image_latency[i] != expected_latency)
+          fail($sformatf("image %0d, %0d after beam_ready lapse %0d, took %0d core cycles, expected %0d (%0d before the lapse, ant_ready low at %0d clk_half edges since)",
+                         i, i - lapse_image[j], j + 1, image_latency[i], expected_latency, ahead, image_held));
+        if (image_latency[i] > worst) begin
+          worst = image_latency[i];
+          worst_image = i;
+        end
+        if (image_latency[i] > LATENCY_LIMIT)
+          recovered = i + 1;
+      end
+      if (LAPSE_WITHIN[lapse_pass][j] && worst > LATENCY_LIMIT)
+        fail($sformatf("beam_ready lapse %0d of %0d clk_quarter cycles put image %0d at %0d core cycles, beyond %0d", j + 1,
+                       quarters, worst_image, worst, LATENCY_LIMIT));
+      if (!LAPSE_WITHIN[lapse_pass][j] && worst <= LATENCY_LIMIT)
+        fail($sformatf("beam_ready lapse %0d delayed no image beyond %0d core cycles, the worst took %0d", j + 1, LATENCY_LIMIT, worst));
+      if (recovered - lapse_image[j] > allowed)
+        fail($sformatf("the latency came back within %0d core cycles %0d images after beam_ready lapse %0d, at most %0d are allowed",
+                       LATENCY_LIMIT, recovered - lapse_image[j], j + 1, allowed));
+      $display("bench: lapse %0d, %0d clk_quarter cycles at image %0d: worst latency %0d core cycles (image %0d), within %0d again from image %0d, %0d images after the lapse (ceil(L / 2) = %0d), %0d core cycles from image %0d to %0d",
+               j + 1, quarters, lapse_image[j], worst, worst_image, LATENCY_LIMIT, recovered, recovered - lapse_image[j], allowed,
+               image_latency[window_end - 1], lapse_image[j] + allowed, window_end - 1);
+      if (lapse_ready_lows[j] > 0)
+        $display("bench: lapse %0d, ant_ready low at %0d clk_half edges from sample %0d of image %0d", j + 1, lapse_ready_lows[j],
+                 lapse_fall_sample[j], lapse_fall_image[j]);
+      else
+        $display("bench: lapse %0d, ant_ready high up to the next lapse", j + 1);
+      ahead = settled;
+    end
+    $display("bench: lapse pass %0d, %0d words of the run so far differ from the model", lapse_pass + 1, word_mismatches);
+  endfunction
+
+  // The second pass replays the case's full-rate images after a reset of the core. rst_n restarts
+  // the sample time count and the image counters and the tables keep their contents, so the words
+  // and the case's closing register reads are those of a single pass.
+  task automatic replay_lapse_part();
+    int first;
+    waiting_for = "a core reset ahead of the next lapse pass";
+    wait_register_idle();
+    lapse_pass++;
+    start_lapse_pass();
+    lapse_align = 1;
+    settled = 0;
+    closed_reported = 0;
+    awaiting_open = 1;
+    open_from = NEVER;
+    expected_index = segment_start;
+    images_received = 0;
+    word_in_image = 0;
+    for (int i = 0; i < IMAGE_DEPTH; i++)
+      image_latency[i] = 0;
+    @(core_edge);
+    #(core_drive);
+    rst_n = 0;
+    repeat (16)
+      @(core_edge);
+    #(core_drive);
+    rst_n = 1;
+    antenna_count = 128;
+    send_startup_sync();
+    wait_open();
+    first = 0;
+    while (first < STIMULUS_DEPTH && stimulus[first][47:44] != OP_SAMPLE)
+      first++;
+    stimulus_index = first - 1;
+  endtask
+
+  // The rest of the case runs with varied beam_ready and sample gaps
+  function automatic void end_lapse_part();
+    lapse_part = 0;
+    beam_ready_mode = 2;
+    valid_gap_percent = 5;
+  endfunction
+
   task automatic end_of_case();
     wait_open();
     waiting_for = "the remaining beam words";
@@ -1633,7 +1898,16 @@
       case (operation[47:44])
         OP_SAMPLE: send_sample(operation[15:0], operation[16]);
         OP_WRITE, OP_READ: register_operation(operation);
-        OP_DRAIN: drain(int'(operation[31:0]));
+        OP_DRAIN: begin
+          drain(int'(operation[31:0]));
+          if (lapse_part) begin
+            check_lapse_pass();
+            if (lapse_pass + 1 < LAPSE_PASSES)
+              replay_lapse_part();
+            else
+              end_lapse_part();
+          end
+        end
         OP_EVENT: apply_event(int'(operation[3:0]), operation[31:0]);
         OP_MARK: mark = int'(operation[15:0]);
         OP_END: end_of_case();
@@ -2211,7 +2485,10 @@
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
