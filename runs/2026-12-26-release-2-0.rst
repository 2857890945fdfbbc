Release 2.0 of the 124-beam derivative, 2026-12-26
==================================================

Run J built the derivative baghlan_bf124 in a clean clone from an empty
build folder with the closure fixes of the run records "Derivative datapath
reset net", "Derivative shift-mode insertion delay" and "Derivative closing
stage, one delay cell for each miss", all of 2026-12-26, and signed it off.
Its first sign-off found two misses on sign-off's slow-corner parasitics that
the ECO rounds' nominal extraction had met, and the closing stage gained a
setup step for them before the second.

How the run went
----------------

.. list-table::
   :header-rows: 1

   * - from
     - commit
     - what ran
   * - 16:58
     - 7459399
     - ``make signoff-124 THREADS=8 SIGNOFF_FLAGS=--record`` from an empty
       build folder: synthesis to 5_4_eco in 115.5 minutes, stopped as the
       closing stage began
   * - 18:55
     - d903a53
     - the same command in the same folder, with the closing stage's rounds:
       every stage key up to 5_4_eco was unchanged, so nothing before it
       ran again. One delay cell, 6_final, then sign-off (J1) and the
       project's checks, stopped at 19:26 once two groups had failed
   * - 19:26
     - 1f48d61
     - the closing stage with a setup step on flow/lib/eco_hold.tcl, which
       stopped with RSZ-0074 in repair_design
   * - 19:41
     - e0f0fec
     - the closing stage with its own setup step (eco_setup.tcl), 6_final,
       then sign-off and the project's checks side by side (J2)

Run J1 read these two misses, both at the slow corner in the functional
mode::

    FAIL  electrical   17 of 19 items passed, 217 s
    FAIL  slack        35 of 36 items passed, 223 s
    slack max setup -0.234569 u_gridder/add_written$_DFF_PN0_/D    from u_row_pass/grid_a_address0[1]$_DFFE_PN0P_/Q
    slack max setup -0.093984 u_gridder/flag_written$_DFF_PN0_/D   from u_row_pass/grid_a_address0[1]$_DFFE_PN0P_/Q
    u_column_pass/_205_/B    2.507400    2.639672   -0.132272 (VIOLATED)

The ECO rounds had left add_written at +0.088 ns on their nominal
extraction. Its path runs through a 0.79 ns dlygate4sd3 that the fast-corner
hold session at global route put on grid_a_address0[1]'s output, ahead of
both the grid buffer's address pin and the gridder. The slew miss is a
nand4_1 (u_column_pass/_197_) driving 380 um of wire, 0.144 pF at sign-off's
maximum RC, against 0.127 pF and 2.363 ns in run H2.

The closing stage now starts on sign-off's slow-corner extraction of 5_4_eco
(flow/baghlan_bf124/eco_setup.tcl). It takes out every delay cell on a path
within eco_setup_margin of a setup miss, leaving the hold rounds to mend each
endpoint that then misses at its own pin, and puts a buf_4 beside the driver
of every net with a slew miss. A first version used repair_timing and
repair_design from the ECO rounds. repair_timing resized six cells and could
not close add_written, and repair_design then stopped::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_interpolator/_29898_/Y' ...

In run J2 the stage read::

    setup miss through hold26530 (sg13g2_dlygate4sd3_1): removed
    u_column_pass/_070_: slew miss, buffered beside its driver u_column_pass/_197_
    setup: 1 delay cells removed, 1 slew nets buffered, 1 cells new or moved, 3 nets to route
    timing round 1: 2 delay cells added for 2 endpoints below the floor, 0 left
    timing round 2: 0 delay cells added for 0 endpoints below the floor, 0 left

The grid buffer's address pin that the removed cell had served was left at
+0.010 ns, so the 0.79 ns cell had been far more than its hold needed. Round 1
gave it and u_cal_table A_ADDR[4] one dlygate4sd1 each.

A run from an empty folder at 1f48d61 (run K) was started at 19:27 and
stopped in its clock tree stage, once that commit's closing stage had been seen to
fail. No run
has gone from an empty folder to sign-off in one command at e0f0fec.

Sign-off of run J2
------------------

The final database is build/baghlan_bf124/6_final.odb, MD5
34437c5569625c5288376aa558543dde. ``signoff run signoff/baghlan_bf124.toml
--release --out build/signoff/baghlan_bf124_release`` ran on it beside the
recorded run and took 23 minutes::

    PASS  slack        36 of 36 items passed, 416 s
    PASS  electrical   19 of 19 items passed, 413 s
    PASS  power        4 of 4 items passed, 900 s
    PASS  mutants      2 of 2 items passed, 1044 s
    PASS  ir           2 of 2 items passed, 1233 s
    PASS  drc          3 of 3 items passed, 1353 s
    PASS  lvs          12 of 12 items passed, 1368 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=3.8828e+06 ... cell_area_um2=1.0352e+06 wire_length_um=3.419e+06 power_mw=67.624 period_ns=6.944 setup_slack_ns=0.080616 hold_slack_ns=0.010085 ...
    SIGNOFF PASS baghlan_bf124: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC notes that the kit's extra rules are not run for a release of over
10,000 cells, and that density was not checked.

The recorded run, ``signoff run signoff/baghlan_bf124.toml --record``, took
62 minutes beside the release run and the project's checks, and ran the
kit's main and extra DRC rules (862 KLayout rules)::

    PASS  slack        36 of 36 items passed, 261 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  drc          3 of 3 items passed, 3600 s
    PASS  lvs          12 of 12 items passed, 1378 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS baghlan_bf124: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff-124`` then exited with status 2, because one of the project's
