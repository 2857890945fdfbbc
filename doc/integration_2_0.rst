Baghlan-BF 2.0 integration notes
================================

Baghlan-BF 2.0 is the beam-forming imager at 124 beam slots, level
baghlan_bf124. Its top module is still baghlan_bf. It takes the channelizer's
antenna samples on its north edge, forms 124 tracked beams per image where
releases 1.0 to 1.2 form 96, and hands them to the detection block on its
east edge, with the register port for the host on the south edge. It is a
hard block of 2400.00 by 1617.84 um with ten SRAMs, signed off flat as one
level. The chip carries two identical copies, one per polarization, and
neither needs an instance-specific setting.

2.0 has release 1.1's function, ports, port budgets, clocks, resets, register
map and pin order, laid out afresh on a larger outline. What is the same is
described once, in the Baghlan-BF integration notes, and these notes refer to
it by section: Clocks for the clock ports and their drivers, Port budgets,
Clock budget at the chip level for how the budgets count, div_sync and the
divided clocks, Resets, Test mode, and The second copy. The register map is in
the Baghlan-BF interface, section Register map. On 2.0 the ID register reads
124 in its BEAMS field, and the tracker reads 124 beams from each set of the
beam table, so the host loads that many.

Release 2.1 is 2.0 with the register handshake mended across a reset of one
side (the Baghlan-BF integration notes, Resets), laid out again on the same
outline and pin order with the same flow and two additions: the scan stitching
and a clock-sink stage (run record "Register handshake across a reset,
2026-12-27"). Its sign-off figures are in that record and the release notes.

Release 2.2 is release 2.1 with the SRAM seam and antenna ECO of release 1.4,
made on release 2.1's final database (run record "Release 2.2 SRAM seam and
antenna ECO of the derivative, 2026-12-28"). It moves u_image_bank0 and
u_image_bank1 0.68 um south, so that they no longer touch the transposes of
row 2, and gives each net that logic drives into an SRAM an antenna diode.
Its ports, pins, outline, supply straps, clock trees and logic are release
2.1's, and its views come from its own final database (``make d124-views``).
The figures of 2.0 below come from run J of the run record "Release 2.0 of
the 124-beam derivative, 2026-12-26", which is 2.0's release run, and they
were not measured again on 2.1 unless said so. It ran
``make signoff-124 THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone from
an empty build folder. Its stages up to 5_4_eco were built at commit 7459399,
and the closing stage, 6_final and sign-off at commit e0f0fec, whose stage
keys up to 5_4_eco are the same. Sign-off passed on its final database
(SIGNOFF PASS, 29 checks, 6_final.odb with the MD5
34437c5569625c5288376aa558543dde), and so did every project check but one.
The divider-phase simulation at the fast corner passed all 26 of its cases
but failed on its clock probe, which measured the core tree's delay to
u_tracker/table_read_data[10] at 1.243 ns against the timer's 1.192 ns,
0.051 ns apart where the check allows 0.05 ns. The same simulation without
delays and at the slow corner passed. Every figure read from run J is marked
"run J". The outline, the pin positions, the supply straps and the feed
points come from the floorplan and are unchanged from run H2 of the run
record "Derivative first full pass, 2026-12-26".

What differs from release 1.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - 2.0 (run J)
   * - beam slots (BEAMS)
     - 96
     - 124
   * - beam words per image, of 64 clk_quarter cycles
     - 48
     - 62
   * - idle beam port cycles per image
     - 16
     - 2
   * - latency without backpressure, last sample to last word
     - 782 core cycles (run G)
     - 838 core cycles
   * - die
     - 2361.12 x 1591.38 um, 3.757 mm2
     - 2400.00 x 1617.84 um, 3.883 mm2
   * - core, at (25.44, 26.46) um
     - 2310.24 x 1538.46 um
     - 2349.12 x 1564.92 um
   * - cells, buffers and ties aside
     - 59,781 (run G)
     - 61,207
   * - flops
     - 6,432
     - 6,880
   * - scan chains
     - seven of 804 flops, one of 802
     - seven of 860 flops, one of 858
   * - clk_core sinks
     - 6,272
     - 6,720
   * - clk_core mean insertion, slow corner
     - 2.395 ns
     - 2.456 ns
   * - power, workload, typical corner, sign-off's figure
     - 66.33 mW (run G)
     - 67.62 mW
   * - power with each SRAM access counted once
     - 78.5 mW (run G)
     - 79.8 mW
   * - static drop, VDD / VSS
     - 0.11% / 0.10% (run G)
     - 0.19% / 0.15%
   * - feed points of the drop analysis, VDD / VSS
     - 264 / 224
     - 264 / 264
   * - pin positions
     - north edge at y = 1591.38 um, east edge at x = 2361.12 um
     - the same distances from each row's corner, with the north edge at
       y = 1617.84 um and the east edge at x = 2400.00 um
   * - views
     - built by ``make views`` from release 1.2's database, with no Liberty
       arcs for the ant_* and beam_* ports
     - built by ``make d124-views`` from the release database and
       self-tested by ``make d124-views-selftest``, with Liberty arcs for the
       ant_* and beam_* ports related to clk_core (section Views)

Clocks
------

The clock ports, their frequencies and the drivers and loads that the
constraints assume are those of releases 1.x. The tree stage builds the same
four trees on the larger core and sizes each clk_core leaf for its load, as
release 1.2's power ECO did (934 of 937 leaves are sg13g2_buf_2 in run J).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the arrival at the registers' and SRAMs' clock pins as in the
1.x notes (late rise with the 5% late derate, from the block's clock pin, and
clk_half and clk_quarter from clk_core), with the skew within each tree in
parentheses. The figures are from the project's check_clocks on run J's
final database. The targets are still 3.0 ns of insertion and 0.6 ns of skew.

.. list-table::
   :header-rows: 1

   * - clock and tree (run J)
     - sinks
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - clk_core
     - 6720
     - 2.279 to 2.802 (0.522)
     - 1.521 to 1.848 (0.327)
     - 1.085 to 1.341 (0.256)
   * - clk_half
     - 52
     - 2.504 to 2.588 (0.084)
     - 1.610 to 1.703 (0.094)
     - 1.122 to 1.218 (0.096)
   * - clk_quarter
     - 46
     - 2.726 to 2.787 (0.060)
     - 1.758 to 1.835 (0.077)
     - 1.223 to 1.313 (0.089)
   * - clk_reg
     - 84
     - 0.756 to 0.777 (0.021)
     - 0.484 to 0.502 (0.018)
     - 0.333 to 0.349 (0.016)
   * - test_clk, core tree (shift)
     - 6720
     - 2.170 to 2.692 (0.522)
     - 1.446 to 1.773 (0.327)
     - 1.034 to 1.290 (0.256)
   * - test_clk, clk_half tree (shift)
     - 52
     - 2.438 to 2.522 (0.084)
     - 1.531 to 1.625 (0.094)
     - 1.049 to 1.145 (0.096)
   * - test_clk, clk_quarter tree (shift)
     - 46
     - 2.521 to 2.581 (0.060)
     - 1.592 to 1.669 (0.077)
     - 1.091 to 1.181 (0.089)
   * - test_clk, clk_reg tree (shift)
     - 84
     - 2.615 to 2.637 (0.021)
     - 1.637 to 1.656 (0.018)
     - 1.120 to 1.137 (0.016)

At the registers on either side of a crossing between clk_core and a divided
clock the worst skew was 0.219 ns (clk_core to clk_quarter, slow corner). In
shift mode the four trees' means lie within 0.210, 0.037 and 0.032 ns of each
other at the slow, typical and fast corners. test_clk reaches the core tree's
latest register at 2.692 ns in shift mode at the slow corner, 0.308 ns inside
the insertion target.

Clock budget at the chip level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of each interface's clock at the
block's registers, as the 1.x notes describe. Sign-off's clocks check of run
J measured these means from the block's clock pins:

.. list-table::
   :header-rows: 1

   * - clock (run J)
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - port registers off the mean, slow (ns)
   * - clk_core
     - 2.456
     - 1.600
     - 1.119
     - 0.166
   * - clk_half
     - 2.469
     - 1.604
     - 1.128
     - 0.018
   * - clk_quarter
     - 2.638
     - 1.713
     - 1.204
     - 0.054
   * - clk_reg
     - 0.730
     - 0.466
     - 0.320
     - 0.011
   * - test_clk, shift, all trees
     - 2.356
     - 1.529
     - 1.070
     - 0.258

The chip's clk_core tree should therefore reach a 2.0 copy's clk_core pin
2.456 ns at the slow corner ahead of the channelizer's and the detection
block's register clock pins, 0.061 ns more than for release 1.2, and scale
down to 1.119 ns at the fast corner. clk_half and clk_quarter reach their
registers within 0.19 ns of clk_core's mean, so one balance point still
serves all three clocks of a copy, and both copies and both neighbors must
be balanced to it.

Beam rate
---------

The beam port carries one word of two beams per clk_quarter cycle. At 124
beams an image has 62 words, which the block offers in consecutive cycles,
and the port is idle in the other 2 of the image's 64 cycles. The detection
block must take words in 62 of every 64 clk_quarter cycles on average, which
is 34.875 million words a second at 36 MHz, against 48 of 64 for releases
1.x. It can hold beam_ready low for 2 cycles per image on average without
falling behind. Any lapse beyond that leaves a lag, which the idle cycles
make up at 2 cycles per image.

Without backpressure an image's last word leaves 838 core cycles after its
last sample, the figure measured by the workload run of run J's sign-off.
When the last sample falls on a clk_quarter edge (the other phase in the
specification) the figure is 840. Each cycle of lag adds 4 core cycles. With
the antenna port at full rate the lag L, in clk_quarter cycles of 27.8 ns,
has these effects:

.. list-table::
   :header-rows: 1

   * - lag L
     - effect
   * - 1 to 15
     - Every image stays within the specification's 900 core cycles
       (838 + 4 L, and 840 + 60 = 900 in the other phase).
   * - 16 to 44
     - The images are late by 4 L core cycles and exceed 900 until the lag
       is back to 15. ant_ready stays high, and once the lag is made up the
       latency is back to 838.
   * - 45
     - In the workload's phase ant_ready stays high, but every later image
       takes 842 core cycles until the antenna input pauses or the datapath
       is reset, and a later lag keeps the images within 900 only up to 14.
       In the other phase ant_ready falls at an image boundary.
   * - 46 and more
     - ant_ready falls at an image boundary, and the channelizer must keep
       the samples it could not send.

A lag of 44 cycles is about 1.22 us of beam_ready low while words wait. The
1.x notes, section Beam rate, work through a detection block that pauses for
8 cycles after every image, which 2.0 does not sustain. The interface
specification (section Beam port) gives the port's rule, and the
specification (section Backpressure at 124 beams) the derivation of the
limits and the bench runs that check them in both phases.

Scan chains
-----------

Full scan covers 6,878 of the 6,880 flops, all but the two divider flops. The
ports, lockup latches, shift timing and capture are those of the 1.x notes,
section Test mode, and only the chain lengths differ. The table is from the
scan shift simulation of run J, which shifted a pattern through every chain
of the final netlist and saw each come out after exactly its chain's length.

.. list-table::
   :header-rows: 1

   * - chain (run J)
     - flops
     - trees, in shift order
     - lockup latches
   * - 0 to 6
     - 860 each
     - clk_core
     - none
   * - 7
     - 858
     - clk_reg 83, clk_half 51, clk_quarter 45, clk_core 679
     - 3, sg13g2_dllrq_1

A full load therefore takes 860 test_clk cycles, 34.4 us at 25 MHz. In run
J shift mode met setup at every corner (worst +16.01 ns, slow) and hold at
every corner (worst +0.010 ns, fast), and the port skew of 0.258 ns was within
sign-off's 1.2 ns bar.

Pin order
---------

2.0's pin order, flow/baghlan_bf124/pin_order.txt, has the same rows, pins,
corners, offsets and pitches as release 1.x's. Every pin therefore lies at the
same distance from the corner its row is counted from, on the same layer and
at the same size (0.20 um along the edge, 0.72 um deep). The die is 38.88 um
wider and 26.46 um taller, so the north pins now lie at y = 1617.12 to
1617.84 um and the east pins at x = 2399.28 to 2400.00 um. The south and west
pins keep release 1.2's coordinates. The positions below were read from run
J's final database, where they are unchanged from run H2, and the project's
floorplan check held them to the file.

.. list-table::
   :header-rows: 1

   * - row
     - neighbor
     - edge
     - counted from
     - layer
     - pitch (um)
     - pins
   * - antenna
     - channelizer
     - north
     - northwest corner
     - Metal2
     - 17.76
     - 19
   * - beam
     - detection block
     - east
     - southeast corner
     - Metal3
     - 11.34
     - 36
   * - scan
     - chip scan access
     - south
     - southwest corner
     - Metal2
     - 8.16
     - 16
   * - register
     - register host
     - south
     - southwest corner
     - Metal2
     - 8.16
     - 81
   * - corner
     - clock, reset and test
     - west
     - southwest corner
     - Metal3
     - 10.08
     - 6

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - from the row's corner (um, run J)
   * - north
     - ant_valid, ant_first
     - 491.04, 508.80
   * - north
     - ant_data[0] to ant_data[15]
     - 526.56 to 792.96
   * - north
     - ant_ready
     - 810.72
   * - east
     - beam_ready, beam_valid, beam_first, beam_sample_start
     - 209.16, 220.50, 231.84, 243.18
   * - east
     - beam_data[0] to beam_data[31]
     - 254.52 to 606.06
   * - south
     - scan_in[0] to scan_in[7]
     - 29.76 to 86.88
   * - south
     - scan_out[0] to scan_out[7]
     - 95.04 to 152.16
   * - south
     - reg_rst_n, clk_reg, reg_req, reg_we
     - 160.32, 168.48, 176.64, 184.80
   * - south
     - reg_addr[0] to reg_addr[11]
     - 192.96 to 282.72
   * - south
     - reg_wdata[0] to reg_wdata[31]
     - 290.88 to 543.84
   * - south
     - reg_ack
     - 552.00
   * - south
     - reg_rdata[0] to reg_rdata[31]
     - 560.16 to 813.12
   * - west
     - clk_core, test_clk, test_mode, scan_en, rst_n, div_sync
     - 31.50 to 81.90

The rows sit a little differently against the macros. The antenna row still
begins 48.96 um east of u_cal_table, clear of its halo. The west column is
wider, so its east edge is at 858.90 um, and the antenna and register rows
now end 48.18 and 45.78 um short of it instead of within 10 um. The beam row
lies 45.73 um above the south macro row and 65.89 um below the middle one, so
it still keeps more than a halo from both.

The recommendation of the 1.x notes, section The second copy, stands. A copy
mirrored about the vertical axis takes every x to 2400.00 um minus x, so its
ant_valid would lie 1908.96 um from that copy's west edge.

Power
-----

The block has one supply, VDD at 1.2 V, and its ground VSS. Its supply pins
are the TopMetal1 straps of its grid, which run north to south, and the
TopMetal1 sides of its ring. The straps are 2.2 um wide, and each rail repeats
every 75.6 um. The wider core takes one VSS strap more than release 1.2. Run
J's straps and ring sides are unchanged from run H2.

.. list-table::
   :header-rows: 1

   * - net (run J)
     - shapes on TopMetal1
     - x of the centre lines (um)
     - width (um)
   * - VDD
     - 31 straps
     - 49.21 to 2317.21, every 75.6
     - 2.2
   * - VDD
     - outer ring, west and east sides
     - 11.44 and 2388.56
     - 5.0
   * - VSS
     - 31 straps
     - 87.01 to 2355.01, every 75.6
     - 2.2
   * - VSS
     - inner ring, west and east sides
     - 18.44 and 2381.56
     - 5.0

The layout has no TopMetal2, and run J's check_tm2 found no TopMetal2 shape
in its GDS. The chip's TopMetal2 straps are expected as for releases 1.x, east
to west across the block with each rail every 200 um, dropping to every
TopMetal1 pin of their rail that they cross. The feed points of the static
drop analysis are in signoff/baghlan_bf124.sources.toml, which
scripts/power_sources.py writes from the derivative's floorplan database:

.. list-table::
   :header-rows: 1

   * - rail
     - y of the TopMetal2 straps (um)
     - straps
     - feed points
   * - VDD
     - 76.46 to 1476.46, every 200
     - 8
     - 264 (8 straps by 33 TopMetal1 pins)
   * - VSS
     - 176.46 to 1576.46, every 200
     - 8
     - 264 (8 straps by 33 TopMetal1 pins)

The first VDD strap again lies 50 um above the core's south edge. The taller
core takes an eighth VSS strap at 1576.46 um. Everything else that the 1.x
notes say about the straps holds: the analysis takes each crossing as an ideal
source, the drop in TopMetal2 belongs to the chip, straps at other heights
were not analysed, and TopMetal2 wider than 5 um must meet the kit's TM2.bR.

Static drop
~~~~~~~~~~~

The limit is 3% of 1.2 V (36 mV) on each rail, from the chip's supply to any
cell, and the levels' drops add. The block's share is from run J's static
analysis at the workload's average power of 67.62 mW (typical corner):

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - block (run J)
     - left for the chip (run J)
     - worst point (um, run J)
   * - VDD
     - 36 mV (3%)
     - 2.23 mV (0.19%)
     - 33.77 mV (2.81%)
     - (1309.2, 989.9)
   * - VSS
     - 36 mV (3%)
     - 1.78 mV (0.15%)
     - 34.22 mV (2.85%)
     - (1770.4, 624.0)

The VSS worst point lies in the east half of band B, where beam_output's added
entries sit, next to a clk_core tree buffer. The VDD worst point lies in band A
just above u_transpose0's halo, at delaybuf_39_clk_core, one of the
sg13g2_buf_16 delay buffers on clk_core. The analysis read all 264 feed points
of each rail. It was not repeated at the estimate below, and dynamic drop was
not analysed.

Power per copy
~~~~~~~~~~~~~~

Sign-off's power tool counts each SRAM access at a fraction of its energy,
as the 1.x notes explain in section Power with each SRAM access counted once.
On run J it counts 3.41 mW of SRAM access power where counting each access
once gives 15.58 mW, both as in run H2, with scripts/sram_access_power.py as
the run record "SRAM access power, 2026-12-26" describes. For the chip's
supply budget we recommend the estimate:

.. list-table::
   :header-rows: 1

   * - figure, typical corner, workload at 144 MHz
     - one copy
     - two copies
     - current per copy at 1.2 V
   * - sign-off (run J)
     - 67.62 mW
     - 135.2 mW
     - 56.4 mA
   * - estimate, each SRAM access counted once (run J)
     - 79.8 mW
     - 159.6 mW
     - 66.5 mA

The workload includes the table loads at its start, so its images come 561
core cycles apart on average rather than 256, and a steady stream at the full
input rate would draw more. The sign-off goal of 71.5 mW stays in the tool's
terms.

Keep-outs and halos
-------------------

The die is 2400.00 by 1617.84 um (3.883 mm2) with its origin at the southwest
corner, and the core is 2349.12 by 1564.92 um at (25.44, 26.46) um, as the
floorplan stage built it and run J's final database holds it. The outline is
derived in the specification, section Outline and floorplan, from the trial
placement of the run record "Derivative first synthesis and trial placement,
2026-12-26". It is locked, since the derivative's sign-off goals hold its die
area at the specification's limit of 3,883,000 um2.

The block routes signals on Metal2 to Metal5 (run J has no signal wire on
Metal1, TopMetal1 or TopMetal2) and uses Metal1, Metal5 and TopMetal1 for its
grid. The chip may therefore route over the block on TopMetal2 only, its
supply straps included, and TopMetal2 signals must leave room for the straps
that the drop figure assumes. As for releases 1.x, run J's LEF abstract
obstructs Metal1 to Metal5 and TopMetal1 over the whole outline.

The margins between the core and the die edge are those of releases 1.x,
25.44 um on the east and west and 26.46 um on the north and south. The west
and east sides of the ring cover 8.94 to 20.94 um from the west and east
edges, and they and the TopMetal1 straps run from 9.96 um above the south
edge to 9.96 um below the north edge. Run J's final database holds no ring
shape along the north and south edges. The signal pins lie at the die edge,
and the chip reaches them from outside the outline. As for releases 1.x the
floorplan defines no halo outside the outline and the block needs none. The
GDS of run J has no metal fill, and sign-off's DRC did not check density, so
the chip's fill and density check must cover the block.

Every macro keeps its 40 um halo free of rows and cells, and the two macros of
each row are 70 um apart. The macros sit in the same order and orientations as
in releases 1.x, moved with the wider west column and the taller bands. Run
J places them exactly where run H2 did, and so does release 2.1. Release 2.2
moves u_image_bank0 and u_image_bank1 0.68 um south, to y = 671.27 to
808.24 um:

.. list-table::
   :header-rows: 1

   * - instance (run J)
     - orientation
     - x (um)
     - y (um)
   * - u_grid_buffer0/u_macro
     - R0
     - 898.90 to 1601.73
     - 1454.41 to 1591.38
   * - u_grid_buffer1/u_macro
     - R0
     - 1671.73 to 2374.56
     - 1454.41 to 1591.38
   * - u_transpose0/u_macro
     - MX
     - 898.90 to 1601.73
     - 808.92 to 945.89
   * - u_transpose1/u_macro
     - MX
     - 1671.73 to 2374.56
     - 808.92 to 945.89
   * - u_image_bank0/u_macro
     - R0
     - 898.90 to 1601.73
     - 671.95 to 808.92
   * - u_image_bank1/u_macro
     - R0
     - 1671.73 to 2374.56
     - 671.95 to 808.92
   * - u_image_bank2/u_macro
     - MX
     - 898.90 to 1601.73
     - 26.46 to 163.43
   * - u_image_bank3/u_macro
     - MX
     - 1671.73 to 2374.56
     - 26.46 to 163.43
   * - u_cal_table/u_macro
     - R0
     - 25.44 to 442.08
     - 1472.60 to 1591.38
   * - u_beam_table/u_macro
     - R90
     - 25.44 to 144.22
     - 608.12 to 1392.60

Views
-----

The hand-off views of 2.0 were built by ``make d124-views`` from the release
database and GDS, in the same set as release 1.2's, and each is read back.
That target now builds release 2.2's views into
build/baghlan_bf124_sram/views/. ``make d124-views-selftest`` then damages a copy
of each view and expects every read-back to fail on it. The Baghlan-BF
integration notes, section Views, describe what the views hold, how they are
read back and what they leave out, and all of it applies to 2.0.

Unlike release 1.2's, the Liberty models of 2.0 carry setup and hold arcs for
the ant_* and beam_* inputs and clock-to-output arcs for ant_ready and the beam
outputs, all related to clk_core. Each arc counts from the rising clk_core edge
on which the divided clock rises, so the chip's constraints must give the
antenna and beam ports their divided period, as those notes show in their
section Liberty models.

In run J the nine views were built from the final database by ``make
d124-views-selftest``, and every read-back passed on them and failed on its
damaged copy. The LEF read-back found all 160 pins where the final
database has them, so the LEF agrees with the positions in section Pin order.
The arc read-back compared each of the 110 antenna and beam arcs with flat
timing at every corner. The table gives the worst port of each interface and
kind as model / flat, with the functional constraints in full:

.. list-table::
   :header-rows: 1

   * - arc (run J)
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - antenna setup
     - 0.360 / 0.587 (ant_first)
     - 0.150 / 0.292 (ant_valid)
     - 0.037 / 0.137 (ant_valid)
   * - antenna hold
     - 1.353 / 1.542 (ant_data[2])
     - 0.927 / 1.049 (ant_data[5])
     - 0.698 / 0.782 (ant_first)
   * - ant_ready clock-to-output, latest
     - 3.355 / 3.487
     - 2.180 / 2.264
     - 1.524 / 1.583
   * - ant_ready clock-to-output, earliest
     - 3.355 / 3.099
     - 2.180 / 2.008
     - 1.524 / 1.409
   * - beam_ready setup
     - 0.932 / 1.193
     - 0.481 / 0.649
     - 0.208 / 0.325
   * - beam_ready hold
     - 1.687 / 1.881
     - 1.133 / 1.259
     - 0.834 / 0.921
   * - beam output clock-to-output, latest
     - 3.679 / 3.822 (beam_data[2])
     - 2.386 / 2.477 (beam_data[2])
     - 1.660 / 1.723 (beam_data[2])
   * - beam output clock-to-output, earliest
     - 3.286 / 3.061 (beam_data[16])
     - 2.147 / 1.998 (beam_data[16])
     - 1.512 / 1.410 (beam_data[8])

The comparison passed at every corner. Under the writer's own conditions (no
driving cells, no derates) the setup and hold arcs of the 19 inputs agreed
with flat timing within 0.001 ns, and the clock-to-output arcs of the 36
outputs came out at most 0.089, 0.057 and 0.037 ns later than flat timing at
the slow, typical and fast corners. With the constraints' derates and drivers,
flat timing needs up to 0.261 ns more setup or hold than the model (beam_ready
setup at the slow corner), and the outputs arrive up to 0.143 ns later. Each
output has one clock-to-output value in the models, the latest, so a hold
check at the chip on ant_ready or a beam output takes an arrival up to 0.303 ns
later than the block's earliest flat one (slow corner, 0.206 typical, 0.133
fast). These hold checks must be timed flat or be given that much margin.
