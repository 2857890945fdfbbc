Derivative shift-mode insertion delay, 2026-12-26
=================================================

In the derivative's first full pass (run H2) test_clk reached the core tree's
latest register 2.926 ns after the port at the slow corner, against 2.813 ns
for clk_core in the functional mode and a target of 3.0 ns, and the four
trees' means in shift mode spread by 0.194 ns. This record reads where the
extra 0.11 ns goes and what the shift balance adds.

Where test_clk spends it
------------------------

The clock paths of the core tree's latest register
(u_interpolator/digit_two[13]) were read on run H2's routed database with
sign-off's slow-corner extraction, in each mode. They are the same from the
root multiplexer's output on. Ahead of it::

    functional
       0.029    0.029 ^ clk_core (in)
       0.112    0.141 ^ clkbuf_0_clk_core/X (sg13g2_buf_16)
       0.098    0.239 ^ clkbuf_1_0__f_clk_core/X (sg13g2_buf_16)
       0.195    0.435 ^ u_clock_reset/u_core_mux/u_cell/X (sg13g2_mux2_2)
    shift
       0.003    0.003 ^ test_clk (in)
       0.257    0.260 ^ input22256/X (sg13g2_buf_1)
       0.305    0.565 ^ u_clock_reset/u_core_mux/u_cell/X (sg13g2_mux2_2)

The port buffering at placement gives every input that the functional
constraints do not name as a clock an sg13g2_buf_1, and test_clk is one of
them. That buffer drives the four root multiplexers' test inputs and their
delay chains, and its slow edge also slows the multiplexer. Together they
cost 0.130 ns at the multiplexer's output, which the whole core tree carries.

The shift balance (flow/lib/cts_shift.tcl) then adds sg13g2_buf_4 stages on
the test inputs of the other three trees until their means meet the core
tree's: 11 on clk_half's, 10 on clk_quarter's and 13 on clk_reg's. It counts
from the core tree and adds nothing to it, so it does not set the core tree's
insertion.

Fix
---

The derivative's leaf sizing step (flow/baghlan_bf124/cts_leaves.tcl), which
runs between the tree and the shift balance, gives the test_clk port buffer
the root buffer's size, sg13g2_buf_16. Release 1.x keeps its flow. At the
tree of run J (the release run, ``make signoff-124`` from an empty folder)::

    test_clk port buffer input22256: sg13g2_buf_1 to sg13g2_buf_16

and the shift balance's placement estimate of the core tree's mean came down
from 2.826 to 2.589 ns, with the same 11, 10 and 13 stages on the other trees
and the same 0.045 ns spread of the means.

Is the balance more than the hold between trees needs?
------------------------------------------------------

In shift mode scan_en is an input, not a constant, so the functional paths
between the trees are timed under test_clk, and the chains cross trees only
through lockup latches. The hold between two trees is tightest at the fast
corner, where it loses what the launching tree is early against the
capturing one. Run H2's means in shift mode were:

.. list-table::
   :header-rows: 1

   * - corner
     - core
     - half
     - quarter
     - reg
     - spread
   * - slow
     - 2.649
     - 2.748
     - 2.760
     - 2.842
     - 0.194
   * - typical
     - 1.758
     - 1.766
     - 1.781
     - 1.786
     - 0.028
   * - fast
     - 1.253
     - 1.228
     - 1.243
     - 1.215
     - 0.038

At the slow corner the reg tree is 0.19 ns later than the core tree, because
its 13-stage chain slows more from the placement estimate to the extraction
than the core tree does. At the fast corner it is 0.038 ns earlier. Taking one
stage out of the reg chain (about 0.13 ns at the slow corner and 0.05 ns at
the fast) would bring the slow spread down, but would leave the reg tree
about 0.09 ns early at the fast corner, which the hold of the paths from it
into the core tree would pay. The half and quarter chains lie within
0.03 ns of the core tree at the fast corner. No stage is taken out.

Release run
-----------

Run J2's project checks (check_clocks and the crossing report on 6_final
with sign-off's parasitics) give, for the core tree's latest register:

.. list-table::
   :header-rows: 1

   * - corner
     - run H2, functional
     - run H2, shift
     - run J2, functional
     - run J2, shift
     - margin to 3.0 ns, shift
   * - slow
     - 2.813
     - 2.926
     - 2.802
     - 2.692
     - 0.308
   * - typical
     - 1.856
     - 1.922
     - 1.848
     - 1.773
     - 1.227
   * - fast
     - 1.331
     - 1.368
     - 1.341
     - 1.290
     - 1.710

Shift-mode insertion is now below the functional one at every corner. The
means of the trees in shift mode, in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - core
     - half
     - quarter
     - reg
     - spread
   * - slow
     - 2.414
     - 2.503
     - 2.531
     - 2.623
     - 0.210
   * - typical
     - 1.608
     - 1.607
     - 1.635
     - 1.645
     - 0.037
   * - fast
     - 1.159
     - 1.128
     - 1.155
     - 1.127
     - 0.032

The reg tree is again the late one at the slow corner (0.209 ns) and early
at the fast (0.032 ns), as in run H2, so the same reasoning keeps its 13
stages. The crossing report's shift-mode hold between the trees, the margin
that the balance serves, is in ns:

.. list-table::
   :header-rows: 1

   * - direction
     - slow
     - typical
     - fast
   * - core tree to half tree
     - +0.737
     - +0.484
     - +0.311
   * - half tree to core tree
     - +0.543
     - +0.263
     - +0.116
   * - core tree to quarter tree
     - +0.520
     - +0.357
     - +0.242
   * - quarter tree to core tree
     - +0.732
     - +0.400
     - +0.220

The tightest, half tree to core tree at the fast corner, has +0.116 ns. The
half tree's mean is 0.031 ns earlier than the core tree's there, so one
stage less on its chain (about 0.05 ns at the fast corner) would take about
that much from this margin. No stage was taken out. The crossing report does
not cover paths between the reg tree and the others, so the reg tree's margin
at the fast corner rests on the mean arrivals above, not on a measured path.
