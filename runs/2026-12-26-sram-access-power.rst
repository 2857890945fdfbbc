SRAM access power, 2026-12-26
=============================

The release notes say that sign-off's power model takes an SRAM port's enable
and its read enable as independent, although the wrapper drives both from one
signal, so that the macros' access energy is counted at a fraction of its
value. We checked this for release 1.2 (run G, commit c8fe266) and for the
derivative (run H2, commit 3ce8752) against the kit's SRAM views, the access
counts of the workload run and the activity that each sign-off run gave the
power tool.

The mechanism holds, exactly as described. The figures in the release notes
do not cover the whole block, though. They come from the power goal record
(run record "Power goal of the 124-beam derivative, 2026-12-26", section SRAM
access power), which left out the two grid buffers, so they are the sums over
eight of the ten macros (2.448 mW and 11.657 mW below). Over all ten, the tool
counts 3.44 mW of access power in release 1.2 where counting each access once
gives 15.61 mW, and 3.41 mW against 15.58 mW on the derivative.

Access energy in the views
--------------------------

Sign-off reads power at the typical corner, typ_1p20V_25C (its power check:
"66.33 mW on the run test=workload, mode func, corner typ_1p20V_25C"). We
read the kit's views in place, RM_IHPSG13_2P_256x32_c2_bm_bist,
RM_IHPSG13_1P_256x32_c2_bm_bist and RM_IHPSG13_1P_256x64_c2_bm_bist at that
corner. The block has eight of the 2P macro (the four image banks, the two
transpose buffers and the two grid buffers), the calibration table in the
1P 256x32 and the beam table in the 1P 256x64. Sign-off writes its own copies of them (power/macro0.lib to
macro2.lib in the run folder), which differ from the kit's files in one or
two timing types and, for the 256x64, in the unit of one max_capacitance, and
in no power table.

Each view puts the access energy on the port's clock pin as a scalar rise
energy, with the fall energy zero, under one condition for each state of
the port's three enables:

.. list-table::
   :header-rows: 1

   * - state at the clock's rising edge (condition in the view)
     - 2P and 1P 256x32, pJ
     - 1P 256x64, pJ
   * - read (``MEN & !WEN & REN``)
     - 26.006
     - 49.634
   * - write (``MEN & WEN & !REN``)
     - 33.450
     - 63.437
   * - read and write (``MEN & WEN & REN``)
     - 37.728
     - 72.557
   * - enabled, no access (``MEN & !WEN & !REN``)
     - 0
     - 0
   * - not enabled (``!MEN & !WEN & !REN``)
     - 0
     - 0
   * - not enabled, write enable high (``!MEN & WEN & !REN``)
     - 0.504
     - 0.527
   * - not enabled, read enable high (``!MEN & !WEN & REN``)
     - 0.302
     - 0.310
   * - not enabled, both high (``!MEN & WEN & REN``)
     - 1.136
     - 1.940

The wrappers drive A_MEN from the enable, A_WEN from enable and write, and
A_REN from enable and not write, so only the first, second and fifth states
can occur. An enabled cycle without an access costs nothing in these views,
and none occurs in the workload anyway.

How the tool combines them
--------------------------

OpenROAD's power engine takes the mean of a condition's rise and fall energy,
multiplies it by the clock pin's transition density (2.88018e8 per second, two
transitions a cycle) and by the probability of the condition, which it builds
from each pin's duty as if every pin were independent of the others. Run G's
activity for image bank 0's read port, as sign-off set it::

    set "::so::activity(u_image_bank0.u_macro.B_CLK)" {2.88018e+08 0.499993}
    set "::so::activity(u_image_bank0.u_macro.B_MEN)" {553874 0.184613}
    set "::so::activity(u_image_bank0.u_macro.B_REN)" {553874 0.184613}
    set "::so::activity(u_image_bank0.u_macro.B_WEN)" {0 0}

B_MEN and B_REN are the same net here, high in 18.46% of the cycles. The tool
gives the read condition a probability of 0.184613 squared, 3.41%, so
26.006 pJ at 144.009 MHz counts 0.1276 mW. It also gives 0.0066 mW to
``!B_MEN & !B_WEN & B_REN``, which never occurs. The 6,912 reads of the
workload at 26.006 pJ in its 259,987 ns take 0.6914 mW. The ports that mix
reads and writes (the grid buffers' port B, the beam table and the calibration
table) have separate nets for the three enables, but the tool multiplies their
duties in the same way.

