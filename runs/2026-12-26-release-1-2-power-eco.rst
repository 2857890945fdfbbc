Release 1.2 power ECO, 2026-12-26
=================================

Release 1.2 lowers release 1.1's workload power without moving a cell or
changing the logic. The breakdown (run record "Power breakdown of release 1.1,
2026-12-26") put 30% of the power in the clk_core tree, most of it in 896 leaf
buffers of size 8 that each drive at most eight clock pins. The ECO gives
those leaves a smaller size where no register's clock, setup or hold would
suffer, routes the touched nets again, and times the result on sign-off's
parasitics. It took four attempts. Each is below, with what it showed and what
the next one changed.

Flow
----

``make power-final`` (flow/baghlan_bf/power.mk) starts from a copy of release
1.1's final database and runs:

1. ``signoff run signoff/baghlan_bf_power.toml --only parasitics`` on that
   copy, for sign-off's own extraction at the three corners.
2. flow/baghlan_bf/eco_power_probe.tcl in each mode at each corner, side by
   side, and at the slow corner once more on the flow's nominal extraction,
   which the project's clock check reads. Each session records every sink's
   clock arrival with the leaves as they are and with every candidate leaf at
   buf_4 and at buf_2, and each register's setup slack as a launch and hold
   slack as a capture.
3. flow/baghlan_bf/eco_power_select.py, which gives each leaf the smallest
   size at which no sink comes within 25 ps of its tree's latest arrival in
   any table and no register's own slack falls within 30 ps (setup) or 20 ps
   (hold) of release 1.1's worst, and which keeps every leaf on a net that
   drives a sink within 25 ps of the tree's earliest arrival.
4. flow/baghlan_bf/eco_power.tcl: the new sizes in place (dbInst swapMaster,
   origin checked), the two buffers of flow/baghlan_bf/power.tcl removed, and
   the touched nets' wires destroyed inside an incremental global route.
5. flow/baghlan_bf/eco_power_route.tcl: fill, detailed routing and antenna
   repair, with every placed cell locked while the diodes go in.
6. sign-off's extraction of the routed database and
   flow/baghlan_bf/eco_power_timing.tcl in each mode and corner, which mends
   any endpoint below +0.012 ns of hold with a delay cell, then routing again
   if it added one.
7. flow/lib/final.tcl and the GDS stream, as for release 1.1.

Attempts
--------

**Attempt 1** (commit 6472e29) resized 849 leaves to buf_2 and 19 to buf_4,
chosen on sign-off's parasitics with margins of 10 ps to the tree's latest
sink. On sign-off's parasitics the ECO's own timing read setup +0.212 ns at
the slow corner, on scan_in[7] to u_register_port/reg_rdata[25] SCD, against
+0.317 ns in release 1.1. The project's clock check read a clk_core skew of
0.548 ns at the slow corner, against 0.534 ns::

    pass  skew clk_core on u_core_mux 0.548 ns, limit 0.6 ns (u_interpolator/sum_row[151]$_DFF_PN0_/CLK to u_gridder/grid_read_word0[13]$_DFF_PN0_/CLK)

Two causes. The clock check reads the flow's nominal extraction, on which
u_gridder/grid_read_word0[13] came out 8 ps after release 1.1's latest sink,
while the selection had judged it on sign-off's maximum RC. And the earliest
sink, u_interpolator/sum_row[151], hangs on a branch buffer whose leaves were
made smaller, so the unloaded net brought it 6 ps earlier. The setup loss has
a third cause: the functional budget of scan_in counts from clk_core's mean
arrival, which the smaller leaves moved later, and scan_in[7] feeds a clk_reg
register bounded by one core period. Power on the routed database, read with
release 1.1's workload activity, fell from 71.71 to 65.30 mW.

**Attempt 2** (commit 3ee50e7, first with the attempt 3 change not yet in)
probed the slow corner on the nominal extraction too, widened both skew
margins to 25 ps, kept the leaves on nets that drive an early sink (21 leaves
on 12 nets), and removed scan_in[7]'s hold buffer hold24687. It resized 748
leaves to buf_2 and 41 to buf_4. The ECO's timing read setup +0.324 ns, the
clock check read 0.534 ns of clk_core skew, and sign-off's power check read
66.33 mW. ``signoff run`` on it failed two checks::

    FAIL  slack        35 of 36 items passed, 193 s
            fail hold/shift/slow_1p08V_125C: -0.004898 ns (at least 0), scan_in[7] to u_register_port/reg_rdata[25]$_DFFE_PN0P_/SCD; 1 of 19892 endpoints miss, by 0.004898 ns in all
    FAIL  frozen       5 of 6 items passed, 526 s
            fail placement: 5 changes: u_gridder.written_flags[236]$_DFF_PN0_ (was 985.92 1186.92 MX, is 984.96 1186.92 MX), ...

The ECO's timing sessions read the SDC before the parasitics. The SDC places
each port budget at the register nearest the mean clock arrival, chosen when
the SDC is read, so without parasitics the sessions timed scan_in[7] against
another register and read +0.065 ns where sign-off read -0.005 ns. Release
1.1's timing stage reads them in the same order, but release 1.1 changed no
clock. The five moved cells came from antenna repair, which legalized its two
diodes beside a rerouted clock net by pushing its neighbors aside.

**Attempt 3** (commit 3ee50e7) locked every placed cell during antenna repair.
It was stopped in detailed routing once attempt 2's sign-off showed the hold
miss, and its change went on into attempt 4.

**Attempt 4** (commits d01fdfe and c8fe266) reads the parasitics before the
SDC in the probe and timing sessions, as sign-off does. For scan_in[7] we
then set the functional setup that attempt 1 had read with the SDC first
(+0.212 ns with the hold buffer) beside sign-off's shift-mode hold without it
(-0.005 ns), concluded that the two buffers on the path could not serve both,
and kept the buffer out. The clock side had room. In shift mode the port's
budget counts from the half tree, and the capturing register sits on the reg
tree, which its test_clk delay chain of twelve buf_4 had left 0.13 ns later
than the other three trees at the slow corner. The ECO therefore also removes
the chain's last stage (u_clock_reset/u_reg_mux/reg_test_delay_1123865), which
brings the four trees' means within 0.022 ns of each other at the slow corner
and gives the path +0.13 ns. At the fast corner that left
u_register_port/access_request to u_control_registers/u_request_sync/stage1 at
-0.012 ns of hold in shift mode, and the timing stage put one delay cell there.
The first try of that repair failed its legality check: insert_buffer names
the new cell inside the hierarchy of the pin it drives, and the script looked
for the bare name. Commit c8fe266 matches the end of the name.

That conclusion was too quick. Read in sign-off's order, the path's
functional setup without the buffer is +0.43 ns at the slow corner, so setup
and shift-mode hold together leave 0.425 ns, and any buffer of 0.014 to
0.11 ns there would have met both floors with the reg tree untouched. The
original buf_1 takes about 0.12 ns. A faster buffer in its place was found
only after the closing run had started, and it was not tried.

Results
-------

Attempt 4 was built first on the working build folder at commit c8fe266, and
``signoff run signoff/baghlan_bf_power.toml`` on it passed every check but
``record``, which wants the first run with ``--record``. ``make power-checks``
passed on it. Run G, one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty
build folder in a clean clone at the same commit, ran once without a restart
and exited with 0 after 210 minutes (06:41 to 10:11)::

    SIGNOFF PASS baghlan_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS baghlan_bf_resync: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS baghlan_bf_power: 30 passed; not applicable: rebuilt, levels, faults, record
    baghlan_bf: exit 0
    baghlan_bf_resync: exit 0
    baghlan_bf_power: exit 0
    project-checks: exit 0
    eco-checks: exit 0
    power-checks: exit 0

.. list-table::
   :header-rows: 1

   * - step
     - wall clock
     - minutes
   * - release 1.0 from synthesis to 6_final and GDS
     - 06:41 to 08:10
     - 89
   * - release 1.1 ECO
     - 08:10 to 08:30
     - 20
   * - release 1.2 power ECO, beside both sign-off runs
     - 08:30 to 09:11
     - 41
   * - ``signoff run`` of releases 1.0, 1.1 and 1.2
     - 08:10 to 09:07, 08:30 to 09:25, 09:11 to 10:02
     - 57, 55, 51
   * - project checks on the three databases, side by side
     - 10:02 to 10:11
     - 9

Every project check passed on every database: check_clocks at all six
corners and modes, the crossing report, check_tm2, check_floorplan, the
four-state and scan shift simulations, and the divider-phase simulation (the
single pulses on release 1.0, all 26 cases on releases 1.1 and 1.2, at zero
delay and with slow and fast SDF). The log has no FAIL line. Run G's release
1.0 and 1.1 databases have the same MD5 as run F's, and its release 1.2
database, netlist and netlist difference the same as the working build
folder's, so the figures below, read on the working build folder, are run
G's too. ``--record`` added release 1.2's rows to runs/signoff.csv, and its
power, setup and hold rows equal the figures below.

Power at the typical corner on the workload, from sign-off's power check:

.. list-table::
   :header-rows: 1

   * - group (sign-off's figures)
     - release 1.1, mW
     - release 1.2, mW
   * - clock network
     - 22.236
     - 16.927
   * - registers
     - 33.984
     - 33.577
   * - combinational
     - 11.598
     - 11.599
   * - SRAM macros
     - 4.226
     - 4.226
   * - leakage (in the groups above)
     - 0.015
     - 0.015
   * - total
     - 72.044
     - 66.328 (-7.9%, goal at most 67.0)

The registers lose 0.4 mW as well, because their clock pins see a slower
edge from the smaller leaves and take less internal power. ``make
power-breakdown BREAKDOWN_OF=baghlan_bf_power`` splits the clk_core tree on the
working build folder's database (OpenROAD's own reading, 65.99 mW in all,
against 71.71 mW for release 1.1)::

    group                                              mW  share
    register, internal and switching               33.528  50.8%
    combinational, internal and switching          11.376  17.2%
    clk_core tree, cells                            8.374  12.7%
    clk_core tree, wires and pins                   8.131  12.3%
    macro, internal and switching                   4.145   6.3%

The tree's cells fell from 12.99 to 8.37 mW and its wires and pins, which now
include the smaller leaves' input pins, from 8.83 to 8.13 mW.

Worst slack in each mode and corner, from sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release 1.1
     - setup, release 1.2
     - hold, release 1.1
     - hold, release 1.2
   * - func, slow
     - +0.3166
     - +0.3227
     - +0.0993
     - +0.0993
   * - func, typical
     - +1.4445
     - +1.5014
     - +0.0460
     - +0.0731
   * - func, fast
     - +2.0762
     - +2.1151
     - +0.0091
     - +0.0231
   * - shift, slow
     - +16.553
     - +16.585
     - +0.0793
     - +0.0993
   * - shift, typical
     - +17.675
     - +17.674
     - +0.0460
     - +0.0731
   * - shift, fast
     - +18.099
     - +18.098
     - +0.0091
     - +0.0231

Every figure is at or above release 1.1's worst of its kind (+0.3166 ns of
setup, +0.0091 ns of hold). Two shift-mode setup figures, with 17 and 18 ns to
spare, are 1 ps below release 1.1's own at that corner. The worst hold rises from +0.009 ns
(u_image_store/bank_a_write_data[26] to u_image_bank1 A_DIN[26], whose
launching register now has a smaller leaf) to +0.023 ns, on
u_gridder/cal_write_data[29] to u_cal_table A_DIN[29].

