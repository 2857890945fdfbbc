Bench of the register handshake across a reset of one side, on top of release 1.1's bench and of
the derivative's

The test handshake_reset runs on its own (+test=handshake_reset) or after a case
(+then=handshake_reset). Sign-off allows at most 12 runs, so the design files run it after the
reset_reg case, which is left as it was. It drives its own antenna stream where it needs one and
leaves the beam words unjudged.

A table read that the core holds waiting is cut by reg_rst_n of the minimum length, 3 clk_reg
cycles, one to two clk_reg cycles after reg_req rose, and the host drops reg_req. Beam-table reads
are aimed over the tracker's stream at full rate, and calibration-table reads fall inside a train
of div_sync pulses every second core cycle. After the release an ID read must return ID and a
CONFIG write must read back, in turns first, so that a done level left over from the cut read is
seen whichever access it answers.

A calibration write of 0x00000023 to 0x101 is cut by reg_rst_n 6 to 18 ns after the clk_reg edge
that raises the request level to the core. Afterwards no register and no table word but 0x101 may
have changed.

A CONFIG read after a write of 0x123 is cut by rst_n of the minimum length, 8 core cycles, 0 to
12 ns after the core edge that raises the done level, with the clk_reg edge that takes the read
chosen at 40 phases to clk_core. The reply must be 0x123 or the reset value 0x480.

Assertions. The core must start an access only on a held address, write flag and write data that
have been still for a core period and are what the host asked for. The port must raise reg_ack at
least a core period away from any change of the read data, either way. They reach inside the
design, so only a build with RTL_PROBES has them, and so does the log of whether the core was
waiting for the table when reg_rst_n fell, which fails the run if it never was. Sign-off builds the
bench without them and judges the ports alone. make handshake-probes and d124-handshake-probes run
every run of the design files with them.

--- a/tb/baghlan_bf_tb.sv
+++ b/tb/baghlan_bf_tb.sv
@@ -76,6 +76,50 @@
   localparam int TABLE_SWEEP_LAST = 8;
   localparam int STALL_MARGIN = 64;
 
+  // Register handshake across a reset of one side
+  // The tracker streams an image's beams from about 580 core cycles after its last sample and takes
+  // the beam table in nearly every cycle for BEAMS cycles, so a host read that the core starts then
+  // waits. The reads are aimed across that window, a little either side of it.
+  localparam int STREAM_ANTENNAS = 128;
+  localparam int STREAM_CHANNELS = 36;
+  localparam int STREAM_WARM_IMAGES = 4;
+  localparam int STREAM_CUTS = 16;
+  localparam int STREAM_LEAD_FIRST = 556;
+  localparam int STREAM_LEAD_STEP = 4;
+  localparam int REGISTER_RESET_CYCLES = 3;
+  localparam real CUT_DELAY_FIRST = 22.0;
+  localparam real CUT_DELAY_STEP = 2.0;
+  localparam int CUT_DELAYS = 8;
+
+  // A div_sync every second core cycle restarts the resynchronization at each pulse, and the tables
+  // stay quiet until 12 cycles after the last one. The train outlasts the cut and the access after it.
+  localparam int SYNC_CUTS = 8;
+  localparam int SYNC_TRAIN_PULSES = 48;
+  localparam int SYNC_TRAIN_LEAD = 4;
+
+  // reg_rst_n falls this long after the clk_reg edge that raises the request level to the core. The
+  // times are multiples of 32 ps, which keeps them off every clk_core edge as the clk_reg offset does.
+  localparam real HOLD_CUT_FIRST = 6.016;
+  localparam real HOLD_CUT_STEP = 0.512;
+  localparam int HOLD_CUTS = 24;
+  localparam logic [11:0] HOLD_CUT_ADDRESS = 12'h101;
+  localparam logic [31:0] HOLD_CUT_WORD = 32'h0000_0023;
+  localparam int TABLE_WORDS = 768;
+  localparam int CHECKED_REGISTERS = 7;
+  localparam logic [11:0] CHECKED_ADDRESSES [CHECKED_REGISTERS] = '{12'h001, 12'h003, 12'h004, 12'h005, 12'h006, 12'h007, 12'h008};
+
+  // rst_n falls this long after the core edge that raises the done level of a CONFIG read, the third
+  // after the clk_reg edge that raises the request level, and stays low for the minimum. The first
+  // delay lands just after the edge. The clk_reg edge is chosen for its phase to the core clock.
+  localparam logic [31:0] REPLY_CONFIG = 32'h0000_0123;
+  localparam int CORE_RESET_CYCLES = 8;
+  localparam int REPLY_DELAYS = 4;
+  localparam real REPLY_RESET_DELAYS [REPLY_DELAYS] = '{0.001, 4.0, 8.0, 12.0};
+  localparam int REPLY_PHASES = 40;
+  localparam int REPLY_LOOKAHEAD = 48;
+  localparam int REPLY_SETTLE_CYCLES = 16;
+  localparam longint HANDSHAKE_CYCLES = 400000;
+
   // Stimulus opcodes
   localparam logic [3:0] OP_SAMPLE = 4'h1;
   localparam logic [3:0] OP_WRITE = 4'h2;