checks failed (see Project checks)::

    baghlan_bf124: exit 0
    baghlan_bf124-checks: exit 2

.. list-table::
   :header-rows: 1

   * - figure
     - run H2
     - run J2
   * - worst setup, every mode and corner
     - +0.046 ns (recovery to u_gridder from datapath_reset_n)
     - +0.081 ns (u_interpolator digit_two[13] to sum_row[78], slow)
   * - worst hold
     - +0.011 ns (fast)
     - +0.010 ns (u_cal_table A_DIN[0], fast, both modes)
   * - worst recovery through datapath_reset_n
     - +0.046 ns
     - +1.986 ns
   * - delay cells of the closing stage
     - 7 for 4 pins
     - 2 for 2 pins, and one delay cell taken out
   * - power, workload, typical corner
     - 67.60 mW, 16.77 mW in the clock
     - 67.62 mW, 16.80 mW in the clock
   * - clk_core insertion, functional / shift, slow
     - 2.813 / 2.926 ns
     - 2.802 / 2.692 ns
   * - clk_core skew, slow / typical / fast
     - 0.491 / 0.306 / 0.231 ns
     - 0.522 / 0.327 / 0.256 ns
   * - shift-mode spread of the tree means, slow / typical / fast
     - 0.194 / 0.028 / 0.038 ns
     - 0.210 / 0.037 / 0.032 ns
   * - static drop, VDD / VSS
     - 0.17% / 0.15%
     - 0.19% / 0.15%
   * - utilization, routed
     - 53.2%
     - 53.0%
   * - cell area
     - 1.042 mm2
     - 1.035 mm2

Project checks
--------------

``make d124-checks`` ran on the same database beside the recorded sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - check_clocks, three corners, both modes
     - pass
   * - crossing report
     - pass, every path between clk_core and the divided clocks met in six
       sessions, no multicycle path (runs/release_2_0_crossings.txt)
   * - check_tm2
     - pass, 0 TopMetal2 shapes
   * - check_floorplan
     - pass, 53.0% utilization
   * - four-state reset
     - pass, 489 samples
   * - divider phase, zero delay and slow corner
     - pass, 10 pulses and 16 pairs
   * - divider phase, fast corner
     - FAIL, see below
   * - scan shift
     - pass, 8 chains, 6,878 flops, 3 lockup latches

At the fast corner every pulse and pair case passed, and the check failed on
its own comparison of the simulated clock delay with the timer's::

    case common           FAIL, 1 misses, first: clock delay at u_tracker/table_read_data[10]$_DFF_P_/CLK 1.243 ns in simulation, 1.192 ns from the timer
    FAIL divider-phase-fast: 1 misses, ...

The check allows 0.050 ns there, because its SDF rewrite moves each net's
largest wire delay into the driving cell and so delays every other load of
the net. The core tree's probe read 0.042 ns over the timer at the fast
corner in run H2 and 0.039 ns at the slow corner here, and the other four
probes read 0.009 to 0.025 ns under it. The miss is 0.001 ns over the
tolerance and says nothing against the divider, but the check stands failed,
and its tolerance has not been changed.

scripts/sdf_wire_offset.py walks a probe's clock path back through the SDF
that the check wrote and sums, at each stage, the net's largest wire delay
less the probe path's own, which is what the rewrite adds. Its output, on
run J2's SDF files:

.. list-table::
   :header-rows: 1

   * - probe, corner
     - simulated less timer
     - extra wire delay from the rewrite
     - difference
   * - core, u_tracker table_read_data[10], fast
     - +0.051 ns
     - 0.065 ns (18 stages)
     - -0.014 ns
   * - core, slow
     - +0.039 ns
     - 0.066 ns
     - -0.027 ns
   * - half, u_antenna_input ant_ready, fast
     - -0.012 ns
     - 0.004 ns
     - -0.016 ns
   * - quarter, u_beam_output beam_valid, fast
     - -0.009 ns
     - 0.005 ns
     - -0.014 ns

The core probe's path crosses two wide nets, wire26187 (0.026 ns under its
largest load's wire) and clkbuf_4_0_0_core_clock_regs (0.024 ns), where the
half and quarter probes' paths cross almost none. With the rewrite's extra
delay taken out, every probe at the fast corner sits 0.014 to 0.016 ns under
the timer. The check still compares without that correction, so it fails;
folding the offset into its comparison is left for a later change of the
check, with its self-test.

Views
-----

``make d124-views-selftest THREADS=4`` in a clone at the release's flow
commit, on the same build folder, built the nine views from that database,
read each back, compared the Liberty models' antenna and beam arcs with flat
timing at three corners (110 arcs at the slow corner, every setup and hold
arc within 0.005 ns under the writer's conditions), and then saw every
read-back fail on its damaged copy::

    selftest: spef failed as it must, exit status 1, 20 s
    selftest: arcs_slow failed as it must, exit status 1, 68 s
    views-selftest: every read-back failed where it must

Releases 1.0 to 1.2
-------------------

At 8a31249, which changes no flow file of e0f0fec, ``make final eco-final
power-final THREADS=8`` on the working build folder, which holds run G's
three databases, ran no flow tool: all 25 stage keys of releases 1.0 to 1.2
equal run G's, and the final databases keep their MD5 (7b0be178...,
692e92e2..., 9f6471b6...). The same held at 1f48d61.
