Power goal of the 124-beam derivative, 2026-12-26
=================================================

The derivative baghlan_bf124 has release 1.1's function at BEAMS = 124 and is
laid out afresh, with its clk_core leaves sized for their load while the tree
is built, so it needs no power ECO. Its power goal is set before its first
full run from release 1.2's breakdown. The beam-path work grows by 124/96 and
the 448 new registers are added. We read release 1.2's final database,
build/baghlan_bf_power/6_final.odb from run G (its MD5,
9f6471b69bcf9ea924d4c20eff89b901, is run G's), with the typical SPEF and the
workload activity of run G's ``signoff run signoff/baghlan_bf_power.toml``::

    make power-breakdown BREAKDOWN_OF=baghlan_bf_power THREADS=2

It exited with 0 after 110 s and wrote build/baghlan_bf_power/breakdown/.
OpenROAD's report_power in the power session::

    Group                  Internal  Switching    Leakage      Total
                              Power      Power      Power      Power (Watts)
    ----------------------------------------------------------------
    Sequential             3.19e-02   1.61e-03   4.44e-06   3.35e-02  50.8%
    Combinational          3.72e-03   7.65e-03   7.93e-06   1.14e-02  17.3%
    Clock                  8.63e-03   8.30e-03   7.59e-07   1.69e-02  25.7%
    Macro                  4.14e-03   0.00e+00   1.57e-06   4.15e-03   6.3%
    Pad                    0.00e+00   0.00e+00   0.00e+00   0.00e+00   0.0%
    ----------------------------------------------------------------
    Total                  4.84e-02   1.76e-02   1.47e-05   6.60e-02 100.0%

The session reads 65.989 mW against sign-off's 66.328 mW for run G, about the
same 0.5% as for release 1.1, and its groups equal those in the release 1.2
record. Every figure below is in the session's reading until the goal is
put on sign-off's scale.

Workload
--------

In run G's workload the images come 520 core cycles apart (276,937 a second,
from beam_first). The interpolator's gated clock toggles on 19.4% of
clk_core's edges, about 101 cycles an image for 96 beams, and each image
bank's port B enable is high 18.5% of the time, exactly 96 cycles an image.
The derivative's workload case (tests/cases/beams124) sends the same 9,216
antenna samples, so we assume the same image spacing, with 124 beams in each
image.

Clock and data parts
--------------------

A register's power is mostly the internal power of its clock pin, which
depends on the clock and the register count and not on how often the data
changes. To split it, we ran scripts/power_breakdown.tcl once more on the same
database with a copy of the sign-off activity in which the toggle rate of
every pin outside the clock network was set to zero, with the duties kept.
That session gave the clock group unchanged and the registers 26.1 of 33.5 mW::

    Sequential             2.61e-02   0.00e+00   4.44e-06   2.61e-02  56.1%
    Combinational          0.00e+00   0.00e+00   7.93e-06   7.93e-06   0.0%
    Clock                  8.63e-03   8.30e-03   7.59e-07   1.69e-02  36.5%
    Macro                  3.44e-03   0.00e+00   1.57e-06   3.44e-03   7.4%
    Total                  3.81e-02   8.30e-03   1.47e-05   4.64e-02 100.0%

The clock tree's buffers sit at the top level. We gave each tree cell's power
to the units of the sinks below it, in proportion to their count, from the
final netlist. The always-on clk_core tree takes 12.694 mW for its 3,884
register sinks, 3.268 uW a sink with its share of the trunk (1.673 uW a sink
in the leaves alone, 2.882 uW a sink in u_beam_output's part of it).

What scales
-----------

* u_interpolator runs on its own gated clock, which is open once a beam, so
  its registers (clock pins included), its logic and its part of the tree
  below u_interpolator_gate all scale by 124/96. With the measured window of
  about 101 cycles for 96 beams, 124 beams would open it about 129 cycles, so
  124/96 is 0.01 mW high. The gate's own clock pin stays on the always-on
  tree.
* u_tracker, u_requantizer and u_image_store's read side (bank_b_* and
  bank_data*) are on the always-on tree with the same registers as before.
  Their clock pins and tree stay, and their data part and logic scale by
  124/96. This counts every tracker toggle as per-beam work, although the
  sample time count changes once an image.
