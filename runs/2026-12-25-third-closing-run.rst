Third closing run, 2026-12-25
=============================

Build A of the second closing run (run record "Second closing run,
2026-12-25", commit 77ee0ab) passed sign-off, but its final database read
55.0% utilization against the project's 52% within 3 points. Builds B and C
of that run took buf_8 clock leaves and reached 54.5%, but broke the
specification's 0.6 ns skew in the clk_core tree. This run fixes the SRAM
clock placement that caused the skew, and build D is the closing build: one
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build folder
in a clean clone at commit 7d1d4a5, which gave SIGNOFF PASS with every project
check passing. It took 153 minutes: 84 for the flow to GDS, 57 for sign-off
(DRC 57 of them, the other checks alongside) and 12 for the project checks.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - what changed
     - how it was built
     - result
   * - trial
     - 7d1d4a5 (its flow files, before the commit)
     - A, buf_8 leaves, SRAM output buffers in the ECO, and the new SRAM
       tap window
     - build A's databases up to detailed placement copied in, then
       ``make route_global THREADS=8``
     - clk_core skew 0.500 ns at global route, setup +0.095 ns, hold
       +0.051 ns, overflow 0
   * - D
     - 7d1d4a5
     - the same
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty
       build folder, one uninterrupted make
     - SIGNOFF PASS, 29 checks passed; every project check passes,
       utilization 54.5%

The trial's tree and global-route databases are byte for byte those of
build D (SHA-256 of 4_1_cts_tree.odb, 4_1_cts.odb and 5_1_route_global.odb
equal), so the trial
judged exactly the trees that D routed.

Cause and fix
-------------

The tree stage moves each SRAM's clock pins to an existing clock tap ahead
of their own arrival, because an SRAM read takes 5.8 of the 6.9 ns period at
the slow corner. The window it searched reached 0.6 ns before the tree's
latest sink, the whole skew budget, with nothing left for routing. In build A
u_transpose0 landed near the bottom of that window and set the tree's skew
(0.551 ns). In build C u_grid_buffer1 landed there (2.027 ns once routed),
while u_transpose1 found no tap within 400 um, stayed on its own leaf and
became the latest sink (2.665 ns), which made 0.638 ns.

The window now starts at the skew goal (0.45 ns) before the tree's latest
register and ends 0.1 ns before the SRAM's own arrival, and an SRAM that
finds no tap within 400 um looks again within 700 um (flow/lib/cts_tree.tcl,
"SRAM clocks early"). The stage now prints every SRAM clock pin's arrival and
each tree's spread. From build D's tree log::

    sram clock u_beam_table/u_macro: no tap from 2.305 to 2.380 ns within 700 um
    sram clock u_grid_buffer1/u_macro: moved to delaynet_9_clk_core, 370 um away
    sram clock u_transpose1/u_macro: moved to clknet_leaf_282_core_clock_regs, 72 um away
    tree u_clock_reset/u_core_mux/u_cell, registers: 6251, 2.311 to 2.784 ns, spread 0.473 ns
    tree u_clock_reset/u_core_mux/u_cell, all sinks: 6269, 2.311 to 2.784 ns, spread 0.473 ns

Nine of the ten SRAMs moved, and every SRAM pin now lies inside the
registers' range, so the registers alone set the skew. check_clocks on the
global-route estimate (``LAYOUT_ODB=.../5_1_route_global.odb
LAYOUT_PARASITICS=global_route``, slow corner, functional mode) read A's and
C's skew 0.021 and 0.034 ns above the routed figure, and D's 0.035 ns below
it:

.. list-table::
   :header-rows: 1

   * - build
     - clk_core skew at global route
     - after routing
     - earliest and latest sink, routed
   * - A (buf_16 leaves)
     - 0.572 ns
     - 0.551 ns
     - u_transpose0 B_CLK, u_row_pass/fft_in_valid
   * - C (buf_8 leaves)
     - 0.672 ns
     - 0.638 ns
     - u_grid_buffer1 B_CLK, u_transpose1 B_CLK
   * - D (buf_8 leaves, new window)
     - 0.500 ns
     - 0.535 ns
     - u_interpolator/sum_row[151], u_image_store/bank_data2[13]

The ECO's buffer at an SRAM output over the margined load (from build C)
took u_grid_buffer0 A_DOUT[4] (59.7 fF) and u_transpose1 B_DOUT[21]
(65.8 fF) in round 1's functional setup session and none in round 2.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - A (77ee0ab)
     - D (7d1d4a5)
   * - cell area after the tree stage
     - 1.0391 mm2
     - 1.0195 mm2
   * - clock trees, shift session, spread of the tree means
     - 1.504 ns before, 0.049 ns after
     - 1.565 ns before, 0.015 ns after
   * - global route: overflow, setup, hold (func, slow); hold buffers added
     - 0, +0.119 ns, +0.058 ns; 6
     - 0, +0.095 ns, +0.051 ns; 21
   * - detailed route
     - 15,765 violations after the first pass, 0 at the end; 8 antenna
       violations repaired, then 0
     - 15,267 violations after the first pass, 0 at the end; 11 antenna
       violations repaired, then 0
   * - ECO buffers by session, round 1 (hold in shift slow, typical and
       fast; repair in func slow; hold in func slow and fast), then round 2
     - 2, 0, 65, 13, 2; then 2, 0, 0, 3, 0
     - 7, 1, 64, 9 and 2 at SRAM outputs, 0; then 0, 0, 3, 1, 0
   * - hold buffers in the final database (all stages)
     - 807 (0.0132 mm2)
     - 902 (0.0147 mm2)
   * - cell area, final
     - 1.0423 mm2
     - 1.0244 mm2
   * - utilization, final (check_floorplan)
     - 55.0%
     - 54.5%

Sign-off of build D
-------------------

``SIGNOFF PASS baghlan_bf: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, recorded in runs/signoff.csv. Then every project
check passed and the make ended with status 0::

    crossing-report: PASS, every path between clk_core and the divided clocks met setup and hold in 6 sessions
    check_clocks: PASS (6_final, slow, func)   ... and the other five corners and modes
    check_tm2: PASS
    check_floorplan: PASS
    pass  utilization 54.5% (target 52%, ceiling 70%)
    pass  utilization within 3 points of 52%
    PASS four-state: control outputs known in every window after reset, 489 samples
    PASS scan-shift: 8 chains, 6430 flops and 3 lockup latches, every pattern out after exactly its chain length
    PASS divider-phase: 10 pulses, divided clocks in the neighbors' phase after each, ports closed as specified

The divider-phase simulation passed at zero delay and with SDF at the slow
and fast corners.

Crossing report of build D (build/baghlan_bf/crossing_report.txt, commit
7d1d4a5), slow and fast corners; no multicycle path is set, and every path is
timed at a single cycle::

    direction                  mode   corner    setup ns  gap ns   hold ns  gap ns setup ends  hold ends
    clk_core -> clk_half       func   slow        +0.818   6.944    +2.442   0.000         17         17
    clk_half -> clk_core       func   slow        +2.678   6.944    +0.924   0.000        115        115
    clk_core -> clk_quarter    func   slow        +0.890   6.944    +0.881   0.000         44         44
    clk_quarter -> clk_core    func   slow        +4.603   6.944    +1.135   0.000          2          2
    clk_half -> clk_core       func   fast        +5.086   6.944    +0.283   0.000        115        115
    half tree -> core tree     shift  fast       +37.178  40.000    +0.271   0.000        115        115

Divider phase on build D's netlist at zero delay (checks/netlist/divider_phase.py)::

    pulse             edge phase before would be kind     in phase from  ant_ready up  beam words before/after
    startup_change      94            0        1 changes  pulse + 4      pulse + 15    0/0
    traffic_agree      970            2        3 agrees   pulse + 0      stayed up     3/59
    traffic_change    1481            1        2 changes  pulse + 4      pulse + 15    51/1, resumed at pulse + 1029
    PASS divider-phase: 10 pulses, divided clocks in the neighbors' phase after each, ports closed as specified

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - D
   * - setup, worst (func, slow)
     - +0.219 ns
     - +0.317 ns
   * - hold, worst (fast, both modes)
     - +0.006 ns
     - +0.009 ns
   * - worst slew, slow corner (limit 0.595 ns)
     - 0.547 ns, u_cal_table A_DIN[8]
     - 0.551 ns, u_transpose1 A_DIN[29]
   * - worst load (limit 64 fF)
     - 60.4 fF, u_transpose1 B_DOUT[24]
     - 54.7 fF, u_transpose0 B_DOUT[4]
   * - port skew (shift mode, slow)
     - 0.252 ns
     - 0.316 ns
   * - clock slew (typical)
     - 70.3 ps
     - 68.5 ps
   * - insertion, worst (limit 3.0 ns)
     - 2.669 ns (shift)
     - 2.710 ns (test_clk on the core tree, slow); 2.629 ns functional
   * - skew within a domain, worst (limit 0.6 ns)
     - 0.551 ns
     - 0.535 ns (clk_core and test_clk on the core tree, slow)
   * - skew at crossing registers, worst
     - 0.259 ns
     - 0.245 ns (clk_core to clk_half, slow)
   * - spread of the shift-mode tree means (slow, typical, fast)
     - 0.215, 0.056, 0.049 ns
     - 0.179, 0.054, 0.053 ns
   * - crossings, worst hold
     - +0.319 ns
     - +0.271 ns (half tree to core tree, shift, fast)
   * - power, workload, typical corner
     - 80.9 mW, 31.1 mW in the clock
     - 72.4 mW, 22.6 mW in the clock
   * - static IR drop, VDD and VSS
     - 0.169%, 0.133%
     - 0.137%, 0.126%
   * - DRC, LVS, routing, antennas
     - clean
     - clean (862 KLayout rules, LVS 12 of 12 items)

Release run and views
---------------------

With runs/signoff.csv recorded from build D, ``signoff run
signoff/baghlan_bf.toml --release --out build/signoff/release`` ran on the
same build folder and ended ``SIGNOFF PASS baghlan_bf: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` after 24 minutes, record
(18 of 18 items) among the passes. Its DRC ran the kit's main rules only
(``the kit's extra rules were not run: this is a release of over 10,000
cells``). The clone's signoff/pending still held the utilization row of
7d1d4a5 then. That row names a project check, not one of sign-off's, and
the commit that records this run empties the file.

``make views views-selftest THREADS=4`` then built the nine views from build
D's database in 13 minutes and read each back::

    read_lef: PASS (160 pins, 223 shapes, build/baghlan_bf/views/baghlan_bf.lef)
    pass  157 timing groups, 313 arcs at the slow corner   (the same at typical and fast)
    pass  168 object queries, each matches (0 match nothing)   (func; shift 162)
    pass  72714 of 72909 nets annotated, 72714 nets in the SPEF
    views-selftest: every read-back failed where it must

Each Liberty model is written in a session with its corner alone, and the
three differ as they should: reg_rdata[0]'s first rise delay reads 1.349,
0.861 and 0.584 ns at the slow, typical and fast corners.

Worst paths
-----------

Sign-off's worst path of each mode and corner in build D, slack in ns:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup, func
     - +0.317, u_row_pass/grid_a_address0[0] to u_gridder/add_written/D
     - +1.444, scan_in[7] to u_register_port/reg_rdata[25]/SCD
     - +2.076, the same
   * - hold, func
     - +0.099, u_image_store/bank_a_write_data[4] to u_image_bank0 A_DIN[4]
     - +0.046, u_gridder/cal_write_data[29] to u_cal_table A_DIN[29]
     - +0.009, u_image_store/bank_a_write_data[26] to u_image_bank1 A_DIN[26]
   * - setup, shift
     - +16.553, scan_en to u_beam_output/entry[1408]/SCE
     - +17.675, scan_lockup_7_1/Q to u_beam_output/beam_data[2]/SCD
     - +18.098, the same
   * - hold, shift
     - +0.079, scan_in[7] to u_register_port/reg_rdata[25]/SCD
     - +0.046, u_gridder/cal_write_data[29] to u_cal_table A_DIN[29]
     - +0.009, u_image_store/bank_a_write_data[26] to u_image_bank1 A_DIN[26]
   * - output hold, func / shift
     - +0.532 / +0.581
     - +0.306 / +0.311
     - +0.181 / +0.168

Violations by class
-------------------

.. list-table::
   :header-rows: 1

   * - class
     - A (77ee0ab)
     - C (3cd4f17)
     - D (7d1d4a5)
   * - slew, capacitance, fanout
     - met
     - met
     - met
   * - setup, hold
     - met (+0.219, +0.006 ns)
     - met (+0.146, +0.025 ns)
     - met (+0.317, +0.009 ns)
   * - skew within a domain (project check)
     - 0.551 ns
     - 0.638 ns (fails)
     - 0.535 ns
   * - utilization (project check)
     - 55.0% (fails)
     - 54.5%
     - 54.5%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean

Still weak
----------

* Fast-corner hold is met by 0.009 ns in both modes, on an SRAM data input
  (u_image_bank1 A_DIN[26]). The ECO repairs hold to 0.03 ns on the nominal
  extraction, and sign-off's fast corner takes 0.88 of its capacitance.
* Three sg13g2_buf_16 delay buffers of the clk_core tree drive no load
  (delaybuf_11_clk_core, delaybuf_42_clk_core and
  u_image_bank0/delaybuf_22_clk_core). Moving an SRAM's clock pins removes
  the buffer that drove them only, not the chain ahead of it.
* u_beam_table found no tap in its window and keeps its own leaf
  (2.480 ns at the tree stage).
* The skew of 0.535 ns leaves 0.065 ns to the 0.6 ns target.