@@ -307,6 +351,29 @@
   int release_edges;
   int release_first_ack;
 
+  // Register handshake across resets
+  bit handshake_alone;
+  bit handshake_after;
+  bit handshake_running;
+  string then_test;
+  string handshake_step;
+  bit stream_on;
+  bit stream_busy;
+  event image_sent;
+  realtime image_sent_time;
+  bit train_busy;
+  bit cut_armed;
+  bit cut_follow;
+  int cut_probes;
+  int cut_waits;
+  int cut_overlaps;
+  bit reply_armed;
+  realtime reply_done_time;
+  int reply_probes;
+  int reply_matches;
+  logic [31:0] registers_before [CHECKED_REGISTERS];
+  logic [31:0] table_before [TABLE_WORDS];
+
   // Test mode run
   bit test_run;
   bit test_armed;
@@ -351,7 +418,7 @@
       $display("bench: reg_ack rose at the earliest at clk_reg edge %0d after a reg_rst_n release", release_first_ack);
     if (same_open_delay)
       $display("bench: %0d resynchronizations reopened ant_ready %0d core cycles after the div_sync that started or last restarted them", resync_openings, open_delay);
-    if (!test_run && beam_ready_mode == 0) begin
+    if (!test_run && beam_ready_mode == 0 && !handshake_running) begin
       $display("bench: first-word timing judged on %0d images, %0d of them with the last sample on a clk_quarter edge", timing_checks, timing_checks_quarter);
       if (timing_checks == 0 && fail_count == 0) begin
         fail_count++;
@@ -443,6 +510,12 @@
       "tables", "framing", "div_sync", "tracking", "grid_collision": ;
       "double_sync": same_open_delay = 1;
       "test_mode": test_run = 1;
+      // The workload's case gives BEAMS for the ID check, and its stimulus is not sent
+      "handshake_reset": begin
+        handshake_alone = 1;
+        if (!$value$plusargs("case=%s", case_name))
+          case_name = "workload";
+      end
       default: begin
         fail($sformatf("unknown test '%s'", test_name));
         finish_run();
@@ -645,6 +718,23 @@
     release_watch = 0;
     release_edges = 0;
     release_first_ack = 0;
+    handshake_alone = 0;
+    handshake_after = 0;
+    handshake_running = 0;
+    handshake_step = "";
+    stream_on = 0;
+    stream_busy = 0;
+    image_sent_time = 0;
+    train_busy = 0;
+    cut_armed = 0;
+    cut_follow = 0;
+    cut_probes = 0;
+    cut_waits = 0;
+    cut_overlaps = 0;
+    reply_armed = 0;
+    reply_done_time = -1.0;
+    reply_probes = 0;
+    reply_matches = 0;
     test_armed = 0;
     test_closed = 0;
     test_closed_reported = 0;
@@ -691,6 +781,12 @@
     reg_wdata = 0;
 
     choose_policy();
+    if ($value$plusargs("then=%s", then_test)) begin
+      if (then_test == "handshake_reset" && !test_run && !handshake_alone)
+        handshake_after = 1;
+      else
+        fail($sformatf("test '%s' cannot follow test '%s'", then_test, test_name));
+    end
     if (test_run)
       test_mode = 1;
     else