The project's clock check, before and after (slow / typical / fast, the
functional mode unless named):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - clk_core skew
     - 0.534 / 0.374 / 0.305 ns
     - 0.534 / 0.374 / 0.306 ns
   * - clk_core insertion, latest sink
     - 2.629 ns (slow), 2.710 ns in shift mode
     - 2.628 ns, 2.709 ns in shift mode
   * - worst crossing skew (clk_core to clk_half)
     - 0.245 ns (slow)
     - 0.296 ns (slow)
   * - clock pin slew, worst sink
     - 0.109 / 0.074 / 0.058 ns
     - 0.163 / 0.109 / 0.073 ns
   * - shift mode, spread of the four trees' means
     - 0.180 / 0.054 / 0.053 ns
     - 0.022 / 0.084 / 0.111 ns

The crossing report's worst setup between clk_core and the divided clocks
fell from +0.818 to +0.728 ns (clk_core to clk_half, slow), since clk_core
launches later, and its worst hold from +0.271 to +0.242 ns (half tree to core
tree, shift, fast). Sign-off's port skew in shift mode rose from 0.315 to
0.355 ns, against its bar of 1.2 ns. Slew and load are unchanged (worst slew
0.551 ns on u_transpose1 A_DIN[29], worst load 54.7 fF). Static drop fell to
0.110% on VDD and 0.104% on VSS.