* The image banks' port B and the beam table are read once a beam. Their
  port A (the column pass writes, 64 a bank an image) and the host accesses
  stay. For the macros we scaled the enable duties, since each read burst
  stays one burst an image, and evaluated the Liberty views as the tool does
  (see SRAM access power below). The tool's figures come out as the
  Liberty's, within 0.001 mW for each macro type.
* u_beam_output's 1,536 entries are each still written once an image, so
  they stay. Its other registers' data part, its write decode and read
  multiplexer, and the port words on beam_data scale by 124/96.
* The new registers are 448 entries (28 beams of 16 bits), the whole
  difference between the derivative's synthesis (6,880 flops) and release
  1.1's (6,432). Each takes an existing entry's 5.004 uW of clock and leakage
  (0.70 nW of it leakage) and 0.018 uW of writes, and 3.268 uW of the
  always-on tree. We took the block's average with the trunk rather than the
  leaves alone, because the tree is rebuilt for 11.5% more always-on sinks on
  a larger outline.
* No other unit does more work for more beams and none gains registers, so
  the gridder, the two FFTs and passes, the transpose and grid buffers, the
  calibration table, the control registers, the register port, the antenna
  input and their trees stay as they are.

Derivation
----------

.. list-table::
   :header-rows: 1

   * - unit and part
     - release 1.2, mW
     - rule
     - derivative, mW
   * - u_interpolator registers (415, gated)
     - 0.851
     - x 124/96
     - 1.099
   * - u_interpolator logic
     - 2.245
     - x 124/96
     - 2.900
   * - u_interpolator gated tree and gate
     - 0.312
     - x 124/96
     - 0.404
   * - u_interpolator share of the always-on tree
     - 0.058
     - x 1
     - 0.058
   * - u_tracker registers, clock pins / data
     - 2.322 / 0.208
     - x 1 / x 124/96
     - 2.322 / 0.269
   * - u_tracker logic (the products)
     - 0.579
     - x 124/96
     - 0.748
   * - u_tracker tree
     - 1.314
     - x 1
     - 1.314
   * - u_requantizer registers, clock pins / data
     - 0.202 / 0.020
     - x 1 / x 124/96
     - 0.202 / 0.026
   * - u_requantizer logic, tree
     - 0.043, 0.119
     - x 124/96, x 1
     - 0.056, 0.119
   * - u_image_store read registers, clock pins / data
     - 0.761 / 0.129
     - x 1 / x 124/96
     - 0.761 / 0.167
   * - u_image_store write and credit registers
     - 0.347
     - x 1
     - 0.347
   * - u_image_store logic, read / write side
     - 0.019 / 0.039
     - x 124/96 / x 1
     - 0.024 / 0.039
   * - u_image_store tree
     - 0.816
     - x 1
     - 0.816
   * - top-level buffers to port B and to u_interpolator
     - 0.119
     - x 124/96
     - 0.153
   * - u_image_bank0 to 3, port B reads
     - 0.540
     - enable duty x 124/96
     - 0.887
   * - u_image_bank0 to 3, port A writes and leakage
     - 0.711
     - x 1
     - 0.711
   * - u_image_bank0 to 3, buffers, read / write side
     - 0.044 / 0.079
     - x 124/96 / x 1
     - 0.057 / 0.079
   * - u_image_bank0 to 3, tree
     - 0.019
     - x 1
     - 0.019
   * - u_beam_table macro
     - 0.278
     - read duty x 124/96
     - 0.446
   * - u_beam_table buffers, tree
     - 0.009, 0.213
     - x 124/96, x 1
     - 0.012, 0.213
   * - u_beam_output 1,536 entries
     - 7.713
     - x 1
     - 7.713
   * - u_beam_output other registers, clock pins / data
     - 0.317 / 0.050
     - x 1 / x 124/96
     - 0.317 / 0.065
   * - u_beam_output logic
     - 0.331
     - x 124/96
     - 0.427
   * - u_beam_output clk_core and clk_quarter trees
     - 4.693
     - x 1
     - 4.693
   * - beam_data port buffers
     - 0.005
     - x 124/96
     - 0.006
   * - 448 new entries, clock pins, leakage and writes
     - 
     - 448 x 5.022 uW
     - 2.250
   * - their share of the clk_core tree
     - 
     - 448 x 3.268 uW
     - 1.464
   * - other units and their trees
     - 40.486
     - x 1
     - 40.486
   * - total
     - 65.989
     - 
     - 71.667

