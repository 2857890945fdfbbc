Power breakdown of release 1.1, 2026-12-26
==========================================

Before any change for release 1.2 we broke down release 1.1's workload power
on its final database, to find what resizing can recover and to set the
power ECO's goal. The database is run F's (build/baghlan_bf_resync/6_final.odb,
byte for byte run E's). ``make power-breakdown`` reads it with the typical
corner, the typical SPEF and the workload activity of run F's ``signoff run
signoff/baghlan_bf_resync.toml`` (its activity/activity.tcl, from the
workload run on the final netlist), and the slow corner with the slow SPEF in
each mode for the slack (scripts/power_breakdown.tcl, summed by
scripts/power_breakdown.py).

Sign-off's own figures for release 1.1 (run F, report.json)::

    power_mw 72.044   internal 53.615   switching 18.413   leakage 0.015
    clock 22.236   sequential 33.984   combinational 11.598   macro 4.226

OpenROAD's report_power in the breakdown session::

    Group                  Internal  Switching    Leakage      Total
                              Power      Power      Power      Power (Watts)
    ----------------------------------------------------------------
    Sequential             3.23e-02   1.61e-03   4.44e-06   3.39e-02  47.3%
    Combinational          3.72e-03   7.65e-03   7.93e-06   1.14e-02  15.9%
    Clock                  1.32e-02   8.99e-03   1.17e-06   2.22e-02  31.0%
    Macro                  4.14e-03   0.00e+00   1.57e-06   4.15e-03   5.8%
    Pad                    0.00e+00   0.00e+00   0.00e+00   0.00e+00   0.0%
    ----------------------------------------------------------------
    Total                  5.34e-02   1.83e-02   1.51e-05   7.17e-02 100.0%

The session reads 71.71 mW, 0.33 mW (0.5%) under sign-off's figure, most of
it in the combinational and macro groups. Sign-off writes its own copies of
the SRAM views and its own port loads. We did not chase the difference, and
every estimate below is taken as a ratio to this session's total.

By group
--------

A clock tree's buffers, gates and muxes take internal power, and the
switching power at their outputs is that of the tree's wires and the clock
pins that it drives.

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share
   * - registers (6,418 scan flops, 3 lockup latches, 2 divider flops)
     - 33.94
     - 47.3%
   * - clk_core tree, buffers, gates and muxes
     - 12.99
     - 18.1%
   * - clk_core tree, wires and clock pins
     - 8.83
     - 12.3%
   * - combinational cells
     - 11.38
     - 15.9%
   * - SRAM macros
     - 4.15
     - 5.8%
   * - clk_half, clk_quarter and clk_reg trees, all told
     - 0.42
     - 0.6%
   * - leakage, every cell
     - 0.015
     - 0.0%

By unit, the clock tree (whose buffers sit at the top level) takes 21.9 mW,
then u_gridder 9.1, u_beam_output 8.5, u_column_fft 7.6, u_row_fft 7.3,
u_tracker 3.1 and u_interpolator 3.1 mW. The ten SRAMs take 0.25 to 0.64 mW
each, the two transpose and the two grid buffers the most.

By cell::

    cell                                count internal   switch       mW
    sg13g2_sdfrbpq_1                     6418   32.238    1.594   33.836
    sg13g2_buf_8                         1109    7.561    5.147   12.709
    sg13g2_buf_16                         459    5.715    3.937    9.652
    RM_IHPSG13_2P_256x32_c2_bm_bist         8    3.616    0.000    3.617
    sg13g2_buf_1                         6464    0.335    1.796    2.132
    sg13g2_nand2_1                      16467    0.470    1.040    1.511

Cells that could be smaller
---------------------------

The flops are already the smallest scan flop, and almost all of their power
is the internal power of the clock pin, which no size change reaches. The
cells that have a smaller size in the library, with the setup slack at their
output at the slow corner::

    cell                     group       count       mW   func worst  func >0.5  shift worst shift >0.5
    sg13g2_buf_8             clock         899   12.547        0.317        893       20.963        899
    sg13g2_buf_16            clock         369    9.652        0.317        327       16.952        354
    sg13g2_nand2_2           combinational   2562    0.728        0.367       2544       19.134       2562
    sg13g2_buf_2             combinational    419    0.342        0.462        413       16.463        400
    sg13g2_buf_4             combinational    304    0.339        0.317        270       16.952        301
    sg13g2_buf_8             combinational    210    0.162        0.317        198       16.463        197
    sg13g2_nor2_2            combinational    275    0.092        0.543        275       19.134        275
    sg13g2_inv_4             combinational    162    0.089        0.462        161       29.669        162
    sg13g2_inv_2             combinational    266    0.085        0.482        265       18.520        266
    sg13g2_sdfrbpq_2         register       12    0.072        0.558         12       20.963         12

For a clock buffer, the slack at its output is that of the paths its registers
launch. The data-path cells with a smaller size take 1.95 mW in all. Even if
every one of them could shrink, about half of that would come back, under 1%
of the block, and each resized cell would send three or more nets back to
the router (the 2,562 nand2_2 alone up to 7,700). The clock tree is where the
power is: 896 of the 899 clock buf_8 are clk_core leaves, each driving at most eight
clock pins on a short net, a size that the tree builder chose for its fanout
limit of eight and not for the load.

Leaf sizes and the goal
-----------------------

In the Liberty view at the typical corner a buf_8 takes about 0.038 pJ of
internal energy per transition and 8.6 fF at its input, a buf_4 0.019 pJ and
3.7 fF, and a buf_2 0.010 pJ and 2.6 fF. We probed every clk_core leaf at
both smaller sizes in each mode at the slow, typical and fast corners on
sign-off's parasitics of release 1.1 (flow/baghlan_bf/eco_power_probe.tcl).
With every leaf at buf_2, the sinks came 0.053 ns later at the slow corner on
the median (0.087 ns at most) and 0.019 ns (0.033 ns) at the fast one, and the
clock pin slew reached 0.176 ns at most. The selection
(flow/baghlan_bf/eco_power_select.py) keeps 849 leaves at buf_2, 19 at buf_4
and 28 at buf_8, the last mostly because a sink would come too close to the
tree's latest arrival.

With those sizes applied in the same session, OpenROAD's report_power at the
typical corner fell from 71.71 mW to 65.20 mW, 9.1% less, the clock group from
22.2 to 16.2 mW. At sign-off's scale that is about 65.5 mW. The goal in
signoff/baghlan_bf_power.toml is power_mw at most 67.0 mW (7.0% below
release 1.1, and below the 68.4 mW that 5% asks), which leaves 1.5 mW for the
routed wires and the new workload simulation. The other goals follow from the
same selection: cells_resized at most 896 (every candidate leaf),
cells_moved 0, cells_removed 0, cells_added at most 20 (delay cells for hold),
and nets_rerouted at most 2,000 (each resized leaf's output net and its parent
net, 1,074 in the probe's selection, and as many neighbors again).

Not done
--------

* No data-path cell is resized and no buffer is removed, for the reasons
  above. The ECO script has no such step.
* The 369 buf_16 inside the clk_core tree (9.7 mW) were not probed. They each
  carry a whole subtree, so a change there moves many sinks at once.
* No logic change was considered: the SRAM macros take 5.8% and the flops'
  clock pins most of the rest, and a change to either needs new enables.