To make sure that this is the tool's arithmetic and not ours, the script
below sums every input pin of each macro in the same way (the address, data,
mask and enable pins carry scalar energies under ``MEN`` and ``!MEN``) and
compares the sum with the internal power that the power check wrote for the
macro in power/instances.tsv. For all ten macros of both runs they agree to
within 0.0001%, for example::

    u_image_bank0/u_macro	RM_IHPSG13_2P_256x32_c2_bm_bist	0.00031246739672496915	...

which is 0.31247 mW of internal power, 0.2150 mW of it on the two clock pins.

Accesses in the workload
------------------------

We counted each port's enable states at every rising edge of its clock in the
bench's workload run (test=workload, seed 1, clk_core at 6.944 ns), on release
1.1's sources for release 1.2 and on the derivative's sources. In a clone at
75dd5b7, ``make eco-sources d124-sources`` patched the sources, and they equal
the ones that runs G and H2 built from. Each bench was compiled with the
command of its run's bench check (bench/build.log.cmd in the run folder) into
a scratch folder, with scripts/sram_port_count.sv added. That file binds a
counter into the three SRAM wrappers, so rtl/ and tb/ are used as they are.
Both runs ended with ``BENCH PASS`` and the same workload line as sign-off's::

    bench: workload, 9216 samples taken ..., 3456 beam words, 328 register accesses, ... 37441 core cycles
    COUNT baghlan_bf_tb.dut.u_beam_table.a_count edges 37441 men_wen_ren 000 30337 001 0 010 0 011 0 100 0 101 6912 110 192 111 0
    bench: workload, 9216 samples taken ..., 4464 beam words, 384 register accesses, ... 40402 core cycles
    COUNT baghlan_bf_tb.dut.u_beam_table.a_count edges 40402 men_wen_ren 000 31226 001 0 010 0 011 0 100 0 101 8928 110 248 111 0

No port was enabled without an access, and no port saw a read or write enable
without its enable. Both workloads carry 72 images:

.. list-table::
   :header-rows: 1

   * - macro, port
     - release 1.2, per image
     - derivative, per image
   * - u_image_bank0 to 3, port A
     - 64 writes
     - 64 writes
   * - u_image_bank0 to 3, port B
     - 96 reads
     - 124 reads
   * - u_transpose0 and 1, port A
     - 128 writes
     - 128 writes
   * - u_transpose0 and 1, port B
     - 128 reads
     - 128 reads
   * - u_grid_buffer0 and 1, port A
     - 128 reads
     - 128 reads
   * - u_grid_buffer0 and 1, port B
     - 64 reads, 64 writes
     - 64 reads, 64 writes
   * - u_cal_table
     - 128 reads, and 128 writes in the whole run
     - 128 reads, and 128 writes in the whole run
   * - u_beam_table
     - 96 reads, and 192 writes in the whole run
     - 124 reads, and 248 writes in the whole run

The sign-off runs simulated the final netlists, not the RTL. Their duties give
the same counts: each port's MEN, REN and WEN duty times the run's
workload_ns over 6.944 ns equals the enabled, read and write cycles counted
here within 0.02 cycles.

Comparison
----------

Access power is the clock pins' part of the macros' internal power at the
typical corner with clk_core at 6.944 ns (144 MHz), over sign-off's workload
window (259,986.832 ns for release 1.2 and 280,548.016 ns for the derivative).
"Tool" is the tool's reading of it, and "once" counts every access at its
energy from the view.

.. list-table::
   :header-rows: 1

   * - macro
     - release 1.2, tool, mW
     - release 1.2, once, mW
     - derivative, tool, mW
     - derivative, once, mW
   * - u_image_bank0 to 3, each
     - 0.2150
     - 1.2843
     - 0.2604
     - 1.3770
   * - u_transpose0 and 1, each
     - 0.5403
     - 2.1076
     - 0.4660
     - 1.9531
   * - u_grid_buffer0 and 1, each
     - 0.4940
     - 1.9756
     - 0.4267
     - 1.8309
   * - u_cal_table
     - 0.2418
     - 0.9383
     - 0.2084
     - 0.8696
   * - u_beam_table
     - 0.2653
     - 1.3664
     - 0.3778
     - 1.6356
   * - ten macros
     - 3.436
     - 15.608
     - 3.413
     - 15.581
   * - eight macros, grid buffers left out
     - 2.448
     - 11.657
     - 2.560
     - 11.919