By group:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2, mW
     - derivative, mW
     - added, mW
   * - registers
     - 33.533
     - 36.150
     - +2.617
   * - clock trees
     - 16.927
     - 18.482
     - +1.555
   * - combinational
     - 11.384
     - 12.374
     - +0.990
   * - SRAM macros
     - 4.146
     - 4.662
     - +0.516
   * - total (session)
     - 65.989
     - 71.667
     - +5.677 (+8.6%)
   * - total at sign-off's scale (x 66.328 / 65.989)
     - 66.328
     - 72.035
     - +5.707

Two thirds of the increase is the new entries and their tree, which no
activity reaches. The estimate lands at release 1.1's 72.04 mW, because the
28 new beams take about what release 1.2's leaf sizes saved.

Margin and goal
---------------

Release 1.2's goal left 1.5 mW for the routed wires and a new workload
simulation on a layout whose placement it kept. Its sign-off figure came in
0.8 mW above its estimate (65.5 against 66.33 mW). The derivative has a new
placement, a new tree whose leaves are sized on the estimated parasitics
before routing, and a core of 2338.08 by 1557.36 um, 2.4% larger than
release 1.2's. Two release 1.0 layouts with buf_8 leaves, build C of the
second closing run and build D of the third, read 72.6 and 72.4 mW. We
keep 1.0 mW for the layout, its wires and its repair. The activity-dependent
part of the estimate is 7.7 mW, and the derivative's own workload on its own
netlist can move it. We keep 1.0 mW for that, which covers 13% of that
part. The margin is 2.0 mW, so

::

    72.04 mW + 2.0 mW = 74.04 mW, goal power_mw at most 74.5 mW

That is 3.4% above release 1.1's 72.04 mW and 12.3% above release 1.2's
66.33 mW.

SRAM access power
-----------------

Each SRAM view puts the access energy on the clock pin under a condition
such as ``B_MEN & !B_WEN & B_REN``. In the image banks and transpose buffers
the enable and the read or write enable are the same net, but the tool
multiplies their duties as if they were independent. Each image bank's reads
then count 0.134 mW, where 96 reads an image at 26.0 pJ take 0.691 mW. We
evaluated the views both ways for the banks and the transpose buffers, and
for the beam table and the calibration table with the enable taken as high
exactly when a read or a write is. The tool reads 2.45 mW of access energy in
these eight macros, and with each enable counted once they take 11.66 mW. So
sign-off's power figures appear to leave out about 9 mW of SRAM access power,
on every release. The two grid buffers were not evaluated here. The run record
"SRAM access power, 2026-12-26" counts all ten macros from the workload's
accesses: 3.44 mW in the tool against 15.61 mW counted once for release 1.2. The goal above follows
the tool's model, because sign-off judges it on that figure. The same model
makes the bank and beam table reads grow about as (124/96) squared, 0.28 mW
more than a linear count.

Not checked
-----------

* The derivative's own activity has not been simulated on a netlist. Every
  figure above is release 1.2's activity with the rules above.
* Glitch power: sign-off's activity comes from a zero-delay simulation, so
  neither release 1.2's figures nor this estimate contain glitches.
* The larger multiplexer in u_beam_output is covered only by scaling the
  unit's logic by 124/96. Synthesis grows the unit by 17% in cells
  (8,035 to 9,423). The 52 cells that synthesis adds in u_control_registers
  are not counted (the unit's logic takes 0.018 mW).
* The derivative's leaf sizes are not known until its tree is built. A leaf
  kept at buf_8 takes about 8 uW more than one at buf_2.
* The attribution of the clock tree to units and the clock-only session were
  run by hand on the breakdown's tables and are not part of ``make
  power-breakdown``. The slack sessions of the breakdown ran and were not
  used.
* The target prints report_power's table without its Total line (the line is
  in build/baghlan_bf_power/breakdown/power.log).

Correction for the workload's length
------------------------------------

