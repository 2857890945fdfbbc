Second closing run, 2026-12-25
==============================

The first closing run (run record "Closing run, 2026-12-25", commit 77213a9)
failed sign-off on two slew pins and the project's utilization band. This
record covers the four builds that followed, all at eight threads in clean
clones of the repository. Build A is the closing build: one make from an
empty build folder, SIGNOFF PASS, and every project check passing but the
utilization band. Builds B and C took the utilization to 54.5% but broke the
specification's skew target in the clk_core tree, so the flow at the head
of main has build A's content.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - what changed
     - how it was built
     - result
   * - A
     - 77ee0ab
     - ECO slew and capacitance margins 15% (were 5%)
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty
       build folder, one uninterrupted make
     - SIGNOFF PASS, 29 checks passed; check_floorplan fails on
       utilization, 55.0%
   * - B
     - 426e3c5
     - A, and buf_8 leaf buffers in the clock trees
     - the same make from an empty build folder; stopped during sign-off's
       DRC once electrical had failed
     - electrical failed: u_transpose1 B_DOUT[21] 66.24 fF against 64 fF;
       utilization 54.5%
   * - C
     - 3cd4f17
     - B, and a buffer at each SRAM output over the margined load
     - B's stages up to detailed routing copied in, then
       ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which rebuilt the
       ECO and everything after it
     - SIGNOFF PASS, 29 checks passed, utilization 54.5%; check_clocks
       fails on clk_core skew, 0.638 ns against 0.6 ns
   * - R
     - 3cd4f17
     - none: C's commit
     - ``make signoff THREADS=8`` from an empty build folder
     - stopped during detailed routing, so that C's sign-off and the
       release run had the machine; not a result

Every stage of this flow repeats exactly at a fixed thread count: build A's
databases up to detailed routing are byte for byte those of the first closing
run (SHA-256 of 4_1_cts.odb, 5_1_route_global.odb and 5_2_route_detail.odb
equal), and B's global-route database equals that of a trial built at two
threads. The inputs of C's stages up to detailed routing are B's inputs
(its commit changes only flow/lib/eco_hold.tcl, flow/baghlan_bf/eco.tcl and
signoff/pending), which is why B's databases could be copied in.

Cause and fix of each miss
--------------------------

Slew at the SRAM data inputs (first closing run, build A)
    u_cal_table A_DIN[5] and A_DIN[6] read 0.626 and 0.599 ns against
    0.595 ns at sign-off's slow corner. Sign-off's corners check says why the
    ECO missed them: ``IHP_rcx_patterns.rules is nominal only: max and min RC
    are its capacitance times 1.12 and 0.88``. The ECO read the nominal
    extraction with a 5% margin and saw A_DIN[5] at 0.564 ns. The margins for
    slew and capacitance in the ECO are now 15% (flow/baghlan_bf/eco.tcl). In
    build A round 1 then buffered 11 nets (13 buffers) and round 2 four more
    (3 buffers), and sign-off's electrical check passed 19 of 19 items.

Utilization (build A, 55.0%; build B)
    Cell area grew from 0.967 mm2 placed to 1.042 mm2 final. Of that, the
    clock trees' 901 leaf buffers were 0.041 mm2: the tree builder had given
    every leaf cluster (at most 8 sinks within 60 um) a buf_16. With
    ``-sink_clustering_buffer sg13g2_buf_8`` (flow/baghlan_bf/clock.tcl,
    cts_leaf_buffer) the tree stage's cell area fell from 1.0391 to
    1.0205 mm2 and the final database reads 54.5%. A trial with buf_4 leaves
    read 1.0180 mm2 at the tree stage but needed 825 hold buffers against 682
    and read -0.181 ns of setup at global route against -0.072 ns, so buf_8
    was taken. The core tree's mean arrival in the shift session moved from
    2.672 to 2.733 ns.

