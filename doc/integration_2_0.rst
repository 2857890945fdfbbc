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

The figures of 2.0 below come from run H2 of the run record "Derivative
first full pass, 2026-12-26" (commit 3ce8752), the derivative's first build to
pass sign-off (SIGNOFF PASS, 29 checks) with every project check passing on
its database. 2.0 is not released yet. Its release run will be built with a
later flow whose tree and closing stages have changed since run H2, so every
figure marked "run H2" will be replaced by that run's. The outline, the pin
positions and the supply straps come from the floorplan, which that change
does not touch, but they are marked as well.

What differs from release 1.2
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - 2.0 (run H2)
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
     - 2.471 ns
   * - power, workload, typical corner, sign-off's figure
     - 66.33 mW (run G)
     - 67.60 mW
   * - power with each SRAM access counted once
     - 78.5 mW (run G)
     - 79.8 mW
   * - static drop, VDD / VSS
     - 0.11% / 0.10% (run G)
     - 0.17% / 0.15%
   * - feed points of the drop analysis, VDD / VSS
     - 264 / 224
     - 264 / 264
   * - pin positions
     - north edge at y = 1591.38 um, east edge at x = 2361.12 um
     - the same distances from each row's corner, with the north edge at
       y = 1617.84 um and the east edge at x = 2400.00 um
   * - views
     - built by ``make views`` from release 1.2's database
     - not built yet, to be built from the release database (section
       Views)

Clocks
------

The clock ports, their frequencies and the drivers and loads that the
constraints assume are those of releases 1.x. The tree stage builds the same
four trees on the larger core and sizes each clk_core leaf for its load, as
release 1.2's power ECO did (934 of 937 leaves are sg13g2_buf_2 in run H).

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the arrival at the registers' and SRAMs' clock pins as in the
1.x notes (late rise with the 5% late derate, from the block's clock pin, and
clk_half and clk_quarter from clk_core), with the skew within each tree in
parentheses. The figures are from the project's check_clocks on run H2's
final database. The targets are still 3.0 ns of insertion and 0.6 ns of skew.

.. list-table::
   :header-rows: 1

   * - clock and tree (run H2)
     - sinks
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - clk_core
     - 6720
     - 2.322 to 2.813 (0.491)
     - 1.550 to 1.856 (0.306)
     - 1.099 to 1.331 (0.231)
   * - clk_half
     - 52
     - 2.505 to 2.592 (0.087)
     - 1.610 to 1.706 (0.096)
     - 1.121 to 1.219 (0.098)
   * - clk_quarter
     - 46
     - 2.712 to 2.797 (0.085)
     - 1.741 to 1.845 (0.104)
     - 1.208 to 1.322 (0.114)
   * - clk_reg
     - 84
     - 0.753 to 0.771 (0.018)
     - 0.482 to 0.498 (0.016)
     - 0.331 to 0.346 (0.015)
   * - test_clk, core tree (shift)
     - 6720
     - 2.435 to 2.926 (0.491)
     - 1.616 to 1.922 (0.306)
     - 1.137 to 1.368 (0.231)
   * - test_clk, clk_half tree (shift)
     - 52
     - 2.681 to 2.768 (0.087)
     - 1.689 to 1.785 (0.096)
     - 1.147 to 1.245 (0.098)
   * - test_clk, clk_quarter tree (shift)
     - 46
     - 2.748 to 2.833 (0.085)
     - 1.732 to 1.836 (0.104)
     - 1.174 to 1.289 (0.114)
   * - test_clk, clk_reg tree (shift)
     - 84
     - 2.835 to 2.853 (0.018)
     - 1.779 to 1.795 (0.016)
     - 1.208 to 1.223 (0.015)

At the registers on either side of a crossing between clk_core and a divided
clock the worst skew was 0.228 ns (clk_quarter to clk_core, slow corner). In
shift mode the four trees' means lie within 0.194, 0.028 and 0.038 ns of each
other at the slow, typical and fast corners. Note that test_clk reaches the
core tree's latest register at 2.926 ns in shift mode at the slow corner,
only 0.074 ns inside the insertion target.

Clock budget at the chip level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival of each interface's clock at the
block's registers, as the 1.x notes describe. Sign-off's clocks check of run
H2 measured these means from the block's clock pins:

.. list-table::
   :header-rows: 1

   * - clock (run H2)
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - port registers off the mean, slow (ns)
   * - clk_core
     - 2.471
     - 1.609
     - 1.124
     - 0.124
   * - clk_half
     - 2.473
     - 1.606
     - 1.128
     - 0.019
   * - clk_quarter
     - 2.627
     - 1.703
     - 1.195
     - 0.077
   * - clk_reg
     - 0.727
     - 0.464
     - 0.318
     - 0.008
   * - test_clk, shift, all trees
     - 2.598
     - 1.673
     - 1.153
     - 0.257