The tool counts between an eighth and a quarter of each port's access
power, the image banks' write ports least (their enable is high in 12% of
the cycles). Of the tool's 3.436 mW, 0.155 mW sit on the states that never
occur. The derivative's access power counted once is a little below release
1.2's, although each image has 28 more bank and beam table reads, because its
workload is 2,961 cycles longer for the same 72 images (56.4 nJ an image in
release 1.2, 60.7 nJ on the derivative).

With the access power counted once and everything else as sign-off reads it,
the block takes:

.. list-table::
   :header-rows: 1

   * - release
     - sign-off's figure, mW
     - access power, tool, mW
     - access power, once, mW
     - estimate, one copy, mW
     - estimate, two copies, mW
   * - 1.2 (run G)
     - 66.328
     - 3.436
     - 15.608
     - 78.50
     - 157.0
   * - derivative (run H2)
     - 67.599
     - 3.413
     - 15.581
     - 79.77
     - 159.5

The script
----------

Every figure in this record comes from the output of
scripts/sram_access_power.py, which reads a run's report.json (corner,
workload window, period), power/instances.tsv and activity/activity.tcl, the
kit's views and the COUNT lines::

    python3 scripts/sram_access_power.py --run RUN_FOLDER \
        --liberty-dir $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib \
        --counts WORKLOAD_LOG --images 72 --label "release 1.2, run G"

Its last lines for the two runs::

    largest difference between the run's duties and the counts: 0.02 cycles
    macro internal power from the Liberty and the run's activity against instances.tsv: at most 0.0001% apart on 10 macros
    access power on enable states that never occur: 0.1548 mW
    sign-off power 66.328 mW, macros 4.226 mW, access power in it 3.436 mW
    with each access counted once: 78.501 mW a copy, 157.002 mW for two

    largest difference between the run's duties and the counts: 0.02 cycles
    macro internal power from the Liberty and the run's activity against instances.tsv: at most 0.0001% apart on 10 macros
    access power on enable states that never occur: 0.1529 mW
    sign-off power 67.599 mW, macros 4.116 mW, access power in it 3.413 mW
    with each access counted once: 79.767 mW a copy, 159.533 mW for two

It stops with exit status 1 when a view, an activity entry or a count is
missing, when its sum for a macro is more than 0.1% from the tool's, and when
the counts and the run's duties differ by more than a cycle. We tried three
bad inputs, and each failed as it must. With a scratch copy of the views in
which the 2P view's A_CLK has no internal power::

    sram_access_power: RM_IHPSG13_2P_256x32_c2_bm_bist A_CLK: no internal power table

with the sign-off run's own activity log in place of the counts::

    sram_access_power: .../baghlan_bf_power/activity/run.log has no COUNT line

and with the derivative's counts given to run G::

    sram_access_power: u_beam_table/u_macro port A: the run's duties and the counts differ by 2072.0 cycles

What follows
------------

The release notes' sentence now gives the ten macros' figures, and the
integration notes give the estimate above for one and two copies. The
sign-off goals stay as they are, in the tool's terms, since sign-off judges
them on its own figure. The derivative's goal of 71.5 mW was set in the same
terms (its power goal record scales the SRAM terms with the square of the
duty), and run H2 reads 67.60 mW against it.

Not checked
-----------

* The other pins of the macros (address, data, mask and the enables
  themselves) also have their toggle energy multiplied by the enable's duty
  as if independent. With the macros' switching power and leakage they take the
  rest of the macro group, 0.79 mW in release 1.2 and 0.70 mW on the
  derivative, and were not counted again.
* The energies are the kit's scalars at the typical corner. They do not depend
  on the clock pin's slew in the views, and no circuit simulation was run to
  check them. The other corners were not evaluated.
* The counts come from the RTL. On the final netlists they rest on the
  agreement with sign-off's duties.
* The workload's window includes the table loads at its start, so its images
  come 520 (release 1.2) and 561 (derivative) core cycles apart on average. A
  steady stream of images 256 cycles apart would draw more access power than
  these figures.
* The static drop analysis was made at sign-off's figure and was not repeated
  at the estimate, which is about 18% higher.
* The derivative's figure is run H2's and will be replaced by its release run.