Frozen check: 789 cells resized, 1 added (the delay cell), 2 removed (the two
buffers named under ``except``), 0 moved and 1,226 nets routed again, against
goals of 896, 20, 2, 0 and 2,000. The antenna diodes that routing added are
not counted as cells. build/baghlan_bf_power/netlist_diff.txt::

    72330 instances before, 72331 after, fill cells aside (122670 and 123472)
    added: 3
      ANTENNA_102 sg13g2_antennanp A=clknet_7_56_0_core_clock_regs
      ANTENNA_103 sg13g2_antennanp A=clknet_7_56_0_core_clock_regs
      u_control_registers/u_request_sync/power_hold_shiftfast_024813 sg13g2_dlygate4sd1_1
    removed: 2
      hold24687 sg13g2_buf_1
      u_clock_reset/u_reg_mux/reg_test_delay_1123865 sg13g2_buf_4
    resized: 789

By kind, 748 leaves went from sg13g2_buf_8 to sg13g2_buf_2 and 41 to
sg13g2_buf_4. At buf_2, 122 of the 896 candidates would have brought a sink
too close to the tree's latest arrival and 5 would have broken a register's
setup or hold floor. 41 of those took buf_4 and 86 kept buf_8. 21 more kept
buf_8 because their net drives a sink near the tree's earliest arrival. Utilization fell from 54.5% to 54.2%.

What was not run
----------------

* ``make views`` ran on the working build folder's release 1.2 database, not
  in run G. It built every view and read each back in 515 s: LEF 160 pins and
  223 shapes, each Liberty model 157 timing groups and 313 arcs, the SDC's 168
  and 162 object queries all matched, SPEF 72,715 of 72,907 nets annotated
  (the rest have no loads). ``make views-selftest`` was not run again.
* The release run (``--release``) was not made on release 1.2.
* DRC ran with the kit's main and extra rules. Density was not checked, as in
  every earlier run.
* The data-path cells and the buf_16 inside the clk_core tree were not
  resized, and no logic change was made (see the breakdown's record).