Skew in the clk_core tree (build C)
    ``FAIL  skew clk_core on u_core_mux 0.638 ns, limit 0.6 ns
    (u_grid_buffer1/u_macro/B_CLK to u_transpose1/u_macro/B_CLK)``, at the
    slow corner in both modes. The tree stage moves each SRAM's clock pins to
    a tap about 0.3 ns ahead of their own arrival within 400 um. With buf_8
    leaves the tree has different taps: u_grid_buffer1 moved to one 361 um
    away and came out earliest (2.027 ns), while u_transpose1 found no tap
    (``no tap from 2.249 to 2.429 ns within 400 um``) and became the tree's
    latest sink (2.665 ns). With buf_16 leaves (build A) u_transpose1 also
    found no tap, but the skew is 0.551 ns. Not fixed: the tap search would
    have to take the latest sink into account, which needs another whole
    run.

Load on an SRAM output (build B)
    ``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
    u_transpose1/u_macro/B_DOUT[21] 66.24 fF (at most 64)``. The pin drives
    a placement buffer (u_column_pass/wire22449) about 300 um away. In the ECO
    that net read 60.0 fF on the nominal extraction, over the margined
    54.4 fF, and repair_design counted it as a capacitance violation but
    added no buffer on a net that a macro drives (seen in a session on B's
    database: two violations found, no buffer inserted). Each electrical
    session of the ECO now puts an sg13g2_buf_4 at every SRAM output over the
    margined limit (flow/lib/eco_hold.tcl, "Macro outputs"); in build C round
    1 buffered B_DOUT[21] and u_transpose0 B_DOUT[4] (54.7 fF), and round 2
    found none. Build C's flow was set aside for its skew, so the head of main
    carries neither this buffer nor the buf_8 leaves. Build A's worst load
    is 60.4 fF on u_transpose1 B_DOUT[24], within the 64 fF limit.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - A (buf_16 leaves)
     - B and C (buf_8 leaves)
   * - clock trees, shift session, spread of the tree means
     - 1.504 ns before, 0.049 ns after
     - 1.564 ns before, 0.015 ns after
   * - global route: overflow, setup, hold (func, slow)
     - 0, +0.119 ns, +0.058 ns
     - 0, -0.072 ns (3 SRAM read endpoints), +0.010 ns
   * - detailed route
     - 15,765 violations after the first pass, 0 at the end; 8 antenna
       violations repaired, then 0
     - 15,554 violations after the first pass, 0 at the end; 9 antenna
       violations repaired, then 0
   * - ECO round 1, cells new or resized by session (shift slow, typical,
       fast; func slow; func slow and fast; func fast)
     - 2, 0, 65, 13, 2, 0
     - C: 0, 0, 63, 14, 2, 0; the func slow session read -0.210 ns on
       scan_in[7] to u_register_port/reg_rdata[25]/SCD and left +0.232 ns
   * - ECO round 2
     - 2, 0, 0, 3, 0, 0
     - C: 0, 0, 10, 2, 0, 0; func slow +0.208 ns
   * - final utilization (check_floorplan)
     - 55.0%
     - 54.5%

The stages of build A took 151 minutes on a machine shared with build B,
detailed routing 50 of them and the two ECO routes 50. Build B's took 124
minutes; build C's ECO and final stages 45.

Sign-off of build A
-------------------

