Release 1.1 ECO, 2026-12-25
===========================

Release 1.0 could come out of a resynchronization in the wrong divider phase
when a second div_sync followed a phase-changing one within 12 core cycles
(the design review, R-16). Release 1.0's RTL is frozen, so release 1.1 mends
it as an ECO on release 1.0's final database: eco/resync_rtl.patch changes
clock_reset in a copy of the RTL, eco/resync_bench.patch adds the bench run
test=double_sync to a copy of the bench, and flow/baghlan_bf/eco_resync.tcl
adds the same logic to the routed database by hand. signoff's equivalence
check proves the ECO's netlist against the patched RTL, synthesized with
release 1.0's script.

Cause and fix
-------------

In release 1.0 a pulse sampled at edge 1 or 2 of a resynchronization left
its count running, and a disagreeing pulse at edges 3 to 11 took the count
back to edge 3. The divider was loaded from the second pulse's reference
phase, but the datapath was released 10 or 11 edges after that pulse, in
divider phase 1 or 2, and ant_ready reopened 2 or 4 core cycles early.

The first draft of the fix restarted the count on every pulse during a
resynchronization. The review of the change (R-17 to R-22) showed two faults
in it: pulses 1 or 2 cycles apart left the datapath running with the tables
quiet, and agreeing pulses 4 or 8 cycles apart kept the block held for the
whole train. Release 1.1 therefore restarts on any pulse before the divider
load (edges 1 to 3), holding the datapath from the next edge, and after the
load only on a disagreeing pulse. A scratch Icarus simulation of clock_reset
alone compared the hand-written gates with the patched RTL over 1.6 million
cycles of random pulse trains and resets (0 mismatches), and release 1.0 beside
it released in the wrong phase in 1,551 of 4,113 resynchronizations. That
simulation is not part of the project; the proof is sign-off's equiv.

Tests on release 1.0 and on release 1.1
---------------------------------------

The bench run test=double_sync sends 19 pairs of pulses in mid-traffic, at
every spacing from 1 to 13 core cycles and with both phase relations at
spacings 1 to 3, and checks the closed ports, the reopening time, RESYNC_COUNT
and the beams against the model. On release 1.0's RTL it fails (the bench
stops after 20 failures)::

    BENCH FAIL [core cycle 19894, ...] ant_ready is high during the resynchronization that div_sync started at core cycle 19891 and restarted at 19892
    BENCH FAIL [core cycle 19907, ...] ant_ready reopened 15 core cycles after the div_sync that started or last restarted the resynchronization, the first resynchronization of the run reopened it after 17
    BENCH FAIL [core cycle 21548, ...] register 007 read 00000001, the model expects 00000002
    BENCH FAIL 20 checks failed

No beam value was wrong on release 1.0, even with four images after each
pair: the early release moves the gridder's lookups by one cycle, which
changes no value in a zero-delay simulation. The reopening time, the closed
ports and RESYNC_COUNT catch it.

The divider-phase simulation now has 16 pairs beside its 10 single pulses.
On release 1.0's final netlist 12 pairs fail, at zero delay and with the slow
corner's SDF alike::

    case double_1_agree   FAIL, 4 misses, first: core datapath held from 3 edges after the pulse, expected 2
    case double_2_agree   FAIL, 2 misses, first: core datapath released 10 edges after the pulse that set the phase, in phase 1, expected 12, in phase 3
    case double_3_agree   FAIL, 2 misses, first: core datapath released 9 edges after the pulse that set the phase, in phase 0, expected 12, in phase 3
    FAIL divider-phase: 28 misses, first: double_1_agree: core datapath held from 3 edges after the pulse, expected 2 (117 s)

