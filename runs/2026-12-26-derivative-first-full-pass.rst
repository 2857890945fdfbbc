Derivative first full pass, 2026-12-26
======================================

The 124-beam derivative, baghlan_bf124, was taken from an empty build folder
to GDS, signed off whole, and put through every project check. The pass
found one class of miss, fast-corner hold on sign-off's parasitics, which a
closing stage on the routed database then mended.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - commit
     - where
   * - H
     - ``make d124-final THREADS=6`` from an empty build folder, 147 minutes
       beside other runs
     - fd77b49
     - clean clone
   * - H1
     - ``make signoff-124 THREADS=6`` on run H's database, which stages 1 to
       6_final left as they were, then sign-off and the project's checks side
       by side
     - 6c90f58 (flow inputs as fd77b49)
     - working build folder
   * - H2
     - the same clone as run H, brought to the closing stage's commit, then
       ``make signoff-124 SIGNOFF_FLAGS=--record THREADS=6``, which built only
       the closing stage and 6_final, then sign-off and the checks
     - 3ce8752
     - clean clone

The working build folder's 5_4_eco.odb and 6_final.odb have run H's MD5
(91029086a8f091b45184ff397e5be711; 6_final.odb of this flow is 5_4_eco.odb
written again), so run H1 judged the database that run H built from empty.
Stage keys of every stage from synthesis to 5_4_eco were unchanged between
fd77b49 and the later commits, so no stage before the closing one was rebuilt
in run H2.

Stage times of run H at six threads, with up to three other runs on the
machine: synthesis 133 s, placement 267 s, clock trees 704 s (tree 334 s,
leaf sizing 90 s, shift balance 158 s, repair 122 s), global routing and hold
repair 310 s, detailed routing 4214 s, the two ECO rounds 2,600 s.

Clock trees
-----------

The tree stage sized the leaves for their loads as they were built
(flow/baghlan_bf124/cts_leaves.tcl)::

    leaf sizes: tree u_clock_reset/u_core_mux/u_cell, latest register 2.943 ns
    leaf sizes: 934 of 937 leaves take sg13g2_buf_2
    leaf sizes: 3 of 937 leaves take sg13g2_buf_8
    leaf sizes: 3 leaves refused sg13g2_buf_2 for arrival

A first attempt compared the leaves against the latest falling-edge arrival,
which counts half a period, so every leaf passed; the script now compares
rising edges only. check_clocks on run H's database, slow corner, functional
mode::

    pass  insertion clk_core on u_core_mux 2.813 ns, limit 3 ns (u_interpolator/digit_two[13]$_DFF_PN0_/CLK)
    pass  skew clk_core on u_core_mux 0.491 ns, limit 0.6 ns
    pass  crossing skew clk_core to clk_half 0.092 ns, limit 0.6 ns
    pass  crossing skew clk_quarter to clk_core 0.228 ns, limit 0.6 ns
    clk_core          0.174  u_grid_buffer1/u_macro/A_CLK    0.166  clkbuf_leaf_104_row_fft_clock/X

In shift mode at the slow corner test_clk reaches the core tree's latest
register at 2.926 ns, 0.074 ns inside the insertion target, and the four
trees' means spread by 0.194 ns. clk_core skew is 0.491, 0.306 and 0.231 ns at
the slow, typical and fast corners, against release 1.2's 0.534, 0.374 and
0.306 ns.

Sign-off of the first pass (run H1)
-----------------------------------

::

    FAIL  slack        34 of 36 items passed, 361 s
        fail hold/func/fast_1p32V_m40C: -0.006864 ns (at least 0), u_gridder/cal_address[4]$_DFF_P_/Q to u_cal_table/u_macro/A_ADDR[4]; 1 of 14354 endpoints miss, by 0.006864 ns in all
        fail hold/shift/fast_1p32V_m40C: -0.006864 ns (at least 0), u_gridder/cal_address[4]$_DFF_P_/Q to u_cal_table/u_macro/A_ADDR[4]; 1 of 21236 endpoints miss, by 0.006864 ns in all
    PASS  drc          3 of 3 items passed, 3599 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for baghlan_bf124: run once with --record, and commit it
    figures: ... power_mw=67.602 period_ns=6.944 setup_slack_ns=0.046219 hold_slack_ns=-0.006864 ...
    SIGNOFF FAIL baghlan_bf124 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, power and die area within their goals (67.60 mW
against 71.5, 3.883 mm2). The record check needs a first run with
``--record``, which run H2 gives.