@@ -1049,7 +1145,7 @@
   // beam_valid, beam_first, beam_sample_start and beam_data hold until the word is taken.
   function automatic void beam_edge();
     logic [34:0] outputs;
-    if (!reset_acted)
+    if (!reset_acted || handshake_running)
       return;
     if (!beam_ready)
       ready_low_edges++;
@@ -1622,6 +1718,8 @@
       @(core_edge);
       last_progress = core_cycle;
     end
+    if (handshake_after)
+      handshake_checks();
     finish_run();
   endtask
 
@@ -2199,6 +2297,366 @@
     finish_run();
   endtask
 
+  // Register handshake across a reset of one side
+
+  // Samples at full rate from antenna 0 of channel 0. Once stream_on falls the stream stops at the
+  // next image boundary, and a port that closes restarts it with ant_first when it opens again.
+  task automatic antenna_stream();
+    int sample;
+    forever begin
+      wait (stream_on);
+      wait_open();
+      stream_busy = 1;
+      sample = 0;
+      while ((stream_on || sample % STREAM_ANTENNAS != 0) && !awaiting_open) begin
+        send_sample(16'(next_random()), sample % (STREAM_ANTENNAS * STREAM_CHANNELS) == 0);
+        if (sample % STREAM_ANTENNAS == STREAM_ANTENNAS - 1) begin
+          image_sent_time = stream_time - core_drive;
+          ->image_sent;
+        end
+        sample++;
+      end
+      stream_busy = 0;
+    end
+  endtask
+
+  // A reset or resynchronization that no case lists, so no expected words are cut
+  function automatic void quiet_ports();
+    settled = 0;
+    beam_waiting = 0;
+    closed_reported = 0;
+    awaiting_open = 1;
+    open_from = NEVER;
+  endfunction
+
+  task automatic write_config_back(input logic [31:0] value, input string when);
+    logic [31:0] read_value;
+    bit acknowledged;
+    register_access(1, 12'h001, value, read_value, acknowledged);
+    if (!acknowledged)
+      fail($sformatf("the CONFIG write of %h %s was not acknowledged", value, when));
+    register_access(0, 12'h001, 32'h0, read_value, acknowledged);
+    if (!acknowledged)
+      fail($sformatf("the CONFIG read %s was not acknowledged", when));
+    else if (read_value !== value)
+      fail($sformatf("CONFIG read %h after the write of %h %s", read_value, value, when));
+  endtask
+
+  // A table word written ahead of its cut, so that a reply that carries it is recognized
+  task automatic write_cut_word(input logic [11:0] address, input logic [31:0] word);
+    logic [31:0] value;
+    bit acknowledged;
+    register_access(1, address, word, value, acknowledged);
+    if (!acknowledged)
+      fail($sformatf("the write of table word %h ahead of its cut was not acknowledged", address));
+  endtask
+
+  task automatic check_cut_id(input logic [31:0] word, input string when);
+    logic [31:0] value;
+    bit acknowledged;
+    register_access(0, 12'h000, 32'h0, value, acknowledged);
+    if (!acknowledged)
+      fail($sformatf("the ID read %s was not acknowledged", when));
+    else if (value !== id_value)
+      fail($sformatf("the ID read %s returned %h%s, expected %h", when, value, value === word ? ", the cut read's word" : "", id_value));
+  endtask
+
+  // A read that the core holds waiting for a table, cut by reg_rst_n of the minimum length one to two
+  // clk_reg cycles after reg_req rose, with the host dropping reg_req. The reset falls after the
+  // core's start, which comes at the latest three core edges after the clk_reg edge that takes the
+  // read, and clear of every clk_core edge. Neither of the next accesses may take the cut read's
+  // reply: an ID read, and a CONFIG write that must read back, in turns first. The antenna count
+  // field of the written value is 0 or above 128, which both act as 128, so the stream keeps its
+  // framing.
+  task automatic cut_waiting_read(input logic [11:0] address, input logic [31:0] word, input int cut);
+    logic [31:0] value;
+    string when;
+    realtime cut_time;
+    real core_phase;
+    when = $sformatf("after the read of %h cut by reg_rst_n", address);
+    value = {20'd0, 4'(cut % 8), cut % 2 == 0 ? 8'h00 : 8'(8'h81 + cut)};
+    fork
+      begin
+        logic [31:0] cut_value;
+        bit cut_acknowledged;
+        register_access(0, address, 32'h0, cut_value, cut_acknowledged);
+      end
+    join_none
+    wait (reg_req === 1'b1);
+    @(register_edge);
+    cut_time = $realtime + CUT_DELAY_FIRST + real'(cut % CUT_DELAYS) * CUT_DELAY_STEP;
+    core_phase = phase_within(cut_time - core_period / 2.0, core_period) / core_period;
+    if (core_phase < 0.15 || core_phase > 0.85)
+      cut_time += core_period * 0.3;
+    handshake_step = $sformatf("read of %h cut by reg_rst_n %0.3f ns after the clk_reg edge that took it", address, cut_time - $realtime);
+    #(cut_time - $realtime);
+    cut_armed = 1;
+    reg_rst_n = 0;
+    host_abort = 1;
+    reg_req = 0;
+    #(reg_period * REGISTER_RESET_CYCLES);
+    reg_rst_n = 1;
+    cut_armed = 0;
+    wait (!register_busy);
+    if (cut % 2 == 0) begin
+      check_cut_id(word, when);
+      write_config_back(value, when);
+    end else begin
+      write_config_back(value, when);
+      check_cut_id(word, when);
+    end
+  endtask
+
+  function automatic void report_cuts(input string what);
+    if (cut_probes == 0) begin
+      $display("bench: %s, the core's table wait is not probed in this build", what);
+      return;
+    end
+    $display("bench: %s, the core waited for the table at %0d of %0d reg_rst_n falls and still at %0d when the next request came",
+             what, cut_waits, cut_probes, cut_overlaps);
+    if (cut_waits == 0)
+      fail($sformatf("%s, the core never waited for a table when reg_rst_n fell", what));
+  endfunction
+
+  // Beam-table reads aimed over the tracker's stream, lead core cycles after an image's last sample
+  task automatic stream_cuts();
+    longint lead;
+    logic [11:0] address;
+    logic [31:0] word;
+    waiting_for = "beam-table reads cut by reg_rst_n during the tracker's stream";
+    cut_probes = 0;
+    cut_waits = 0;
+    cut_overlaps = 0;
+    stream_on = 1;
+    repeat (STREAM_WARM_IMAGES)
+      @(image_sent);
+    for (int cut = 0; cut < STREAM_CUTS; cut++) begin
+      address = 12'h200 | 12'(next_random() % 512);
+      word = next_random();
+      write_cut_word(address, word);
+      @(image_sent);
+      lead = STREAM_LEAD_FIRST + cut * STREAM_LEAD_STEP;
+      // reg_req rises 5 ns after the clk_reg edge that follows the call
+      #(image_sent_time + real'(lead) * core_period - reg_period / 2.0 - reg_drive - $realtime);
+      cut_waiting_read(address, word, cut);
+    end
+    stream_on = 0;
+    wait (!stream_busy);
+    report_cuts("beam-table reads during the tracker's stream");
+  endtask
+
+  task automatic sync_train();
+    train_busy = 1;
+    expected_sync = 0;
+    repeat (SYNC_TRAIN_PULSES) begin
+      @(core_edge);
+      #(core_drive);
+      div_sync = 1;
+      @(core_edge);
+      #(core_drive);
+      div_sync = 0;
+    end
+    train_busy = 0;
+  endtask
+
+  // Calibration-table reads while a div_sync train keeps the tables quiet. Both ports are held still
+  // as for a single phase change.
+  task automatic sync_train_cuts();
+    logic [11:0] address;
+    logic [31:0] word;
+    waiting_for = "calibration-table reads cut by reg_rst_n during a div_sync train";
+    cut_probes = 0;
+    cut_waits = 0;
+    cut_overlaps = 0;
+    for (int cut = 0; cut < SYNC_CUTS; cut++) begin
+      address = 12'h100 | 12'(next_random() % 256);
+      word = next_random();
+      write_cut_word(address, word);
+      wait_open();
+      wait (divider_known);
+      quiet_ports();
+      beam_hold_low = 1;
+      repeat (2)
+        @(quarter_edge);
+      fork
+        sync_train();
+      join_none
+      repeat (SYNC_TRAIN_LEAD)
+        @(core_edge);
+      cut_waiting_read(address, word, cut);
+      wait (!train_busy);
+    end
+    wait_open();
+    report_cuts("calibration-table reads during a div_sync train");
+  endtask
+
+  // Every table word, read at the ports and kept, or compared with what was kept
+  task automatic read_tables(input bit compare);
+    logic [31:0] value;
+    bit acknowledged;
+    logic [11:0] address;
+    for (int i = 0; i < TABLE_WORDS; i++) begin
+      address = 12'h100 + 12'(i);
+      register_access(0, address, 32'h0, value, acknowledged);
+      if (!acknowledged)
+        fail($sformatf("the read of table word %h was not acknowledged", address));
+      else if (!compare)
+        table_before[i] = value;
+      else if (value !== table_before[i] && !(address == HOLD_CUT_ADDRESS && value === HOLD_CUT_WORD))
+        fail($sformatf("table word %h read %h after the writes of %h cut by reg_rst_n, %h before them",
+                       address, value, HOLD_CUT_ADDRESS, table_before[i]));
+    end
+  endtask
+
+  task automatic read_registers(input bit compare, input string when);
+    logic [31:0] value;
+    bit acknowledged;
+    foreach (CHECKED_ADDRESSES[i]) begin
+      register_access(0, CHECKED_ADDRESSES[i], 32'h0, value, acknowledged);
+      if (!acknowledged)
+        fail($sformatf("the read of register %h %s was not acknowledged", CHECKED_ADDRESSES[i], when));
+      else if (!compare)
+        registers_before[i] = value;
+      else if (value !== registers_before[i])
+        fail($sformatf("register %h read %h %s, %h before", CHECKED_ADDRESSES[i], value, when, registers_before[i]));
+    end
+  endtask
+
+  // Calibration writes cut by reg_rst_n as the core takes the request. With the antenna stream off
+  // no register or table word changes on its own, so only the written word may differ afterwards.
+  task automatic held_access_cuts();
+    real delay;
+    waiting_for = "calibration writes cut by reg_rst_n as the core takes them";
+    read_registers(0, "");
+    read_tables(0);
+    for (int cut = 0; cut < HOLD_CUTS; cut++) begin
+      delay = HOLD_CUT_FIRST + real'(cut) * HOLD_CUT_STEP;
+      fork
+        begin
+          logic [31:0] cut_value;
+          bit cut_acknowledged;
+          register_access(1, HOLD_CUT_ADDRESS, HOLD_CUT_WORD, cut_value, cut_acknowledged);
+        end
+      join_none
+      wait (reg_req === 1'b1);
+      @(register_edge);
+      handshake_step = $sformatf("write of %h cut by reg_rst_n %0.3f ns after the clk_reg edge that took it", HOLD_CUT_ADDRESS, delay);
+      #(delay);
+      reg_rst_n = 0;
+      host_abort = 1;
+      reg_req = 0;
+      #(reg_period * REGISTER_RESET_CYCLES);
+      reg_rst_n = 1;
+      wait (!register_busy);
+      read_registers(1, $sformatf("after the write of %h cut by reg_rst_n %0.3f ns after the clk_reg edge that took it",
+                                  HOLD_CUT_ADDRESS, delay));
+    end
+    read_tables(1);
+    $display("bench: %0d calibration writes cut by reg_rst_n %0.3f to %0.3f ns after the clk_reg edge that took them",
+             HOLD_CUTS, HOLD_CUT_FIRST, HOLD_CUT_FIRST + real'(HOLD_CUTS - 1) * HOLD_CUT_STEP);
+  endtask
+
+  // A CONFIG write, then a read whose request level rises at the clk_reg edge nearest the wanted
+  // phase to clk_core. rst_n falls delay after the core edge that raises the done level. The reply
+  // must be a value that CONFIG held: the one written, or the reset value.
+  task automatic reply_cut(input real delay, input real wanted);
+    logic [31:0] value;
+    bit acknowledged;
+    bit read_done;
+    int wait_edges;
+    real best;
+    real distance;
+    real request_phase;
+    realtime done_edge;
+    string setting;
+    register_access(1, 12'h001, REPLY_CONFIG, value, acknowledged);
+    if (!acknowledged)
+      fail("the CONFIG write ahead of an rst_n pulse was not acknowledged");
+
+    // The request level rises at the third clk_reg edge from here, later by the edges waited
+    wait_edges = 0;
+    best = core_period;
+    for (int k = 0; k < REPLY_LOOKAHEAD; k++) begin
+      distance = phase_within(last_register_edge_time + real'(k + 3) * reg_period - core_period / 2.0 - wanted, core_period);
+      if (core_period - distance < distance)
+        distance = core_period - distance;
+      if (distance < best) begin
+        best = distance;
+        wait_edges = k;
+      end
+    end
+    repeat (wait_edges + 1)
+      @(register_edge);
+
+    read_done = 0;
+    fork
+      begin
+        register_access(0, 12'h001, 32'h0, value, acknowledged);
+        read_done = 1;
+      end
+    join_none
+    wait (reg_req === 1'b1);
+    @(register_edge);
+    request_phase = phase_within($realtime - core_period / 2.0, core_period);
+    setting = $sformatf("rst_n %0.3f ns after the done level, request taken %0.3f ns after a clk_core edge", delay, request_phase);
+    handshake_step = {"CONFIG read cut by ", setting};
+    reply_done_time = -1.0;
+    reply_armed = 1;
+    repeat (3)
+      @(core_edge);
+    done_edge = $realtime;
+    #(delay);
+    rst_n = 0;
+    #(core_period * CORE_RESET_CYCLES);
+    rst_n = 1;
+    wait (read_done);
+    reply_armed = 0;
+    if (reply_done_time >= 0.0) begin
+      reply_probes++;
+      if (reply_done_time == done_edge)
+        reply_matches++;
+    end
+    if (!acknowledged)
+      fail($sformatf("the CONFIG read cut by %s was not acknowledged", setting));
+    else if (value !== REPLY_CONFIG && value !== CONFIG_RESET)
+      fail($sformatf("the CONFIG read cut by %s returned %h, CONFIG held only %h and %h", setting, value, REPLY_CONFIG, CONFIG_RESET));
+    repeat (REPLY_SETTLE_CYCLES)
+      @(core_edge);
+  endtask
+
+  task automatic reply_cuts();
+    waiting_for = "CONFIG reads cut by rst_n as the core reports them";
+    reply_probes = 0;
+    reply_matches = 0;
+    quiet_ports();
+    for (int d = 0; d < REPLY_DELAYS; d++)
+      for (int p = 0; p < REPLY_PHASES; p++)
+        reply_cut(REPLY_RESET_DELAYS[d], core_period * real'(p) / real'(REPLY_PHASES));
+    if (reply_probes == 0)
+      $display("bench: %0d CONFIG reads cut by rst_n, the done level is not probed in this build", REPLY_DELAYS * REPLY_PHASES);
+    else
+      $display("bench: %0d CONFIG reads cut by rst_n, the done level rose at the third core edge after the request in %0d of %0d",
+               REPLY_DELAYS * REPLY_PHASES, reply_matches, reply_probes);
+  endtask
+
+  // The datapath's words are judged by the other tests, so this stream's go unchecked
+  task automatic handshake_checks();
+    handshake_running = 1;
+    beam_ready_mode = 0;
+    valid_gap_percent = 0;
+    cycle_limit = core_cycle + HANDSHAKE_CYCLES;
+    fork
+      antenna_stream();
+    join_none
+    wait_open();
+    wait_register_idle();
+    stream_cuts();
+    sync_train_cuts();
+    held_access_cuts();
+    reply_cuts();
+    handshake_step = "";
+  endtask
+
   // beam_ready policies: held high, short random lows, or long stalls that fill the block
   task automatic drive_beam_ready();
     int low_left;
@@ -2353,6 +2811,96 @@
   always @(posedge dut.column_fft_clock)
     if (host_running && $realtime > 0)
       check_gated_edge("column_fft_clock (u_column_fft_gate)");
+
+  // Register handshake
+  // The core takes the held access at the edge where it starts one, and the port takes the read data
+  // at the edge where it raises reg_ack. What crosses must have been still for a core period by then,
+  // the bound on every path between the two clocks, and the read data must also stay so for a core
+  // period after a capture. The held access must be the one that the host asked for. Test mode runs
+  // both sides on test_clk and is left out.
+  realtime held_change_time = -1.0e6;
+  realtime read_change_time = -1.0e6;
+  realtime read_capture_time = -1.0e6;
+  logic [44:0] host_access;
+  logic [44:0] held_ahead;
+  bit start_ahead;
+
+  function automatic string during();
+    return handshake_step == "" ? "" : {", during the ", handshake_step};
+  endfunction
+
+  // These wait on the values themselves, because an always block with a plain sensitivity list is
+  // run by Verilator only when what its body reads changes.
+  always begin
+    @(dut.access_write or dut.access_address or dut.access_write_data);
+    held_change_time = $realtime;
+  end
+
+  always @(posedge dut.access_request)
+    host_access = {reg_we, reg_addr, reg_wdata};
+
+  always @(negedge clk_core) begin
+    start_ahead = dut.u_control_registers.start === 1'b1 && dut.u_control_registers.reset_n === 1'b1;
+    held_ahead = {dut.access_write, dut.access_address, dut.access_write_data};
+  end
+
+  task automatic check_access_start();
+    realtime edge_time;
+    edge_time = $realtime;
+    #(SETTLE_STEP);
+    if (edge_time - held_change_time < core_period)
+      fail($sformatf("the core started an access at %0.3f ns, %0.3f ns after the held address, write flag or data changed%s",
+                     edge_time, edge_time - held_change_time, during()));
+    if (held_ahead[44:32] !== host_access[44:32] || (held_ahead[44] && held_ahead[31:0] !== host_access[31:0]))
+      fail($sformatf("the core started an access at %0.3f ns with write %b, address %h, data %h, the host asked for write %b, address %h, data %h%s",
+                     edge_time, held_ahead[44], held_ahead[43:32], held_ahead[31:0], host_access[44], host_access[43:32], host_access[31:0], during()));
+  endtask
+
+  always @(posedge clk_core)
+    if (host_running && !test_mode && start_ahead)
+      check_access_start();
+
+  always begin
+    @(dut.access_read_data);
+    if (host_running && !test_mode) begin
+      read_change_time = $realtime;
+      if (read_change_time - read_capture_time < core_period)
+        fail($sformatf("access_read_data changed to %h at %0.3f ns, %0.3f ns after the port took it with reg_ack%s",
+                       dut.access_read_data, read_change_time, read_change_time - read_capture_time, during()));
+    end
+  end
+
+  always @(posedge reg_ack)
+    if (host_running && !test_mode) begin
+      read_capture_time = $realtime;
+      if (read_capture_time - read_change_time < core_period)
+        fail($sformatf("the port took access_read_data (%h) with reg_ack at %0.3f ns, %0.3f ns after it changed%s",
+                       reg_rdata, read_capture_time, read_capture_time - read_change_time, during()));
+    end
+
+  // Cuts of the handshake test
+  always @(negedge reg_rst_n)
+    if (cut_armed) begin
+      cut_probes++;
+      cut_follow = dut.u_control_registers.table_wait === 1'b1;
+      if (cut_follow)
+        cut_waits++;
+    end
+
+  always @(posedge dut.access_request)
+    if (cut_follow) begin
+      if (dut.u_control_registers.table_wait === 1'b1)
+        cut_overlaps++;
+      $display("bench: %s, the core waited for the table at the reset and %s when the next request came", handshake_step,
+               dut.u_control_registers.table_wait === 1'b1 ? "still" : "no longer");
+      cut_follow = 0;
+    end
+
+  always @(posedge dut.access_done)
+    if (reply_armed) begin
+      reply_armed = 0;
+      reply_done_time = $realtime;
+    end
 `endif
 
   initial begin
@@ -2374,7 +2922,12 @@
         drive_register_clock();
         drive_beam_ready();
       join_none
-      run_case();
+      if (handshake_alone) begin
+        power_up();
+        handshake_checks();
+        finish_run();
+      end else
+        run_case();
     end
   end
 
