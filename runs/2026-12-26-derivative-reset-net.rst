Derivative datapath reset net, 2026-12-26
=========================================

In the derivative's first full pass (run H2) the worst setup path at sign-off
was the recovery check of the gridder's registers from datapath_reset_n, at
+0.046 ns. The net carried three sg13g2_dlygate4sd3_1 cells from hold repair:
two between u_clock_reset's datapath reset register and the o21ai that drives
datapath_reset_n, ahead of its distribution, and one inside the distribution.
At the slow corner they add about 0.68, 0.62 and 0.68 ns to every path through
the net.

Where the cells came from
-------------------------

The cells are already in 4_1_cts.odb, the tree stage's repair, and not in
4_1_cts_tree.odb. That repair (flow/lib/cts.tcl) loads the slow and the fast
corner in one session. Run H's log::

    [INFO RSZ-0046] Found 511 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.879 | -82.088 | u_beam_output/beam_sample_start$_DFFE_PN0P_/D
        final |       0 |       6 |            0 |    +0.6% |  -0.688 | -17.908 | u_beam_output/beam_data[31]$_DFFE_PN0P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min -0.694

The removal paths through datapath_reset_n were read on run H's
4_1_cts_tree.odb with placement parasitics, once with both corners loaded as
the repair had them and once for each corner alone:

.. list-table::
   :header-rows: 1

   * - removal check
     - slow and fast in one session
     - slow alone
     - fast alone
   * - u_clock_reset/quarter_release_n RESET_B (clk_quarter)
     - -0.49 ns
     - +1.22 ns
     - +0.52 ns
   * - u_clock_reset/half_release_n RESET_B (clk_half)
     - -0.34 ns
     - +1.59 ns
     - above +0.68 ns (not among the 15 worst)
   * - worst clk_core endpoint (u_column_fft stage3_real[32])
     - +0.55 ns
     - +1.28 ns
     - +0.55 ns

Only the two release registers of the divided domains missed, and only with
both corners loaded. The path report of the two-corner session shows why. It
is labelled ``Corner: fast``, but the capture clock reaches the divider flop
quarter_level at 1.334 ns, with the clk_core delay buffers at 0.099 ns each,
where the fast corner alone gives 0.590 ns (0.044 ns a buffer)::

    Corner: fast
       0.099    0.928 ^ delaybuf_58_clk_core/X (sg13g2_buf_16)
       0.100    1.128 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
       0.000    1.334 ^ u_clock_reset/quarter_level$_DFF_P_/CLK (sg13g2_dfrbpq_1)
       ...
       0.000    2.212 ^ u_clock_reset/quarter_release_n$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      -0.072    2.191   library removal time
               -0.495   slack (VIOLATED)

This is the known hazard of a divided clock whose latency up to its divider
mixes the loaded corners. The data side has the fast delays, and the strobe
comes later than the fast corner allows, so the required time is 2.191 ns
against 1.172 ns with the fast corner alone, and the check is 1.02 ns too
strict.
Hold repair then delayed the one driver that all the failing endpoints share,
the datapath reset register's output, ahead of the distribution. The
recovery checks of every clk_core register on the net paid for it. On run
H2's routed database at the fast corner, the worst removal check through the
cells still had +1.008 ns of slack, so none of the delay was needed there.

Fix
---

The derivative's tree stage repairs with its own script,
flow/baghlan_bf124/cts.tcl, named by CTS_REPAIR_SCRIPT. It loads the slow
corner alone and repairs setup only. Hold repair waits for global route,
where flow/lib/hold_repair.tcl already runs one session for each mode and
corner. A first trial that kept hold repair in the tree stage at the slow
corner alone gave the same picture at global route, with 170 hold cells
placed on the placement estimate, so the simpler script was kept. Release
1.x keeps flow/lib/cts.tcl, and its stage keys are unchanged.

No RTL change was needed.

Judged at global route
----------------------

Run H's 5_1_route_global.odb and the trial's (trial A2, the tree of run H
with the new repair script, ``make`` to 5_1_route_global at eight threads)
were read at the slow corner with global-route parasitics
(report_checks through datapath_reset_n):

.. list-table::
   :header-rows: 1

   * - figure at global route, slow corner
     - run H
     - trial A2
   * - delay cells ahead of the distribution of datapath_reset_n
     - 2 (and 1 inside it)
     - 0
   * - worst recovery through datapath_reset_n
     - +0.09 ns (u_gridder round_q_real[8])
     - +1.80 ns (u_gridder round_q_real[8])
   * - worst removal through datapath_reset_n
     - +1.00 ns or more
     - +1.20 ns (quarter_release_n)
   * - delay cells in the block
     - 873
     - 448
   * - worst setup, clk_core
     - 0.00 ns (u_interpolator sum_row[176])
     - -0.32 ns (u_gridder add_written)
   * - worst setup, path delay group
     - -0.36 ns (u_register_port reg_rdata[4] SCD)
     - -0.36 ns (the same)

The new worst clk_core path at global route starts at
u_row_pass/grid_a_address0[1], whose output drives a grid buffer address and
a gridder path. The fast-corner hold session at global route put a 0.79 ns
dlygate4sd3 (slow corner) on that register's output, ahead of both loads.
That session loads the fast corner alone, so it cannot see the slow corner's
setup. The ECO rounds on the extracted database repair setup at the slow
corner alone and hold with both corners loaded, and they closed it to
+0.088 ns on their nominal extraction, as they closed run H's -0.36 ns on
reg_rdata[4]. Sign-off's maximum RC still read -0.235 ns, and the closing
stage now takes such a delay cell out (run record "Release 2.0 of the
124-beam derivative, 2026-12-26").

Release run
-----------

Run J2, sign-off of release 2.0 at the slow corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - figure
     - run H2
     - run J2
   * - delay cells ahead of the distribution of datapath_reset_n
     - 2 (and 1 inside it)
     - 0
   * - worst recovery through datapath_reset_n
     - +0.046 ns (u_gridder round_q_real[9])
     - +1.986 ns (u_column_fft stage4_imag[13])
   * - worst setup of the block
     - +0.046 ns, the recovery above
     - +0.081 ns, u_interpolator digit_two[13] to sum_row[78]

The worst setup path now lies in the interpolator's accumulator. It starts
at digit_two[13], the core tree's latest register at 2.859 ns, which sits
behind five leaf_trim buffers of the tree stage's skew trim, and ends at
sum_row[78], whose clock arrives 0.46 ns earlier once the derates and their
common-path credit are counted. In between lie 0.60 ns of clock-to-output and
23 cells of logic (5.29 ns). That is the tree's skew working against one long
path, and it met at +0.081 ns. No RTL change was needed.
