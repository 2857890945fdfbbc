Derivative first synthesis and trial placement, 2026-12-26
==========================================================

The 124-beam derivative, baghlan_bf124, was synthesized once and placed three
times to fix its outline. Its sources are rtl/ with release 1.1's patch and
eco/beams124_rtl.patch, copied by ``make d124-sources``, and its flow is the
Makefile's own run with DESIGN=baghlan_bf124 on the block files in
flow/baghlan_bf124. Timing is at the slow corner with the SRAMs' slow views,
ideal clocks, estimated wire parasitics, 5% derates and the 3% setup
uncertainty, from ``make d124-ci-flow``, which runs ``make timing`` and the
floorplan check on the detail-placed database. The clock tree, routing and
hold repair were not run, so the hold figures are for information only.

Synthesis
---------

``make d124-synth`` at commit 0d4e70f (125 s)::

    unit                        cells     area_um2   flops  buf_tie   macro_um2
    u_beam_output                9423     163135.6    2079     1030         0.0
    u_interpolator              15586     161604.7     415      873         0.0
    u_gridder                    9137     126722.0    1105      788         0.0
    total                       61208     822263.5    6880     4666    912802.0

Release 1.1's sources give 59,781 cells and 6,432 flops with the same script,
so the derivative has 1,427 cells and 448 flops more, nearly all in
beam_output. The plan expected about 61,500 cells, and the limit is 124,000.
The specification's section "Size at the first synthesis" has the table by
unit.

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - SRAM read registers
     - cells (mm2)
     - utilization
     - clk_core setup WNS
     - hold WNS
   * - a
     - 2338.08 x 1557.36
     - left to the placer
     - 1.006
     - 52.7%
     - -0.124 ns (13 endpoints)
     - -0.530 ns
   * - b
     - 2338.08 x 1557.36
     - fixed across from their pins
     - 1.000
     - 52.5%
     - +0.181 ns
     - -0.450 ns
   * - c
     - 2349.12 x 1564.92
     - fixed across from their pins
     - 1.000
     - 52.0%
     - +0.310 ns
     - -0.440 ns

Run a used an outline from the estimate of 0.982 mm2 of placed cells, release
1.0's growth from synthesis to placement applied to the derivative's netlist.
clk_core missed setup on 13 endpoints, all SRAM read registers of the image
banks on the east side::

    u_image_store/bank_data1[29]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.39    6.51   -0.12 (VIOLATED)
    u_image_store/bank_data3[13]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.39    6.43   -0.04 (VIOLATED)

     1    0.039    0.158    5.606    5.606 ^ u_image_bank1/u_macro/B_DOUT[29] (RM_IHPSG13_2P_256x32_c2_bm_bist)
     1    0.038    0.085    0.237    5.843 ^ u_image_store/wire24771/X (sg13g2_buf_4)
     1    0.043    0.090    0.217    6.060 ^ u_image_store/wire24770/X (sg13g2_buf_4)
     1    0.042    0.089    0.223    6.282 ^ u_image_store/wire24769/X (sg13g2_buf_4)
     1    0.041    0.088    0.223    6.503 ^ u_image_store/wire24768/X (sg13g2_buf_4)

The read takes 5.6 ns of the period, and the register sat four wire buffers
away from its pin. u_image_bank1 spans x = 1660 to 2364 um, but its 32
registers were spread from x = 834 to 2274 um. The 28 added output buffer
entries take the east end of band B beside the beam pins, which moved the
interpolator about 100 um west (mean x 949 um against 1045 um in release 1.0),
and the placer pulled the bank registers after their loads. Releases 1.x met
this path with 0.4 ns to spare only because the interpolator sat further
east.

The fix is at the cause. The derivative's floorplan script fixes each of the
416 SRAM read registers (every used data output of the ten macros drives
exactly one register) in the first free row outside the 40 um halo, across
from its pin, before global placement. Run b, on the same outline, met
setup by +0.181 ns. The worst clk_core path moved into the interpolator
(u_interpolator/digit_one[1] to sum_row[55]), and the bank registers have
+0.2 ns or more.

Outline
-------

Run b placed 1,000,428 um2 of cells after scan conversion and repair. The
outline is derived from it as the specification's Floorplan section derives
release 1.0's::

    area   = (1.000 + 0.913) mm2 / 0.52 = 3.679 mm2
    width  = sqrt(1.5 x 3.679 mm2) = 2349.0 um
    height = 3.679 mm2 / 2349.0 um = 1566.0 um

flow/baghlan_bf124/floorplan.tcl holds the cell area and reads the macro
area from the netlist, and snaps the core to 2349.12 by 1564.92 um. Run c on
that outline::

    floorplan: 1000428 um2 of cells and 912802 um2 of macros at 52% give a core of 3679289 um2
    floorplan: core 2349.12 x 1564.92 at (25.44, 26.46), west column 833.46, bands 508.52
    floorplan: 416 SRAM read registers fixed across from their pins

    note  cells 1.000 mm2, macros 0.913 mm2, core 3.676 mm2
    pass  utilization 52.0% (target 52%, ceiling 70%)
    pass  utilization within 3 points of 52%
    check_floorplan: PASS

    path group        setup WNS   setup TNS  failing  hold WNS  endpoints
    asynchronous          2.040        0.00        0     0.920       6689
    clk_core              0.310        0.00        0    -0.440      14007
    clk_half              3.360        0.00        0     0.420        102
    clk_quarter           2.130        0.00        0     0.520        125
    clk_reg              18.230        0.00        0     0.450        197
    path delay            1.320        0.00        0       nan        336

The chains hold 860 flops each (858 and 3 lockup latches in chain 7), 6,878
scan flops in all. In shift mode test_clk has +15.39 ns of setup. The die,
with the ring margin, is 2400.00 by 1617.84 um (3.883 mm2). The picture is
placed_124_2349x1565.png.

``make d124-early`` (``signoff run signoff/baghlan_bf124.toml --early`` on run
c's database) passed lock, exceptions, constrained and sdc in both modes at
the three corners::

    figures: timed_endpoints=42442 exceptions=12 excepted_endpoints=672 max_delays_ns=6.944
    SIGNOFF PARTIAL baghlan_bf124 (not signed off): 4 passed; not applicable: placement; ...

Stage times of run c at eight threads: floorplan and grid 13 s, global
placement 243 s, repair 44 s, detailed placement 10 s.

Not run here: the clock tree, routing, extraction and the fast and typical
corners. The first full pass follows in its own record.
