Derivative closing stage, one delay cell for each miss, 2026-12-26
=================================================================

The closing stage (5_5_timing) mends hold on sign-off's own parasitics after
the ECO rounds. In the first full pass (run H2) it ran one session for each
mode and corner in turn, each on the database that the session before had
left, and every session read the one extraction of 5_4_eco. Three SRAM pins
got a second delay cell in shift mode for one miss.

What happened in run H2
-----------------------

The functional fast-corner session found four endpoints below the floor of
+0.010 ns and put a sg13g2_dlygate4sd1_1 at each pin. The shift-mode
fast-corner session then read the same extraction on a netlist that held
those cells, whose new nets had no parasitics, and found three of the same
pins worse than before any cell::

    5_5_timing.func.fast.log
    u_cal_table/u_macro/A_ADDR[4]: hold -0.007 ns, delay cell
    u_transpose1/u_macro/A_ADDR[4]: hold 0.006 ns, delay cell
    u_transpose0/u_macro/A_DIN[13]: hold 0.006 ns, delay cell
    u_transpose1/u_macro/A_ADDR[7]: hold 0.007 ns, delay cell
    timing func fast after
    worst slack min -0.041

    5_5_timing.shift.fast.log
    u_transpose1/u_macro/A_ADDR[4]: hold -0.028 ns, delay cell
    u_cal_table/u_macro/A_ADDR[4]: hold -0.023 ns, delay cell
    u_transpose1/u_macro/A_ADDR[7]: hold 0.003 ns, delay cell

Fix
---

flow/baghlan_bf124/eco_timing.tcl now has two parts. A reading session, one
for each of the six modes and corners, side by side, lists every endpoint up
to +0.050 ns with its hold and setup slack and changes nothing. A single
mending session then takes each endpoint's worst hold over all six lists and
gives every endpoint below the floor one delay cell, if its setup slack in
every session is at least 0.5 ns. Fill and routing follow as before.

The first trial on run H2's 5_4_eco.odb (trial C1, a clean clone with the new
stage, ``make`` of 5_5_timing.odb at four threads) showed that the shift sessions
see exactly the functional misses once the database is the same for both::

    5_5_timing_1.func.fast.misses    31 endpoints listed, 4 below the floor
    5_5_timing_1.shift.fast.misses   31 endpoints listed, 4 below the floor
    u_cal_table/u_macro/A_ADDR[4]: hold -0.007 ns (5_5_timing_1.func.fast), setup 6.389 ns, one delay cell
    ...
    timing round 1: 4 delay cells added for 4 endpoints below the floor, 0 left

A second round on a new extraction of that result showed a further fault,
and the trial after its fix (C2) another. The stage now handles both.

The SRAMs' hold time depends on the data slew. With the cell at
u_cal_table A_ADDR[4] the pin's slew fell from 0.159 to 0.048 ns and the
macro's hold time rose from 0.217 to 0.309 ns, so the pin ended 0.029 ns
worse than without the cell (-0.036 ns)::

    before  0.1587    0.0059    1.3750 ^ u_cal_table/u_macro/A_ADDR[4]
                                0.2172    1.3818   library hold time
    after   0.0477    0.0008    1.4378 ^ u_cal_table/u_macro/A_ADDR[4]
                                0.3089    1.4736   library hold time

Where the pin's driver is a buffer that drives nothing else, the cell now
goes ahead of that buffer, so the pin keeps its net, its slew and its
extracted wire. Two of the four pins of run H2 take their cell there
(u_cal_table A_ADDR[4] ahead of place22067, u_transpose0 A_DIN[13] ahead of
place19861), and the two on shared buf_4 nets take it at the pin.

Routing the cells also moves nets that no session touched. In trial C2 the
wire from place19860 to u_transpose0/place19859, ahead of
u_transpose0 A_DIN[14], was routed shorter (0.132 to 0.095 pF), and that pin
went from +0.026 to -0.039 ns. The stage therefore runs rounds, each on a new
extraction of the last, until one finds no endpoint below the floor, with up
to four rounds. A pin gets a second cell only if it still misses with its
first cell routed and extracted.

Trial on run H2's database
--------------------------

The stage as committed at d903a53 ran on run H2's 5_4_eco.odb in a clean
clone (trial C3, ``make`` of 5_5_timing.odb, two threads a reading session
and four for the rest, beside other runs, 51 minutes). Each round's sessions
read that round's own extraction:

.. list-table::
   :header-rows: 1

   * - round
     - input
     - endpoints below +0.010 ns (fast corner, both modes)
     - delay cells
   * - 1
     - 5_4_eco
     - 4
     - 4, two ahead of a single-load buffer and two at the pin
   * - 2
     - round 1, routed
     - 1 (u_transpose0 A_DIN[14], -0.039 ns, moved by the route)
     - 1, ahead of u_transpose0/place19859
   * - 3
     - round 2, routed
     - 0
     - none, the stage ends

.. list-table::
   :header-rows: 1

   * - pin (fast corner)
     - run H2, cells
     - 5_4_eco
     - after round 1
     - after round 2
   * - u_cal_table A_ADDR[4]
     - 2
     - -0.007
     - above +0.050
     - above +0.050
   * - u_transpose1 A_ADDR[4]
     - 2
     - +0.006
     - +0.014
     - +0.014
   * - u_transpose1 A_ADDR[7]
     - 2
     - +0.007
     - above +0.050
     - above +0.050
   * - u_transpose0 A_DIN[13]
     - 1
     - +0.006
     - +0.030
     - +0.029
   * - u_transpose0 A_DIN[14]
     - 0
     - +0.026
     - -0.039
     - +0.038

Each of the three pins that run H2 gave two cells now has one, and five
misses took five cells. Every session in shift mode listed the same
endpoints with the same slack as the functional one at its corner. On these
paths the launching and capturing registers share the clock path from the
port, and that shared part is the only one that differs between the modes. The worst hold
after the stage is +0.011 ns at the fast corner on u_cal_table A_DIN[6],
which no round touched.

The hold floor
--------------

The floor of +0.010 ns in eco_timing.tcl is the stage's own choice. Sign-off's
bar is zero, and the floor is there because the stage's cells need fill and
routing after they are placed, which move nets that no session chose. Between
rounds 2 and 3 no untouched endpoint within 0.050 ns lost more than 0.0007 ns,
and between rounds 1 and 2 of trial C1 no more than 0.0038 ns. But the route
of round 1 in trials C2 and C3 shortened one untouched wire and cost
its pin 0.065 ns, six times the floor. A floor cannot be set to cover that,
so the stage reads a new extraction after every routed round, and its last
round is one that found nothing to mend. An endpoint just above the floor,
such as A_DIN[6] at +0.011 ns, is left alone, and only a route that moves its
own net can take it below zero.

Release run
-----------

In run J2 (run record "Release 2.0 of the 124-beam derivative, 2026-12-26")
the stage first took one delay cell out for setup and buffered one slew net,
then read six sessions in each of two rounds:

.. list-table::
   :header-rows: 1

   * - round
     - endpoints below +0.010 ns
     - delay cells
   * - 1
     - 2 (u_cal_table A_ADDR[4] at +0.009 ns, u_grid_buffer0 A_ADDR[1] at
       +0.010 ns, both at the fast corner)
     - 2 dlygate4sd1, one ahead of place22067 and one at the pin
   * - 2
     - 0
     - none, the stage ends

Sign-off then read +0.0101 ns as the worst hold, at u_cal_table A_DIN[0] at
the fast corner in both modes, an endpoint above the floor that no round
touched.
