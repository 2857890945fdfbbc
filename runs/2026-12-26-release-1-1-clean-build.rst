Release 1.1 from an empty build folder, 2026-12-26
==================================================

Run E of the release 1.1 ECO (run record "Release 1.1 ECO, 2026-12-25") took
release 1.0's stages from an earlier build, so it did not show that both
releases rebuild and sign off from nothing in one make. Run F does. We cloned
commit 7d4e1b1 into a fresh folder, linked its build/ to an empty folder and
ran

::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

once, without a restart. It exited with 0 after 169 minutes (2:49:15 wall
clock, 10.5 GB peak memory).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - wall clock
     - minutes
   * - release 1.0 from synthesis to 6_final (build/baghlan_bf)
     - 01:07 to 02:30
     - 82
   * - release 1.1: patched copy, synthesis, ECO edit, route, timing, final, GDS
     - 02:31 to 02:50
     - 18
   * - ``signoff run signoff/baghlan_bf.toml``, beside the ECO build
     - 02:30 to 03:21
     - 51
   * - ``signoff run signoff/baghlan_bf_resync.toml``
     - 02:50 to 03:40
     - 51
   * - project checks on release 1.0, then on release 1.1
     - 03:40 to 03:57
     - 16

DRC is most of each sign-off run (2,982 s for baghlan_bf and 3,019 s for
baghlan_bf_resync).

Results
-------

From the make's log::

    SIGNOFF PASS baghlan_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS baghlan_bf_resync: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS divider-phase: 10 pulses, divided clocks in the neighbors' phase after each, ports closed as specified (73 s)
    PASS divider-phase: 10 pulses and 16 pairs, divided clocks in the neighbors' phase after each, ports closed as specified (79 s)
    PASS divider-phase-slow: 10 pulses and 16 pairs, divided clocks in the neighbors' phase after each, ports closed as specified (310 s)
    PASS divider-phase-fast: 10 pulses and 16 pairs, divided clocks in the neighbors' phase after each, ports closed as specified (283 s)
    PASS scan-shift: 8 chains, 6430 flops and 3 lockup latches, every pattern out after exactly its chain length, 1060 test_clk cycles (132 s)
    crossing-report: PASS, every path between clk_core and the divided clocks met setup and hold in 6 sessions, see build/baghlan_bf_resync/crossing_report.txt
    baghlan_bf: exit 0
    baghlan_bf_resync: exit 0

On each database check_clocks passed at all six corners and modes, and
check_tm2, check_floorplan, the four-state simulation, the scan shift
simulation and the crossing report passed. The log has no FAIL line.

The frozen check of release 1.1 gave 12 cells added, 13 removed, 0 moved and
47 nets routed again, against goals of at most 20, 13, 0 and 120.

Comparison with run E
---------------------

The databases are the same as run E's, and release 1.0's are the same as
build D's:

.. list-table::
   :header-rows: 1

   * - file
     - run F against
     - result
   * - build/baghlan_bf/6_final.odb, 6_final.v, 5_4_eco.odb
     - build D and run E
     - equal MD5
   * - build/baghlan_bf_resync/6_final.odb, 6_final.v, netlist_diff.txt
     - run E
     - equal MD5
   * - build/baghlan_bf/6_final.gds
     - run E
     - differs only in the time stamps of its structures (3,208 bytes)
   * - runs/signoff.csv after ``--record``
     - the committed file
     - no difference

Every figure in the README's targets table therefore stands for run F as
well as for run E: setup +0.31657 ns and hold +0.009057 ns on release 1.1
(+0.31664 and +0.009059 on release 1.0), power 72.044 mW (72.402), 59,781
logic cells after synthesis of the patched copy, and clk_core skew 0.534 ns
(0.535).

What was not run
----------------

* The release run (``--release``) and ``make views`` were not repeated.
  Run E's results stand for them, on the same databases.
* DRC ran with the kit's main and extra rules. Density was not checked, as in
  every earlier run.
