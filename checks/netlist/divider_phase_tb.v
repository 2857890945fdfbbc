// Divided clock phase and port state around div_sync pulses, netlist in functional mode
`timescale 1ns/1ps
`include "divider_phase.vh"
module divider_phase_tb;

  localparam real CORE_PERIOD = 6.944;
  localparam real REG_PERIOD = 40.0;
  localparam real CLOCK_ARRIVAL = `CLOCK_ARRIVAL;
  localparam real DRIVE_DELAY = 1.0;
  localparam real EDGE_WINDOW = `EDGE_WINDOW;
  localparam integer RESET_EDGES = 8;
  localparam integer SETTLE_EDGES = 20;
  localparam integer CLOSED_EDGES = 64;
  localparam integer SPACING = 48;
  localparam integer TRAFFIC_SPACING = 300;
  localparam integer PHASE_TIMEOUT = 16;
  localparam integer BEAM_TIMEOUT = 1500;
  localparam integer ANTENNAS = 128;
  localparam integer MEASURE_FIRST = 40;
  localparam integer MEASURE_LAST = 80;
  localparam integer PAIR_SPACING = 48;

  reg clk_core = 0;
  reg clk_reg = 0;
  reg test_clk = 0;
  reg test_mode = 0;
  reg scan_en = 0;
  reg [7:0] scan_in = 0;
  reg rst_n = 0;
  reg reg_rst_n = 0;
  reg div_sync = 0;
  reg ant_valid = 0;
  reg ant_first = 0;
  reg [15:0] ant_data = 0;
  reg beam_ready = 1;
  reg reg_req = 0;
  reg reg_we = 0;
  reg [11:0] reg_addr = 0;
  reg [31:0] reg_wdata = 0;
  wire [7:0] scan_out;
  wire ant_ready;
  wire beam_valid;
  wire beam_first;
  wire beam_sample_start;
  wire [31:0] beam_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  baghlan_bf dut (
    .clk_core(clk_core), .test_clk(test_clk), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out), .rst_n(rst_n), .div_sync(div_sync),
    .ant_valid(ant_valid), .ant_first(ant_first), .ant_data(ant_data), .ant_ready(ant_ready),
    .beam_valid(beam_valid), .beam_first(beam_first), .beam_sample_start(beam_sample_start),
    .beam_data(beam_data), .beam_ready(beam_ready), .clk_reg(clk_reg), .reg_rst_n(reg_rst_n),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

  wire half_clock = `HALF_CLOCK;
  wire quarter_clock = `QUARTER_CLOCK;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  // The core clock as it reaches the registers, for the neighbors' side of the ports. Inputs
  // change DRIVE_DELAY after it and outputs are read at it, as a neighbor's registers would.
  reg arrival_clock = 0;
  initial begin
    #(CORE_PERIOD / 2.0 + CLOCK_ARRIVAL);
    forever begin
      arrival_clock = 1;
      #(CORE_PERIOD / 2.0);
      arrival_clock = 0;
      #(CORE_PERIOD / 2.0);
    end
  end

  // Trace
  // P: divided clocks after edge e, and the port outputs that edge leaves for the next one
  // D: div_sync sampled by edge e, B: beam word taken, S: antenna sample with ant_first taken
  // G: divided clock change away from a core edge, L: clock delay from the clk_core port
  // R: reset level of the core datapath or a divided domain, by the core edge that set it
  integer edges = 0;
  real last_rise = 0.0;
  reg reset_sampled = 1'bx;
  reg half_seen = 1'bx;
  reg quarter_seen = 1'bx;
  reg [1:0] neighbor_phase = 2'd2;
  reg sync_seen = 0;
  integer sample_index = 0;
  integer port_edges = 0;
  event drive_point;

  always @(posedge clk_core) begin
    last_rise = $realtime;
    port_edges = port_edges + 1;
  end

  always @(posedge arrival_clock) begin
    if (edges > 0)
      $display("P %0d %b %b %b %b %b", edges, half_seen, quarter_seen, ant_ready, beam_valid, reset_sampled);
    edges = edges + 1;
    reset_sampled = rst_n;
    sync_seen = div_sync === 1'b1;
    if (sync_seen)
      $display("D %0d", edges);

    // Neighbors' phase, and their half and quarter clock edges
    neighbor_phase = sync_seen ? 2'd3 : neighbor_phase + 2'd1;
    if (neighbor_phase == 2'd0 && beam_valid === 1'b1 && beam_ready)
      $display("B %0d %b %b", edges, beam_first, beam_sample_start);
    if (!neighbor_phase[0] && ant_valid && ant_ready === 1'b1) begin
      if (ant_first)
        $display("S %0d", edges);
      sample_index = sample_index + 1;
    end

    #(DRIVE_DELAY);
    half_seen = half_clock;
    quarter_seen = quarter_clock;
    if (!neighbor_phase[0] && rst_n) begin
      ant_valid = 1;
      ant_first = sample_index % ANTENNAS == 0;
      ant_data = sample_index * 16'h9e37;
    end
    -> drive_point;
  end

  always @(half_clock or quarter_clock)
    if ($realtime - last_rise > EDGE_WINDOW && $realtime > 0.0)
      $display("G %0.3f %b %b", $realtime, half_clock, quarter_clock);

  // Reset registers
  // Each change is put down to the last clk_core port edge before it, so the trace does not
  // depend on when in the cycle the register's clock or reset arrives.
  wire datapath_release = `DATAPATH_RELEASE;
  wire half_release = `HALF_RELEASE;
  wire quarter_release = `QUARTER_RELEASE;

  always @(datapath_release) $display("R datapath_release %0d %b", port_edges, datapath_release);
  always @(half_release) $display("R half_release %0d %b", port_edges, half_release);
  always @(quarter_release) $display("R quarter_release %0d %b", port_edges, quarter_release);

  // Clock delays
  task measure(input [8*16-1:0] name);
    if (edges >= MEASURE_FIRST && edges < MEASURE_LAST)
      $display("L %0s %0.4f", name, $realtime - last_rise);
  endtask

  always @(posedge `CORE_LEAF) measure("core");
  always @(posedge `HALF_LEAF) measure("half");
  always @(posedge `QUARTER_LEAF) measure("quarter");
  always @(posedge half_clock) measure("half_mux");
  always @(posedge quarter_clock) measure("quarter_mux");

  function [2:0] measured_phase;
    input half, quarter;
    case ({half, quarter})
      2'b11: measured_phase = 3'd0;
      2'b01: measured_phase = 3'd1;
      2'b10: measured_phase = 3'd2;
      2'b00: measured_phase = 3'd3;
      default: measured_phase = 3'd4;
    endcase
  endfunction

  // A pulse sampled by the next edge, after which the divider would be in phase target
  task send_pulse(input [1:0] target, input [8*16-1:0] name, input integer after);
    integer waited;
    begin
      waited = 0;
      @(drive_point);
      while (measured_phase(half_seen, quarter_seen) !== {1'b0, target - 2'd1} && waited < PHASE_TIMEOUT) begin
        @(drive_point);
        waited = waited + 1;
      end
      if (waited >= PHASE_TIMEOUT) begin
        $display("M timeout %0s", name);
      end else begin
        div_sync = 1;
        $display("M %0d %0s %0d", edges + 1, name, target);
        @(drive_point);
        div_sync = 0;
      end
      repeat (after) @(drive_point);
    end
  endtask

  // A phase-changing pulse and a second one spacing edges later. The second is marked with the phase
  // it would leave if the divider only counted on. Up to the fourth edge the divider still runs
  // in the old phase, and from then on in the phase the first pulse set.
  task send_pair(input [1:0] target, input integer spacing, input [8*16-1:0] name, input integer after);
    integer waited;
    reg [1:0] second;
    begin
      waited = 0;
      @(drive_point);
      while (measured_phase(half_seen, quarter_seen) !== {1'b0, target - 2'd1} && waited < PHASE_TIMEOUT) begin
        @(drive_point);
        waited = waited + 1;
      end
      if (waited >= PHASE_TIMEOUT) begin
        $display("M timeout %0s", name);
      end else begin
        second = spacing < 4 ? target + spacing : 2'd3 + spacing;
        div_sync = 1;
        $display("M %0d %0s %0d", edges + 1, name, target);
        $display("M %0d %0s %0d", edges + 1 + spacing, name, second);
        @(drive_point);
        if (spacing > 1) begin
          div_sync = 0;
          repeat (spacing - 1) @(drive_point);
          div_sync = 1;
        end
        @(drive_point);
        div_sync = 0;
      end
      repeat (after) @(drive_point);
    end
  endtask

  // Waits for the first word of an image and a few edges more, so that a pulse lands in mid-traffic.
  // After one wait in vain the bench only keeps the pulses apart, to keep a failing run short.
  reg beams_missing = 0;

  task wait_beams(input [8*16-1:0] name);
    integer waited;
    begin
      waited = 0;
      @(drive_point);
      while (!(beam_valid === 1'b1 && beam_first === 1'b1) && waited < BEAM_TIMEOUT && !beams_missing) begin
        @(drive_point);
        waited = waited + 1;
      end
      if (waited >= BEAM_TIMEOUT) begin
        $display("M timeout %0s", name);
        beams_missing = 1;
      end
      repeat (beams_missing ? SPACING : 10) @(drive_point);
    end
  endtask

  task core_reset;
    begin
      @(drive_point);
      rst_n = 0;
      ant_valid = 0;
      repeat (RESET_EDGES) @(drive_point);
      rst_n = 1;
      repeat (SETTLE_EDGES) @(drive_point);
    end
  endtask

  initial begin
    #(3 * REG_PERIOD + 0.1);
    reg_rst_n = 1;
  end

  // +cases=single or +cases=double runs one group after the start-up pulse
  reg [8*8-1:0] cases;
  initial
    if (!$value$plusargs("cases=%s", cases))
      cases = "all";

  initial begin
    repeat (RESET_EDGES) @(drive_point);
    rst_n = 1;
    repeat (SETTLE_EDGES + CLOSED_EDGES) @(drive_point);

    // Start-up with samples offered
    send_pulse(2'd1, "startup_change", cases == "double" ? SPACING : 0);
    if (cases != "double")
      single_cases;
    if (cases != "single")
      pair_cases;
    $display("BENCH DONE %0.3f", $realtime);
    $finish;
  end

  task single_cases;
    begin
      // Traffic through to the beam port
      wait_beams("traffic_agree");
      send_pulse(2'd3, "traffic_agree", TRAFFIC_SPACING);
      wait_beams("traffic_change");
      send_pulse(2'd2, "traffic_change", 0);
      wait_beams("change_by_1");

      // Every phase offset
      send_pulse(2'd0, "change_by_1", SPACING);
      send_pulse(2'd3, "agree", SPACING);
      send_pulse(2'd1, "change_by_2", SPACING);
      send_pulse(2'd2, "change_by_3", SPACING);
      send_pulse(2'd3, "agree_again", SPACING);

      // A reset closes the ports until the next pulse
      core_reset;
      repeat (CLOSED_EDGES) @(drive_point);
      send_pulse(2'd3, "startup_agree", SPACING);
      send_pulse(2'd2, "change_by_3b", SPACING);
    end
  endtask

  // Pairs at every spacing up to one past the release. For spacings 1 to 3 the second pulse lands
  // before the load, so the first pulse's phase decides whether it agrees, and both kinds are sent.
  task pair_cases;
    begin
      send_pair(2'd2, 1, "double_1_agree", PAIR_SPACING);
      send_pair(2'd0, 1, "double_1_change", PAIR_SPACING);
      send_pair(2'd1, 2, "double_2_agree", PAIR_SPACING);
      send_pair(2'd2, 2, "double_2_change", PAIR_SPACING);
      send_pair(2'd0, 3, "double_3_agree", PAIR_SPACING);
      send_pair(2'd1, 3, "double_3_change", PAIR_SPACING);
      send_pair(2'd0, 4, "double_4_agree", PAIR_SPACING);
      send_pair(2'd1, 5, "double_5_change", PAIR_SPACING);
      send_pair(2'd2, 6, "double_6_change", PAIR_SPACING);
      send_pair(2'd0, 7, "double_7_change", PAIR_SPACING);
      send_pair(2'd1, 8, "double_8_agree", PAIR_SPACING);
      send_pair(2'd2, 9, "double_9_change", PAIR_SPACING);
      send_pair(2'd0, 10, "double_10_change", PAIR_SPACING);
      send_pair(2'd1, 11, "double_11_change", PAIR_SPACING);
      send_pair(2'd2, 12, "double_12_agree", PAIR_SPACING);
      send_pair(2'd0, 13, "double_13_change", PAIR_SPACING);
    end
  endtask

endmodule