The run
-------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit 63e18fa,
alone on this project's machine apart from the hand-off views. Release 1.0's
stages up to 5_4 had been built by ``make final`` from an empty build folder
in a clean clone at 1b361a1, whose release 1.0 flow files are the same as at
63e18fa; every database of that build is byte for byte build D's (SHA-256 of
4_1_cts.odb, 5_1_route_global.odb, 5_2_route_detail.odb, 5_4_eco.odb,
6_final.odb and 6_final.v), and only the GDS differs, in its time stamp. The
make reran release 1.0's final stage, whose script now takes an input
variable, and built the whole ECO. A first try of this make stopped at the
ECO's route stage, whose recipe read the stage key instead of the edit
database (fixed in 63e18fa), so the run was started again.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ECO synthesis of the patched copy (59,781 cells)
     - 119 s
   * - edit of the start database
     - 14 s
   * - fill, routing of the touched nets, antenna check
     - 559 s (router: 0 violations, 0 antenna violations)
   * - sign-off's parasitics and six timing sessions
     - about 6 minutes, no repair needed
   * - final database and GDS
     - 95 s
   * - sign-off of release 1.0, beside the ECO
     - about 52 minutes, SIGNOFF PASS, 29 checks
   * - sign-off of release 1.1
     - about 52 minutes, SIGNOFF PASS, 30 checks
   * - project checks on both databases
     - about 17 minutes, release 1.0's then release 1.1's, every check passing

The ECO's routed database is byte for byte the one from a trial of the same
edit at four threads on a copy of build D's database.

Netlist difference
------------------

scripts/netlist_diff.py on the two final netlists (fill cells aside, 122,630
before and 122,670 after)::

    72331 instances before, 72330 after
    added: 12, all in u_clock_reset
      eco_early_gate sg13g2_nand3_1, eco_restart_gate sg13g2_nor2b_1,
      eco_count_next0 sg13g2_nand2b_1, eco_count_next1..3 sg13g2_and2_1,
      eco_rehold_gate sg13g2_nand4_1, eco_run_release sg13g2_and2_1,
      eco_restart_release sg13g2_and3_1, eco_release_mux sg13g2_mux2_1,
      eco_ports_gate sg13g2_nand2b_1, eco_restart_event sg13g2_inv_1
    removed: 13, delaybuf_11 to delaybuf_21_clk_core, delaybuf_42_clk_core,
      u_image_bank0/delaybuf_22_clk_core, all sg13g2_buf_16
    resized: 0
    rewired pins of kept cells: 7
      u_clock_reset/_104_/A                              _048_ -> eco_ports_hold_n
      u_clock_reset/datapath_reset_register_n$_DFF_P_/D  _000_ -> eco_datapath_release
      u_clock_reset/resync_count[0..3]$_DFF_PN0_/D        resync_count_next[i] -> eco_count_next_i
      u_clock_reset/resync_event$_DFF_PN0_/D             phase_changes -> eco_restart

Every old net keeps at least one load, so no old gate went dead. The new
gates sit between 236 and 268 um east and 291 and 322 um north, among the
registers they feed. The three delay buffers that release 1.0 listed drove
nothing, and the ten others formed the chain from clknet_1_1_0_core_clock that
fed only delaybuf_11_clk_core.

.. figure:: eco_resync_region.png

   The ECO region of release 1.1's final database, 225 to 285 um east and 280
   to 330 um north, with the signal and clock wires hidden.

Frozen figures
--------------

signoff's frozen check against build/baghlan_bf/6_final.odb, with pins,
pin_order, outline and placement kept and the thirteen buffers as the only
exceptions: pass on every item (0 changes each). The goals, set before the
run: cells_moved 0 (at most 0), cells_added 12 (at most 20), cells_removed 13
(at most 13), nets_rerouted 47 (at most 120). Fill is not counted.

Slack before and after
----------------------

Sign-off's slack check on each release's own run, in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func, slow
     - +0.31664
     - +0.31657
     - +0.09934
     - +0.09934
   * - func, typical
     - +1.44422
     - +1.44450
     - +0.04610
     - +0.04603
   * - func, fast
     - +2.07625
     - +2.07623
     - +0.00906
     - +0.00906
   * - shift, slow
     - +16.55292
     - +16.55268
     - +0.07935
     - +0.07935
   * - shift, typical
     - +17.67461
     - +17.67464
     - +0.04610
     - +0.04603
   * - shift, fast
     - +18.09850
     - +18.09852
     - +0.00906
     - +0.00906