The hold miss is the flow's own margin running out. The ECO rounds repair hold
to +0.03 ns on the nominal extraction, and sign-off's fast corner takes
minimum RC, which releases 1.1 and 1.2 met by a closing timing stage of their
ECOs on sign-off's parasitics. The derivative's flow had no such stage. Four
SRAM input pins came out under +0.010 ns at the fast corner
(u_cal_table A_ADDR[4] at -0.007, u_transpose1 A_ADDR[4] and A_ADDR[7] and
u_transpose0 A_DIN[13] at +0.006 to +0.007 ns).

The worst setup path, +0.046 ns, runs from u_clock_reset's datapath reset
register to the gridder's registers. It carries two dlygate4sd3 delay cells
(0.68 and 0.62 ns) that hold repair put on the reset net before its
distribution buffers. Release 1.1's worst setup was +0.317 ns on another path.

Project checks of the first pass (run H1)
-----------------------------------------

check_clocks passed at the six corner-mode pairs, the crossing report in
six sessions, check_tm2, check_floorplan (53.2% utilization), the four-state
simulation and the scan shift simulation (8 chains, 6,878 flops and 3 lockup
latches). The divider-phase simulation failed in all three runs::

    FAIL divider-phase: 1 misses, first: no clock delay measured at u_interpolator/digit_negative[10]$_DFF_PN0_/CLK (134 s)

Its probe for the core tree's delay is the deepest register below the core
mux, and the search went through clock gates. On the derivative that found a
register behind the interpolator's clock gate, which saw no edge in the
measured window. The search now stops at clock gates. On the derivative it
then picks u_tracker/table_read_data[10], and on release 1.2's database the
same register as before (u_gridder/grid_b_write[1]), where the simulation
passes as in run G.

Closing stage
-------------

flow/baghlan_bf124/eco_timing.tcl, run by the stage 5_5_timing of
flow/baghlan_bf124/derivative.mk, reads sign-off's parasitics of the ECO
rounds' database (``signoff run --only parasitics -D odb_stage=5_4_eco``),
times each mode at each corner, puts a delay cell at every hold endpoint below
+0.010 ns whose setup slack is at least 0.5 ns, and routes the touched nets.
6_final then reads its database (FINAL_FROM=5_5_timing; release 1.0 keeps
5_4_eco). Its first two attempts crashed in the timer, which keeps path
objects only until the next change of the netlist, so it now reads the
endpoints' names and slacks before the fill comes out. The working run::

    u_cal_table/u_macro/A_ADDR[4]: hold -0.007 ns, delay cell
    u_transpose1/u_macro/A_ADDR[4]: hold 0.006 ns, delay cell
    u_transpose0/u_macro/A_DIN[13]: hold 0.006 ns, delay cell
    u_transpose1/u_macro/A_ADDR[7]: hold 0.007 ns, delay cell
    timing func fast: 4 delay cells added
    u_transpose1/u_macro/A_ADDR[4]: hold -0.028 ns, delay cell
    u_cal_table/u_macro/A_ADDR[4]: hold -0.023 ns, delay cell
    u_transpose1/u_macro/A_ADDR[7]: hold 0.003 ns, delay cell
    timing shift fast: 3 delay cells added

The shift-mode session reads the same extraction, in which the nets that the
functional session added have no parasitics, so it saw three of the four pins
again and gave them a second delay cell. Those paths have over 0.5 ns of
setup, and sign-off of the result (run H2) judges the routed wires.

Sign-off and checks after the closing stage (run H2)
----------------------------------------------------