``SIGNOFF PASS baghlan_bf: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``. The whole sign-off took 69 minutes on the shared
machine, DRC 69 of them (the kit's main and extra rules, 0 markers), LVS 30.
Its figures are in runs/signoff.csv. Then ``make project-checks`` ran and
failed on one target, so the make ended with an error::

    pass  utilization 55.0% (target 52%, ceiling 70%)
    FAIL  utilization within 3 points of 52%
    check_floorplan: FAIL, 1 targets missed

check_clocks passed at every corner in both modes (insertion at most
2.669 ns, skew at most 0.551 ns, spread of the shift-mode tree means 0.215,
0.056 and 0.049 ns), and the crossing report, the TopMetal2 check, the
four-state simulation, the scan shift (8 chains, 6,430 flops, 3 lockup
latches) and the divider-phase simulation at zero delay and with SDF at the
slow and fast corners passed. Build A's clock and crossing figures equal the
first closing run's, since its trees and routing are the same databases.

Build C's sign-off gave ``SIGNOFF PASS baghlan_bf: 29 passed`` as well, with
setup +0.146 ns and hold +0.025 ns, 72.6 mW (22.7 mW in the clock, against
31.1 mW in build A) and 54.5% utilization. Its project checks failed only on
the skew above.

Release runs
------------

``signoff run signoff/baghlan_bf.toml --release`` ran twice on build C's
database. The first run, before build C's figures were recorded, ended
``SIGNOFF FAIL baghlan_bf (not signed off): 29 passed; failed: record``, with
``fail power_mw: 72.582, recorded as 80.924 (within 1.62)``, since
runs/signoff.csv then held the first closing run's figures. It ran the kit's
main DRC rules only (``the kit's extra rules were not run: this is a
release of over 10,000 cells``). The second was stopped once build C was
set aside. On build A, with runs/signoff.csv recorded from it, the release
run ended ``SIGNOFF PASS baghlan_bf: 30 passed; not applicable: frozen,
rebuilt, levels, faults`` after 18 minutes, with the same note on the extra
rules. It passed with the utilization row in signoff/pending, which names a
project check, not one of sign-off's. Release 1.0 is not declared while that
row is open.

Worst paths
-----------

Sign-off's worst path of each mode and corner in build A, slack in ns:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, func
     - +0.219, u_image_store/bank_data3[3] to u_interpolator/sum_row[172]
     - +1.479, scan_in[7] to u_register_port/reg_rdata[25]/SCD
     - +2.097, the same
   * - hold, func
     - +0.085, u_image_store/bank_a_write_data[4] to u_image_bank0 A_DIN[4]
     - +0.048, u_gridder/cal_write_data[26] to u_cal_table A_DIN[26]
     - +0.007, u_gridder/cal_write_data[17] to u_cal_table A_DIN[17]
   * - setup, shift
     - +16.342, scan_en to u_beam_output/entry[1440]/SCE
     - +17.565, scan_lockup_7_1/Q to u_beam_output/beam_data[2]/SCD
     - +18.031, the same
   * - hold, shift
     - +0.037, reg_wdata[18] to u_register_port/access_write_data[18]
     - +0.048, u_gridder/cal_write_data[26] to u_cal_table A_DIN[26]
     - +0.006, u_gridder/cal_write_data[17] to u_cal_table A_DIN[17]
   * - output hold, func / shift
     - +0.531 / +0.599
     - +0.306 / +0.316
     - +0.180 / +0.172

The worst slew is 0.547 ns on u_cal_table A_DIN[8] (limit 0.595 ns) and the
worst load 60.4 fF on u_transpose1 B_DOUT[24] (limit 64 fF), both at the slow
corner. Port skew is 0.252 ns, clock slew 70.3 ps, power 80.9 mW at the
typical corner (31.1 mW in the clock), and the static drop 0.169% on VDD and
0.133% on VSS. The fast-corner hold of +0.006 ns is thin: the ECO repairs to
0.03 ns on the nominal extraction, and sign-off's fast corner takes 0.88 of
its capacitance.

Violations by class
-------------------

.. list-table::
   :header-rows: 1

   * - class
     - first closing run (77213a9)
     - A (77ee0ab)
     - B (426e3c5)
     - C (3cd4f17)
   * - slew
     - 2 pins, to 0.626 ns
     - met
     - met
     - met (worst 0.535 ns)
   * - capacitance
     - met
     - met
     - 1 pin, 66.24 fF
     - met (worst 57.7 fF)
   * - setup, hold
     - met (+0.219, +0.012 ns)
     - met (+0.219, +0.006 ns)
     - met (+0.146, +0.025 ns)
     - met (+0.146, +0.025 ns)
   * - skew within a domain (project check)
     - 0.551 ns
     - 0.551 ns
     - not run
     - 0.638 ns in clk_core (fails)
   * - utilization (project check)
     - 55.0%
     - 55.0%
     - 54.5%
     - 54.5%
   * - DRC, LVS, routing
     - clean
     - clean
     - not run
     - clean