Every figure is at or above zero. Six are lower than release 1.0's, by 0.07
ps at most on hold and 0.23 ps on setup, at endpoints that the ECO did not
touch. The cause is the load that the removed buffers took off the clk_core
tree: delaybuf_12_clk_core was a load of clknet_1_1_0_core_clock_regs, whose
capacitance fell from 87.8 to 87.4 fF, so every sink below it is clocked 0.2
ps earlier. On the worst hold path (u_image_store/bank_a_write_data[26] to
u_image_bank1 A_DIN[26], fast corner) the launch clock and the capture clock
both move 0.2 ps earlier, and the slack changes by 0.001 ps. The paths through
the twelve new gates have at least 4.3 ns of setup slack at the slow corner
and 0.29 ns of hold at the fast corner (sign-off's parasitics, the ECO's
timing stage), so the repair step added nothing.

check_clocks before and after
-----------------------------

The project's clock check on both final databases in the same make, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - clk_core insertion, slow, func / shift
     - 2.629 / 2.710
     - 2.629 / 2.710
   * - clk_core skew, slow
     - 0.535
     - 0.534
   * - clk_core skew, typical / fast
     - 0.374 / 0.305
     - 0.374 / 0.305
   * - clk_half, clk_quarter, clk_reg skew, slow
     - 0.158 / 0.031 / 0.016
     - 0.158 / 0.031 / 0.016
   * - crossing skew, worst (clk_core to clk_half, slow)
     - 0.245
     - 0.245
   * - worst clock sink slew, slow
     - 0.135 (u_beam_table A_CLK)
     - 0.109 (u_image_bank2 A_CLK)
   * - spread of the four trees in shift mode, slow / typical / fast
     - 0.179 / 0.054 / 0.053
     - 0.180 / 0.054 / 0.053
   * - clock net pins
     - 9,088
     - 9,085

Every item passes on both. The crossing report gives the same worst setup
(+0.818 ns, clk_core to clk_half, func, slow) and hold (+0.271 ns, half tree
to core tree, shift, fast) on both, with no multicycle path. Sign-off's
figures move the same way: power 72.40 to 72.04 mW (clock 22.59 to 22.24
mW), static drop VDD 0.137% to 0.117% and VSS 0.126% to 0.112%, whose worst
point in release 1.0 was the dead buffer delaybuf_14_clk_core, and
utilization 54.51% to 54.49%.

Release run
-----------

``signoff run signoff/baghlan_bf_resync.toml --release`` on the same build,
after the make: SIGNOFF PASS, 31 checks passed, record 18 of 18 against the
recorded runs/signoff.csv, DRC with the kit's main rules (1,195 s).

Hand-off views
--------------

``make views views-selftest THREADS=4`` on release 1.1's database, beside
the sign-off runs, in 10 minutes: LEF 160 of 160 pins with 223 shapes, each
Liberty model 157 timing groups and 313 arcs, the SDC's 168 and 162 object
queries all matched, SPEF 72,716 of 72,908 nets annotated (the rest without
loads), and every damaged view refused by its read-back.

What was not run or not checked
-------------------------------

* The ECO's timing stage repairs hold only. Setup and slew, capacitance and
  fanout are reported in each session and were met on every touched path, so
  nothing was repaired; the stage has no setup or electrical repair of its
  own.
* The change adds no register, so no scan chain changed. The scan shift
  simulation ran on release 1.1's netlist and passed with the same eight
  chains.

* A single uninterrupted ``make signoff`` from an empty build folder at
  63e18fa. Release 1.0's stages came from the build at 1b361a1, as above.
  Run F at 7d4e1b1 later did that and rebuilt the same databases (run record
  "Release 1.1 from an empty build folder, 2026-12-26").
* The bench's probe runs (``make bench``) on the patched copy. The patched
  bench passes all 12 runs through signoff's bench and gate simulation, and
  its own runs with the probes were run on the patched RTL while the test was
  written, not in this run.
* The review's scratch simulations of clock_reset alone, which are not in the
  project.