Run H2 began 14:04 and ended 15:28 (84 minutes for the closing stage,
6_final, sign-off and the checks). Its 6_final.odb has the working closing
run's MD5 (cc835813fa0a95d7c9b7e2d7aadaafc4). Sign-off::

    PASS  slack        36 of 36 items passed, 284 s
    PASS  drc          3 of 3 items passed, 3820 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_image_cycles=256 bench_latency_cycles=838 bench_beams_per_image=124 synth_cells=65874 die_area_um2=3.8828e+06 core_area_um2=3.6762e+06 cell_area_um2=1.042e+06 wire_length_um=3.4251e+06 power_mw=67.599 period_ns=6.944 setup_slack_ns=0.046219 hold_slack_ns=0.0114 timed_endpoints=42442 exceptions=12 excepted_endpoints=672 max_delays_ns=6.944
    SIGNOFF PASS baghlan_bf124: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed on its database::

    check_clocks: PASS at slow, typical and fast in both modes
    crossing-report: PASS, every path between clk_core and the divided clocks met setup and hold in 6 sessions
    check_tm2: PASS
    check_floorplan: PASS (utilization 53.2%)
    PASS four-state: control outputs known in every window after reset, 489 samples (30 s)
    PASS divider-phase: 10 pulses and 16 pairs, divided clocks in the neighbors' phase after each, ports closed as specified (170 s)
    PASS divider-phase-slow: 10 pulses and 16 pairs, ... (581 s)
    PASS divider-phase-fast: 10 pulses and 16 pairs, ... (546 s)
    PASS scan-shift: 8 chains, 6878 flops and 3 lockup latches, every pattern out after exactly its chain length, 1116 test_clk cycles (264 s)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run G)
     - first pass (H1)
     - after the closing stage (H2)
   * - worst setup (func, slow)
     - +0.3227 ns
     - +0.0462 ns
     - +0.0462 ns
   * - worst hold (fast, both modes)
     - +0.0231 ns
     - -0.0069 ns
     - +0.0114 ns
   * - power, workload, typical corner
     - 66.33 mW
     - 67.60 mW
     - 67.60 mW (goal 71.5)
   * - clock power
     - 16.93 mW
     - 16.77 mW
     - 16.77 mW
   * - clk_core insertion, slow
     - 2.628 ns
     - 2.813 ns
     - 2.813 ns
   * - clk_core skew, slow / typical / fast
     - 0.534 / 0.374 / 0.306 ns
     - 0.491 / 0.306 / 0.231 ns
     - 0.491 / 0.306 / 0.231 ns
   * - clock pin slew, worst sink, slow
     - 0.163 ns
     - 0.174 ns (u_grid_buffer1 A_CLK)
     - 0.174 ns
   * - static drop
     - 0.11% / 0.10%
     - 0.17%
     - 0.17%
   * - utilization
     - 54.2%
     - 53.2%
     - 53.2%

The 448 added output buffer registers sit at the east end of band B, x from
1693 to 2366 um (median 2060 um) against 1378 to 2366 um (median 1833 um) for
the other 1,536, beside the beam pins (read from run H's final database).

Releases 1.0 to 1.2
-------------------

At commit 3ce8752, ``make final eco-final power-final`` on a copy of run G's
build folder rehashed the 25 stage keys of releases 1.0 to 1.2, found each
one equal to run G's, and ran no tool. The three final databases keep run G's
MD5 (release 1.0 7b0be17831e8ceccb27363aeff1da7cd, release 1.1
692e92e288333d9d6eb8d2c41d7ccfef, release 1.2
9f6471b69bcf9ea924d4c20eff89b901).

CI
--

``.ci/run`` on a clean clone of 3ce8752 with an empty HOME passed in 21.7
minutes, with run H2 on the machine beside it, and at 81c3032 on an idle
machine in 17.9 minutes. The derivative's part ran beside the 1.x part and
both exited 0.

Not checked
-----------

The derivative's views (``make views``) were not built. The release bars
(``--release``) were not run: the derivative is not released, and its outline
has not joined its limits. The power figures rest on a zero-delay workload
simulation, so glitch power is left out, and on the SRAMs' Liberty views as
the tool reads them.