The chip's clk_core tree should therefore reach a 2.0 copy's clk_core pin
2.471 ns at the slow corner ahead of the channelizer's and the detection
block's register clock pins, 0.076 ns more than for release 1.2, and scale
down to 1.124 ns at the fast corner. clk_half and clk_quarter reach their
registers within 0.16 ns of clk_core's mean, so one balance point still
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
last sample, the figure measured by the workload run of run H2's sign-off.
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
scan shift simulation of run H2, which shifted a pattern through every chain
of the final netlist and saw each come out after exactly its chain's length.

.. list-table::
   :header-rows: 1

   * - chain (run H2)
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
H2 shift mode met setup at every corner (worst +16.04 ns, slow) and hold at
every corner (worst +0.011 ns, fast), and the port skew of 0.257 ns was within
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
H2's final database, and the project's floorplan check held them to the file.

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
     - from the row's corner (um, run H2)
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
every 75.6 um. The wider core takes one VSS strap more than release 1.2.

.. list-table::
   :header-rows: 1

   * - net (run H2)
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

The layout has no TopMetal2, and run H2's check_tm2 found no TopMetal2 shape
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
cell, and the levels' drops add. The block's share is from run H2's static
analysis at the workload's average power of 67.60 mW (typical corner):

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - block (run H2)
     - left for the chip (run H2)
     - worst point (um, run H2)
   * - VDD
     - 36 mV (3%)
     - 2.03 mV (0.17%)
     - 33.97 mV (2.83%)
     - (1920.7, 627.0)
   * - VSS
     - 36 mV (3%)
     - 1.79 mV (0.15%)
     - 34.21 mV (2.85%)
     - (1770.4, 624.0)

Both worst points lie in the east half of band B, where beam_output's added
entries sit, next to clk_core tree buffers. The analysis was not repeated at
the estimate below, and dynamic drop was not analysed.

Power per copy
~~~~~~~~~~~~~~

Sign-off's power tool counts each SRAM access at a fraction of its energy,
as the 1.x notes explain in section Power with each SRAM access counted once.
On run H2 it counts 3.41 mW of SRAM access power where counting each access
once gives 15.58 mW (run record "SRAM access power, 2026-12-26"). For the
chip's supply budget we recommend the estimate:

.. list-table::
   :header-rows: 1

   * - figure, typical corner, workload at 144 MHz
     - one copy
     - two copies
     - current per copy at 1.2 V
   * - sign-off (run H2)
     - 67.60 mW
     - 135.2 mW
     - 56.3 mA
   * - estimate, each SRAM access counted once (run H2)
     - 79.8 mW
     - 159.5 mW
     - 66.5 mA

The workload includes the table loads at its start, so its images come 561
core cycles apart on average rather than 256, and a steady stream at the full
input rate would draw more. The sign-off goal of 71.5 mW stays in the tool's
terms.

Keep-outs and halos
-------------------

The die is 2400.00 by 1617.84 um (3.883 mm2) with its origin at the southwest
corner, and the core is 2349.12 by 1564.92 um at (25.44, 26.46) um, as the
floorplan stage built it and run H2's final database holds it. The outline is
derived in the specification, section Outline and floorplan, from the trial
placement of the run record "Derivative first synthesis and trial placement,
2026-12-26". It is locked, since the derivative's sign-off goals hold its die
area at the specification's limit of 3,883,000 um2.

The block routes signals on Metal2 to Metal5 (run H2 has no signal wire on
Metal1, TopMetal1 or TopMetal2) and uses Metal1, Metal5 and TopMetal1 for its
grid. The chip may therefore route over the block on TopMetal2 only, its
supply straps included, and TopMetal2 signals must leave room for the straps
that the drop figure assumes. The LEF abstract is written as for releases 1.x
and will obstruct Metal1 to Metal5 and TopMetal1 over the whole outline, but
it has not been built for 2.0 yet.

The margins between the core and the die edge are those of releases 1.x,
25.44 um on the east and west and 26.46 um on the north and south. The west
and east sides of the ring cover 8.94 to 20.94 um from the west and east
edges, and they and the TopMetal1 straps run from 9.96 um above the south
edge to 9.96 um below the north edge. Run H2's final database holds no ring
shape along the north and south edges. The signal pins lie at the die edge,
and the chip reaches them from outside the outline. As for releases 1.x the
floorplan defines no halo outside the outline and the block needs none. The
GDS of run H2 has no metal fill, and sign-off's DRC did not check density, so
the chip's fill and density check must cover the block.

Every macro keeps its 40 um halo free of rows and cells, and the two macros of
each row are 70 um apart. The macros sit in the same order and orientations as
in releases 1.x, moved with the wider west column and the taller bands:

.. list-table::
   :header-rows: 1

   * - instance (run H2)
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

The hand-off views of 2.0 are built by make from the release database and
GDS, in the same set as release 1.2's, and each is read back. The derivative's
views have not been built yet, so none of them was checked against these
notes. What the 1.x notes, section Views, say about the views' limits applies
to them. In particular the Liberty models carry no arcs for the ant_* and
beam_* ports, because the divided clocks start inside the block, so the
antenna and beam interfaces must be timed flat from the netlist, the SPEF and
the SDC.