The derivation above takes release 1.2's workload length for the
derivative's, images 520 core cycles apart. The derivative's workload case
sends the same 9,216 samples, but the beam table takes 248 register writes
ahead of them instead of 192, 383 register operations against 327, and the
bench's workload run is 2,961 core cycles longer. The workload logs of run
G's sign-off and of ``signoff run signoff/baghlan_bf124.toml --only
lock,design,bench`` on the derivative's sources::

    release 1.2   bench: workload, 9216 samples taken ..., 3456 beam words, 328 register accesses, ... 37441 core cycles
    derivative    bench: workload, 9216 samples taken ..., 4464 beam words, 384 register accesses, ... 40402 core cycles

Run G's power check read workload_ns 259,986.832, or 37,440.5 core cycles,
so sign-off's window is the bench's run. The derivative's run lasts
280,551 ns, 561 core cycles an image on average.

Sign-off's power is the workload's energy over the workload's length. The
rules above scale the energy of an image, so every term that follows the
activity must also be scaled by 37,441 / 40,402 = 0.9267. This holds for all
units, not only those on the beam path. What does not follow the activity is
the clock pin power of registers on the always-on clocks, the always-on clock
trees and the leakage. We split every instance of the breakdown along that
line with the clock-only session above. It gives 34.626 mW of release 1.2's
65.989 mW that does not follow the activity, and the derivative adds
3.706 mW to it with the new entries' clock pins and their tree. The
registers on gated clocks (the interpolator's 415 and the 977 of each FFT)
and the trees below the three clock gates follow the activity as a whole.

The SRAM terms go with the square of the duty, since the tool multiplies the
duties of an enable and a read or write enable that are the same net (see
SRAM access power). A bank's port B enable is high for 96 core cycles in 520
in release 1.2 (18.46%) and for 124 in 561.1 on the derivative (22.10%), so
the read term grows by (124/96 x 0.9267) squared = 1.433, against 1.668 in
the derivation above and 1.197 for a linear count. The beam table's reads
follow the same rule, and the other macros' access terms take 0.9267
squared = 0.859. We evaluated the Liberty views again as the tool does, with
the duty and toggle rate of every pin but the clocks scaled. The address and
data pins count linearly, so the banks' port B terms come to 1.417 times
release 1.2's figure.

.. list-table::
   :header-rows: 1

   * - part of the estimate
     - above, mW
     - rule
     - corrected, mW
   * - clock pins of the registers on always-on clocks, the always-on trees
       and leakage, the 448 new entries included
     - 38.332
     - x 1
     - 38.332
   * - per-beam work outside the SRAMs (the rows scaled by 124/96 above)
     - 6.412
     - x 0.9267
     - 5.942
   * - the rest of the activity: the other units' logic and register
       switching, the FFTs on their gated clocks, their gated trees
     - 22.261
     - x 0.9267
     - 20.629
   * - u_image_bank0 to 3, port B reads
     - 0.887
     - duty squared
     - 0.765
   * - u_beam_table macro
     - 0.446
     - duty squared
     - 0.385
   * - the other SRAM terms: the banks' port A, the transpose and grid
       buffers, the calibration table, the macros' leakage
     - 3.329
     - duty squared
     - 2.918
   * - total (session)
     - 71.667
     -
     - 68.971
   * - total at sign-off's scale (x 66.328 / 65.989)
     - 72.035
     -
     - 69.326

The correction takes 2.71 mW off the estimate. The layout margin still
stands: the outline is now fixed at 2349.12 by 1564.92 um, 3.676 mm2 and
3.4% larger than release 1.x's 3.554 mm2, where the trial outline above was
2.4% larger. We keep the same 2.0 mW margin, so

::

    69.33 mW + 2.0 mW = 71.33 mW, goal power_mw at most 71.5 mW

That is 0.8% below release 1.1's 72.04 mW and 7.8% above release 1.2's
66.33 mW. Note that the activity-dependent part of the corrected estimate is
30.6 mW, not the 7.7 mW of the per-beam terms named under Margin and goal,
so the 1.0 mW for the derivative's own activity covers about 3% of it.

Not checked in the correction:

* The derivative's sign-off activity window has not been run. We take it as
  the bench's workload run, as it is for release 1.2 (37,440.5 against
  37,441 core cycles).
* The 56 added beam table writes also add register port, control register
  and host write activity ahead of the samples. Release 1.2's host writes to
  the beam table take under 0.01 mW, and the change is not counted.
* The split by instance and the second evaluation of the SRAM views were run
  by hand on the breakdown's tables and the clock-only session, like the
  attribution above, and are not part of ``make power-breakdown``.
