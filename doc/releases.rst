Release notes
=============

Baghlan-BF is handed to chip integration as numbered releases. Release 1.0 was
built from the frozen RTL, and releases 1.1 to 1.4 are ECOs on the last
one's final database, so rtl/, tb/ and the flow up to 6_final stay release
1.0's and ``make final`` keeps rebuilding it. Each ECO has its own make
fragment, its own sign-off configuration with the same locked limits and a
frozen table, and its own targets. Releases 2.0 and 2.1, the derivative at
124 beam slots, are laid out afresh from patched copies of the sources, with
limits of their own, and release 2.2 is an ECO on release 2.1's final
database in the same way. A release is named by its commit.

Release 2.2, SRAM seam and antenna ECO of the derivative
---------------------------------------------------------

Release 2.1 has the seam and antenna faults that release 1.4 mends in the
1.x line (design review, SA-1 and SA-2). On its GDS check_macro_edges gives
2,076 markers at y = 808.92 um and check_antenna_strict 28 markers over 220
on three nets into SRAMs (240.2 to 270.7). Release 2.2 is the ECO
flow/baghlan_bf124/eco_sram.tcl on release 2.1's final database
(flow/baghlan_bf124/sram.mk, ``make d124-sram-final``) with its own sign-off
configuration, signoff/baghlan_bf124_sram.toml, which has the derivative's
limits, a frozen table against release 2.1 and goals set before its first
run. Its logic is release 2.1's.

The change:

* The image banks of row 3 move 0.68 um south with the Metal5 straps and
  vias of their macro grid, the most that keeps their halo free of rows, and
  their 739 pin nets are routed again. No other start cell moves.
* Each net that logic drives into an SRAM gets an sg13g2_antennanp for each
  SRAM that it enters, 511 in all. The 2,282 tied pins, the 18 clock pins and
  the 5 nets that already have 8 loads take none.
* A stage on sign-off's slow-corner extraction buffers the 11 SRAM input
  pins whose slew the diodes' wires pushed over the margined limit, and the
  one driver on a setup miss whose slew passes 1.0 ns (u_gridder/_14810_, an
  a21oi_1 on 375 um of wire). Two hold rounds follow, as in release 2.1's
  closing stage, and add two delay cells.

``make signoff-124`` now builds release 2.1, then release 2.2, and signs off
release 2.2 beside the project's checks on its database, and ``make
d124-views`` writes release 2.2's views. ``make signoff-release-2.1`` signs
off release 2.1 with its own configuration. Release 2.2's flow and
sign-off configuration are those of commit 87de4b0. Run O built it with
``make d124-sram-final THREADS=8`` on release 2.1's database in run N's build
folder (run M's MD5) and signed it off with ``make signoff-124 THREADS=4
SIGNOFF_FLAGS=--record`` (final database MD5
e1afe574a912ca527cbe24f755a3d433). 29 checks passed, equivalence with
release 2.1's RTL, the frozen table (14 cells added besides the 515 diodes,
none removed or resized, the two image banks moved, 1,167 nets routed again),
routing, LVS and antennas among them, and every goal was met, power 69.88 mW
against 71.5 mW. drc failed with 264 NW.b1 markers at y = 808.58 um, where
signoff's stand-in for the kit's SRAMs has NWell but no diffusion or
contacts, as in release 1.4. The item stands in signoff/pending as a fault
of the tool, which ``signoff run signoff/baghlan_bf124_sram.toml --only
drc`` reads as OPEN, so release 2.2 is not signed off. Setup is +0.062 ns
and hold +0.014 ns at worst.

check_macro_edges finds no marker at either seam in the main or the maximal
deck, and check_antenna_strict no marker at all, none standing between 200
and 220 either. Every other project check passed on the database, the
clk_core skew at the slow corner at 0.597 ns against 0.6 ns, and ``make
d124-views-selftest`` built, read back and self-tested its nine views (run
record "Release 2.2 SRAM seam and antenna ECO of the derivative,
2026-12-28").

Known weaknesses of release 2.2:

* signoff's drc NW.b1 markers at the 0.68 um seams stand in signoff/pending
  as a fault of the tool, as for release 1.4, so the configuration does not
  give SIGNOFF PASS. A seam of 1.8 um would put a row of cells inside the
  40 um halo of the image banks or the transposes.
* The router moved neighbors of the rerouted nets, and one gridder path lost
  0.133 ns, which the setup buffer gave back. Only sign-off's extraction of
  the final database shows the rest of such moves; the worst setup path is
  +0.062 ns at the slow corner, from u_image_store/bank_data2[19] to
  u_interpolator/sum_row[53] (+0.064 ns in release 2.1).
* Diodes stand up to 260 um from their pins where the first row outside the
  halo is full.
* The ECO's two hold delay cells, at u_grid_buffer0 B_ADDR[2] and
  u_transpose1 A_DIN[17], drive those pins on nets of their own, without a
  diode. check_antenna_strict reads no marker on them.
* ``make signoff-124`` has not run from an empty build folder at commit
  87de4b0. ``make d124-sram-final THREADS=8`` in a clean clone of that
  commit rebuilt release 2.1 to run M's MD5 and release 2.2 to run O's
  database MD5, with a GDS that differs from run O's only in the date fields
  of its library and structure headers. Sign-off ran on run O's database.
* The weaknesses of release 2.1 below hold, except its seam and antenna
  faults.

Release 1.4, SRAM seam and antenna ECO
---------------------------------------

Releases 1.0 to 1.3 break two of the kit's rules where sign-off does not
look (design review, SA-1 and SA-2). Rows 2 and 3 meet with no gap, and at
both seams the SRAMs' own NWell and Metal2 shapes break NW.b and M2.b. Four
nets that logic drives into SRAMs reach antenna ratios of 204 to 225 from
Metal3 up, counted with the SRAMs' own wire and gates, against 200. Release
1.4 is the ECO flow/baghlan_bf/eco_sram.tcl on release 1.3's final database
(flow/baghlan_bf/sram.mk, ``make sram-final``) with its own sign-off
configuration, signoff/baghlan_bf_sram.toml, a frozen table against release
1.3 and goals set before its first run. Its logic is release 1.3's.

The change:

* The image banks of row 3 move 0.68 um south with the Metal5 straps and
  vias of their macro grid, and their 738 pin nets are routed again. No
  other start cell moves.
* Each net that logic drives into an SRAM gets an sg13g2_antennanp for each
  SRAM that it enters, 524 in all, in the first row outside the halo across
  from its pins. The 2,282 tied pins, the 18 clock pins and the 5 nets that
  already have 8 loads take none.
* A first timing round buffers the 14 SRAM input pins whose slew the diodes'
  wires pushed over the margined limit, and a second one mends hold.

Release 1.4's flow and sign-off configuration are those of commit 7443ef2,
and the project's checks those of commit 40fb1a2. Run N rebuilt releases 1.0
to 1.3 from an empty build folder with ``make final eco-final power-final
handshake-final THREADS=8`` to the database MD5s of runs G and L, then built
release 1.4 with ``make sram-final THREADS=8`` and signed it off with ``make
sram-signoff SIGNOFF_FLAGS=--record`` (final database MD5
f66356a833ba2ebc0dd17424fd1209c7). 28 checks passed, equivalence with
release 1.3's RTL, the frozen table (logic, clock tree, pins, pin order,
outline and placement, with the two image banks excepted), routing, LVS and
antennas among them. Two failed. signoff's drc found 264 NW.b1 markers at the
seams. It stands each kit SRAM in by its NWell and metal without diffusion
or contacts, so the two SRAMs' NWells, both VDD, read as two nets, which NW.b1
holds 1.8 um apart. The power goal read 68.16 mW against 67.0 mW (release
1.3: 68.05 mW). Both stand in signoff/pending, the drc item as a fault of the
tool, so the configuration gives SIGNOFF OPEN and release 1.4 is not signed
off. Setup is +0.329 ns and hold +0.020 ns at worst.

check_macro_edges, the kit's main and maximal decks on the seams with both
SRAMs' own shapes, finds no marker at either seam, and check_antenna_strict
no ratio over 220. That check first failed on the three nets from 201.0 to
209.3 below, with its bar at 200, and was run again with the 220 that
``signoff help closing`` allows for that copy of the deck. Every other
project check passed on the database (``make sram-checks``), and ``make
views-selftest`` built the nine hand-off views from it, read each back, and
saw the read-back fail on each of its eight damaged copies.

Known weaknesses of release 1.4:

* Three nets into SRAMs read antenna ratios of 201.0 to 209.3 in the strict
  copy of the deck, which stand under its 220 but not under the rule's 200:
  the clock net of u_grid_buffer1's A_CLK and B_CLK pins (203.7 and 209.3),
  whose leaf buffer joins it only above Metal3, and one net into u_cal_table
  (201.0). The ECO gives clock pins no diode, so that no clock net gains a
  load.
* The seam is 0.68 um, enough for NW.b between NWells of one net but not for
  NW.b1 between NWells of two. Both SRAMs tie their NWell to VDD, which
  signoff's stand-in does not show. Moving the rows further apart would put a
  row of cells inside the image banks' or the transposes' 40 um halo.
* The diodes of the SRAM input nets stand in the first row outside the 40 um
  halo, and where that row is full the legalizer moved them further: up to
  255 um, beside u_cal_table's pins that face u_beam_table.
* The second timing round reads the first round's extraction, so its hold
  delay cells on u_transpose1 A_DIN[26] and A_DIN[29] have no parasitics of
  their own when the shift-mode session reads them, and each pin got two
  delay cells, one from each mode.
* The derivative, release 2.1, has the same seam of rows 2 and 3. It is not
  mended, and its figures stand in signoff/pending (see release 2.1 below).
* The weaknesses of release 1.3 below hold.

Release 1.3, register handshake ECO, and release 2.1
----------------------------------------------------

Releases 1.0 to 1.2 and 2.0 break the register handshake when one side is
reset alone (design review, RH-1 to RH-3). After reg_rst_n cuts a table
access that is waiting for its table cycle, the next access is answered
with the cut access's data and is never performed. reg_rst_n also clears the
held address, write flag and data under a start edge of the core, and after
rst_n alone the port can take read data that the core is rewriting. Release
1.3 mends this on release 1.2's database and release 2.1 on the derivative,
with one change to both, eco/handshake_rtl.patch (the specification, Register
port and control registers and Resets). The specification now states what
the host sees. A register write in flight when rst_n falls may or may not be
in effect after the reset, so the host writes its registers again after a
core reset. An access cut by reg_rst_n is performed once, as the host gave
it, or not at all.

The change, in both releases:

* The held address, write flag and write data have no reset and change only
  where the port raises a new request level.
* A table access whose request level the core sees fall while it waits is
  performed without a done level, so it never answers a later request.
* The port returns its synchronized done level to the core as the done
  echo, through a third synchronizer, and the core counts the request as
  absent while it sees the echo high or saw it high a cycle before. The echo
  rises a clk_reg cycle before the port takes the read data, so the core
  writes the read data only while the port cannot take it.

Two earlier versions of the echo were turned down by the bench before any
layout (design review, RH-4 and RH-5). The bench patch
eco/handshake_bench.patch adds test=handshake_reset, and ``make
handshake-probes`` and ``make d124-handshake-probes`` run it with the
assertions that need the RTL probes, in CI too. Each of its parts failed on
the unmended sources and passes on the mended ones (run record "Register
handshake across a reset, 2026-12-27").

Release 1.3 is the ECO flow/baghlan_bf/eco_handshake.tcl on release 1.2's
final database (flow/baghlan_bf/handshake.mk, ``make handshake-final``) with
its own sign-off configuration, signoff/baghlan_bf_handshake.toml, a frozen
table against release 1.2 and goals set before the first run. It adds the
echo synchronizer, the held echo and the dropped-request register as scan
flops chained behind the request synchronizer, four gates, a buffer that
drives the echo to the core and three tie cells for the held access's
resets, and its timing stage adds one delay cell. No cell moves.
Release 1.3's sources, flow and configuration are those of commit 24b647c.
Run L rebuilt releases 1.0 to 1.2 from an empty build folder with ``make
final eco-final power-final THREADS=8`` to run G's database MD5s, then built
release 1.3 with ``make handshake-final`` and signed it off with ``make
handshake-signoff SIGNOFF_FLAGS=--record`` (final database MD5
f8c18990ad8c2e0cb9d27c814e38306b). 29 checks passed, equivalence with the
mended RTL and the frozen table among them (13 cells added, none removed,
resized or moved, 46 nets routed again), and the release's power goal failed:
68.05 mW against 67.0 mW, because the mended handshake shortens the
workload's table loads and so its window (16,808 nJ over 246,988 ns, against
17,245 nJ over 259,987 ns for release 1.2). The miss stands in
signoff/pending, so the configuration gives SIGNOFF OPEN and release 1.3 is
not signed off. Setup is +0.323 ns and hold +0.023 ns at worst, as in release
1.2. Every project check passed on its database, and ``make views-selftest``
built and read back its nine views.

Release 2.1 takes the same change in the derivative's sources
(flow/baghlan_bf124/derivative.mk applies eco/handshake_rtl.patch after
eco/beams124_rtl.patch) and is laid out again from synthesis with release
2.0's flow and two additions: the scan stitching ends no chain segment at a
synchronizer's first stage (for release 1.0, whose repair stage writes the
same database with it, nothing changes), and a stage after the closing
stage buffers a register clock pin whose slew is over 135 ps on sign-off's
typical extraction. Run M built it in a clean clone, its stages up to
5_5_timing at commit 5ea4ba3 and the clock-sink stage, 6_final, sign-off and
the project's checks with ``make signoff-124 THREADS=8
SIGNOFF_FLAGS=--record`` at commit 06d3df2, whose stage keys up to
5_5_timing are 5ea4ba3's (final database MD5
76372d33f174162a98fcfb4e48ab150c). It gave SIGNOFF PASS with 28 checks,
every project check passed, the divider-phase simulation at the fast corner
among them, and ``make d124-views-selftest`` built, read back and
self-tested its nine views. Setup is +0.064 ns and hold +0.019 ns at worst,
the clk_core skew at the slow corner 0.599 ns against 0.6 ns, and power
69.79 mW against the goal of 71.5 mW. ``signoff run
signoff/baghlan_bf124.toml --release`` on its final database gave SIGNOFF
PASS with 29 checks.
Release 2.0 stays buildable at commit e0f0fec.

Known weaknesses of releases 1.3 and 2.1:

* Both have the seam and antenna faults that releases 1.4 and 2.2 mend. On
  release 2.1's GDS check_macro_edges gives 2,076 markers at y = 808.92 um
  and check_antenna_strict 28 markers over 220 on three nets into SRAMs
  (240.2 to 270.7) (run record "Release 1.4 SRAM seam and antenna ECO,
  2026-12-27").

* The handshake_reset assertions on the held access and the read data run
  only in the probe builds (``make handshake-probes``), since sign-off's
  bench has no probes. Sign-off's bench checks the ports alone.
* The mended handshake drops the core's done level as soon as the core sees
  the echo, so reg_ack falls one clk_reg edge sooner. The workload's register
  setup then ends at another core cycle, and its measured latency reads 784
  core cycles (840 on the derivative) against 782 (838) before. The two
  cycles have not been traced.
* An access that the port took at the same clk_reg edge at which a core
  reset reached the port's synchronizer cannot be told from one the port did
  not take, which is why the specification leaves a register write in flight
  at rst_n free. The core's second cycle of the echo only keeps the core
  from taking the dropped request as a new one.
* Release 1.3's timing stage has one delay cell on the echo synchronizer's
  input in shift mode. The echo crosses from the reg tree to the core tree
  there, and the cell only serves shift-mode hold.
* The weaknesses of releases 1.2 and 2.0 below hold, except release 2.0's
  divider-phase miss: the check now takes off the wire delay that its own
  SDF rewrite adds to each probe's clock path (checks/netlist/icarus_sdf.py).

Release 2.0, the derivative at 124 beam slots
---------------------------------------------

Release 2.0 is the derivative baghlan_bf124. It carries 124 beam slots with
release 1.1's function and is laid out afresh on its own outline, 2400.00 by
1617.84 um of die (3.883 mm2, the limit's outline) and 2349.12 by 1564.92 um
of core. It is not an ECO of release 1.2, and releases 1.0 to 1.2 stay
released beside it. Its sources are rtl/ with eco/resync_rtl.patch and
eco/beams124_rtl.patch, its bench release 1.1's with eco/beams124_bench.patch,
its cases tests/cases/beams124, and flow/baghlan_bf124 holds its block files
and make fragment. ``make signoff-124`` builds it from an empty build folder
and signs it off with signoff/baghlan_bf124.toml, ``make d124-views`` writes
its hand-off views and ``make d124-views-selftest`` reads them back.

Against the first full pass (run H2, run record "Derivative first full pass,
2026-12-26") the release mends at their causes what that pass left:

* The tree stage repairs setup at the slow corner alone and leaves hold to
  global route. With both corners loaded its hold repair had put three delay
  cells on datapath_reset_n for removal checks that mixed the corners. The
  recovery from that net now has +1.99 ns, where it was the worst setup path
  at +0.046 ns (run record "Derivative datapath reset net, 2026-12-26").
* test_clk's port buffer takes the root buffer's size, so shift-mode
  insertion is 2.692 ns at the slow corner, below the functional 2.802 ns,
  where it was 2.926 ns (run record "Derivative shift-mode insertion delay,
  2026-12-26").
* The closing stage first mends setup and slew on sign-off's slow-corner
  extraction, then reads every mode and corner before it gives each hold
  miss one delay cell, ahead of a single-load buffer where the SRAMs'
  slew-dependent hold would grow, and repeats on a new extraction until
  nothing is below its floor (run records "Derivative closing stage, one
  delay cell for each miss" and "Release 2.0 of the 124-beam derivative",
  2026-12-26).
* The bench's backpressure run covers the other phase, in which each image's
  last sample falls on a clk_quarter edge, with lapses of 44, 15 and 45
  cycles (the specification, Backpressure at 124 beams).
* The Liberty models of the views carry arcs for the antenna and beam ports
  against clk_core at the divided clock's edge (the integration notes,
  views).

Release 2.0's flow and configuration are those of commit e0f0fec, and the
release commit adds only records and documents to it. Run J built it in a
clean clone from an empty build folder with ``make signoff-124 THREADS=8
SIGNOFF_FLAGS=--record``. Its stages up to 5_4_eco were built at 7459399,
whose stage keys up to there are e0f0fec's, and the command was run again
in the same folder at e0f0fec for the closing stage, 6_final, sign-off and
the project's checks (run J2). No single run has gone from an empty folder
to sign-off at e0f0fec.

On the final database (MD5 34437c5569625c5288376aa558543dde) the recorded
sign-off gave SIGNOFF PASS with 29 checks, the kit's extra DRC rules among
them, and ``signoff run signoff/baghlan_bf124.toml --release`` gave SIGNOFF
PASS with 30. Setup is +0.081 ns and hold +0.010 ns at worst, power at the
workload 67.62 mW against the goal of 71.5 mW, and static drop 0.19% on VDD.
Every project check passed except the divider-phase simulation at the fast
corner: all of its pulse and pair cases passed, and its comparison of the
core tree probe's simulated clock delay with the timer's read 0.051 ns
against its own tolerance of 0.050 ns. ``make d124-views-selftest`` built
the nine views from that database, read each back and saw each read-back
fail on its damaged copy. The run record "Release 2.0 of the 124-beam
derivative, 2026-12-26" gives the figures, and the README's targets table
sets them beside run H2's.

Before 2.0 is handed off, one ``make signoff-124`` should go from an empty
folder to sign-off at the release's flow commit, and the divider-phase
check's miss should be closed at its cause.

Known weaknesses of release 2.0:

* No single ``make signoff-124`` has run from an empty folder to sign-off
  at the release's flow commit, as said above.
* The worst setup path, +0.081 ns at the slow corner, runs from the core
  tree's latest register in the interpolator through 23 cells, and the
  clk_core skew at the slow corner is 0.522 ns against 0.491 ns in run H2
  and 0.6 ns allowed.
* The fast-corner hold sessions at global route load the fast corner alone
  and so cannot see slow-corner setup. One of them put a 0.79 ns delay cell
  on a register that feeds a gridder path, which the closing stage then
  took out. The global-route stage itself is unchanged.
* The closing stage's floor of +0.010 ns ends the worst hold there
  (+0.0101 ns at the fast corner). A route can move an untouched net by more
  than the floor (0.065 ns in one trial), and only the stage's next
  extraction sees it.
* In shift mode at the slow corner the reg tree's mean is 0.209 ns after the
  core tree's. The specification sets no target for the spread, and the
  crossing report does not cover paths between the reg tree and the others.
* The views' Liberty models give each output one clock-to-output arc, the
  latest, so a chip hold check on ant_ready or the beam outputs that uses
  them is up to 0.303 ns optimistic at the slow corner (run J's views,
  beam_data[12]).
* signoff's power model multiplies the SRAM views' enable and read or write
  enable duties as if independent, though the wrappers drive them from one
  signal, so about 3.4 mW of access power is counted in the ten macros where
  counting each access once gives about 15.6 mW (run record "SRAM access
  power, 2026-12-26"). Every release's power figure and goal is in the tool's
  model.
* The workload's power window includes the table loads at its start, so the
  images come 561 core cycles apart on average, not 256.
* The floorplan asks for a supply ring on Metal5 and TopMetal1, and the
  layout holds only its TopMetal1 sides, as in releases 1.x.
* Release 1.1's weaknesses below hold for release 2.0 too, and its two
  mutant survivors are release 1.1's.

Release 1.2, power ECO
----------------------

Release 1.2 lowers the workload power of release 1.1 by giving the clk_core
tree's leaf buffers a smaller size, in place, on release 1.1's final database.
Its sources are release 1.1's, unchanged: no RTL or bench patch, no logic
change and no cell moved. flow/baghlan_bf/power.mk builds it, and
signoff/baghlan_bf_power.toml signs it off.

The breakdown of release 1.1 (run record "Power breakdown of release 1.1,
2026-12-26") found 47.9% of the 71.7 mW in the 6,418 scan flops, all already
at the smallest size, and 30.4% in the clk_core tree. The tree's 896 leaves
were buf_8, each driving up to eight clock pins on a short net, and 896 buf_8
took 12.5 mW. The combinational cells that have a smaller size take 1.9 mW
in all, so resizing them could give at most a small part of that.

The ECO probes every clk_core leaf at buf_4 and at buf_2 in each mode and
corner on sign-off's parasitics of release 1.1, and at the slow corner on the
flow's nominal extraction too, and keeps a leaf's size wherever a sink would
come within 25 ps of its tree's latest arrival or a register's own setup or
hold slack would fall within 30 ps or 20 ps of release 1.1's worst
(flow/baghlan_bf/eco_power_select.py). 748 leaves became buf_2 and 41 buf_4.
The chosen leaves are resized in place, their nets are routed again and the
fill is redone, and the result is timed in both modes at the slow, typical
and fast corners on sign-off's parasitics, with a delay cell at any endpoint
below a hold floor of +0.012 ns.

The smaller leaves move clk_core's mean arrival about 0.05 ns later, and the
port budgets of scan_in and div_sync count from it. To keep scan_in[7]'s
functional setup, the ECO removes that port's hold buffer, and to keep the
same path's shift-mode hold, it removes the last stage of the reg tree's
test_clk delay chain, which also brings the four trees' means in shift mode
within 0.022 ns of each other at the slow corner. One delay cell at
u_control_registers/u_request_sync mends the shift-mode hold that this
leaves at the fast corner.

Release 1.2's sources, flow and configuration are those of commit c8fe266.
One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build
folder at that commit (run G, run record "Release 1.2 power ECO, 2026-12-26")
built all three releases in 210 minutes and gave SIGNOFF PASS on baghlan_bf,
baghlan_bf_resync and baghlan_bf_power (30 checks, frozen among them: 789
cells resized, 1 added, 2 removed, 0 moved, 1,226 nets routed again). Every
project check passed on all three databases. Power at the workload fell from
72.04 to 66.33 mW, worst setup rose from +0.3166 to +0.3227 ns and worst hold
from +0.0091 to +0.0231 ns, and the clk_core skew stays at 0.534 ns. The
README's targets table gives the rest.

The release bars and the views were run afterwards on run G's database
(build/baghlan_bf_power/6_final.odb, MD5 9f6471b69bcf9ea924d4c20eff89b901),
at commit 0d4e70f, which adds only the derivative's locked limits. ``signoff
run signoff/baghlan_bf_power.toml --release`` took 21 minutes and passed::

    PASS  gatesim      24 of 24 items passed, 510 s
    PASS  mutants      2 of 2 items passed, 524 s
    PASS  frozen       6 of 6 items passed, 532 s
    PASS  power        4 of 4 items passed, 630 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed, 1236 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=66.328 period_ns=6.944 setup_slack_ns=0.32273 hold_slack_ns=0.023114 ...
    SIGNOFF PASS baghlan_bf_power: 31 passed; not applicable: rebuilt, levels, faults

The two mutant survivors it notes are release 1.1's, listed below. ``make
views-selftest`` built the nine views from the same database, read each one
back, and then saw every read-back fail on its damaged copy (10.5 minutes)::

    views: 9 views in build/baghlan_bf_power/views, each read back
    selftest: gds failed as it must, exit status 1, 3 s
    selftest: lef failed as it must, exit status 1, 3 s
    selftest: liberty_slow failed as it must, exit status 1, 1 s
    selftest: spef failed as it must, exit status 1, 19 s
    views-selftest: every read-back failed where it must

Release 1.1, resynchronization ECO
----------------------------------

Release 1.1 is an ECO on release 1.0's final database for what a second
div_sync does during a resynchronization (the design review, R-16 to R-22).
Its sources, flow and configuration are those of commit 63e18fa. eco/ holds
its RTL and bench patches, flow/baghlan_bf/resync.mk builds it, and
signoff/baghlan_bf_resync.toml signs it off (run record "Release 1.1 ECO,
2026-12-25").

In release 1.0 a second div_sync within 12 core cycles of a phase-changing one
could release the datapath in the wrong phase. Release 1.1 restarts the
resynchronization on any pulse before the divider load and after it only on
a disagreeing pulse. It also removes the thirteen clk_core delay buffers that
drove nothing in release 1.0. The double pulse is tested by the bench run
test=double_sync, which fails on release 1.0's RTL and passes on release
1.1's RTL and on both of its netlists, and by the divider-phase simulation's
16 pairs, which pass on release 1.1's final netlist at zero delay and at the
slow and fast corners.

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty build
folder, in a clean clone at commit 7d4e1b1 (run F, run record "Release 1.1
from an empty build folder, 2026-12-26"), built release 1.0 and then release
1.1 and gave SIGNOFF PASS on both configurations (baghlan_bf 29 checks,
baghlan_bf_resync 30 with frozen: 12 cells added, 13 removed, 0 moved, 47
nets routed again). Every project check passed on both databases. It took
169 minutes, and its final databases and netlists are byte for byte those of
run E, the ECO's first sign-off at 63e18fa.

``make views`` built every view from release 1.1's database and read each back
(LEF 160 pins and 223 shapes, each Liberty model 157 timing groups and 313
arcs, the SDC's 168 and 162 object queries all matched, SPEF 72,716 of 72,908
nets annotated, the rest without loads), and ``signoff run
signoff/baghlan_bf_resync.toml --release`` on the same database gave SIGNOFF
PASS (31 checks) with the kit's main DRC rules only, as a release run over
10,000 cells takes them (run E).

Release 1.0
-----------

Release 1.0 is commit d865dbf. Its RTL, constraints and flow are those of
commit 7d1d4a5, and its database is build D of the third closing run (run
record "Third closing run, 2026-12-25"): SIGNOFF PASS, every project check
passing, and ``signoff run signoff/baghlan_bf.toml --release`` passing too.

The RTL was frozen at commit b99f8e7. One change followed, commit a125296,
for the specification's launch rule: beam_output's written_pointer and
entries, and control_registers' antenna_count, could change at a divided
clock's rising edge, which the bench's launch-rule probe showed. The outline
is frozen with the RTL: die 2361.12 x 1591.38 um, core 2310.24 x 1538.46 um.

Figures of releases 1.0 and 1.1
-------------------------------

Release 1.0's figures are build D's. Release 1.1's are from the ``make
signoff`` at 63e18fa (run E); run F at 7d4e1b1 rebuilt the same databases.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0 (build D)
     - release 1.1 (runs E and F)
   * - bench runs on RTL and on both netlists
     - all pass
     - 16 of 16 items, gate simulation 22 of 22
     - 17 of 17 items with test=double_sync, gate simulation 24 of 24
   * - double div_sync, spacings 1 to 13
     - the release follows the pulse that set the phase
     - fails test=double_sync and 12 of the 16 divider-phase pairs
     - passes both
   * - mutants
     - 26 of 30 and 14 of 20
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20
   * - line and branch coverage
     - 90%
     - 99.7% and 98.9%
     - 99.8% and 99.1%
   * - frozen against the start
     - no cell moved
     - none set
     - 12 cells added, 13 removed, 0 moved, 47 nets routed again
   * - size
     - about 31,000 cells planned
     - 60,064 logic cells after synthesis
     - 59,781 after synthesis of the patched copy
   * - setup and hold, every mode and corner
     - met
     - +0.317 ns (func, slow) and +0.009 ns (fast)
     - +0.317 ns and +0.009 ns
   * - clk_core skew, insertion
     - 0.6 ns, 3.0 ns
     - 0.535 ns, 2.629 ns
     - 0.534 ns, 2.629 ns
   * - power, workload, typical corner
     - none set
     - 72.4 mW, 22.6 mW of it in the clock
     - 72.0 mW, 22.2 mW of it in the clock
   * - static IR drop
     - 3% per rail
     - VDD 0.14%, VSS 0.13%
     - VDD 0.12%, VSS 0.11%

Known weaknesses
----------------

These were found while testing and are not mended. Release 1.2 adds the
first three and changes none of the others except the hold margin, as the
entry says.

* Release 1.2's shift-mode spread of the four trees' means is 0.022 ns at the
  slow corner (0.180 ns in release 1.1) but 0.084 ns at the typical and
  0.111 ns at the fast corner (0.054 and 0.053 ns), because the removed
  test_clk delay stage takes more at the slow corner than the others. The
  specification sets no target for it.
* Release 1.2 removes a test_clk delay stage where a faster buffer on
  scan_in[7] alone would have kept both the functional setup and the
  shift-mode hold of that path (run record "Release 1.2 power ECO,
  2026-12-26"). That alternative was not tried.
* The 369 buf_16 inside the clk_core tree (9.7 mW in release 1.1) keep their
  size, and no data-path cell is resized. The breakdown gives the reasons.

* In test mode an rst_n pulse shorter than the specification's 8 test_clk
  edges during a register read makes the core perform the read twice, and the
  port answers the next two accesses with the data of the one before (the
  design review, R-14). The bench applies exactly 8 edges in every cycle of a
  transfer and reads a different address after it. The one-edge case is seen
  only by a probe.
* A div_sync sampled in the first four core edges after rst_n rises is lost
  (R-20). The specification and the integration notes ask for the fifth edge
  or later, and the bench never sends one earlier.
* A resynchronization that ends in the cycle after rst_n is sampled low
  releases the datapath and raises ports_open for one cycle before the core
  reset asserts (R-21). No test covers it.
* On release 1.0 the double-pulse fault changed no beam value in the bench,
  even with four images after each pair, because the early release moves the
  gridder's lookups by one cycle only. The bench catches it by the reopening
  time of ant_ready, by the closed ports and by RESYNC_COUNT.
* The hold from the next edge after a pulse at edge 1 or 2 of a
  resynchronization (R-17) is not seen at the ports, which are closed by
  then. The divider-phase simulation sees it at the datapath release
  register.
* The Liberty models of the views carry no arcs for the ant_*, beam_*,
  scan_en, test_clk and test_mode ports, because the divided clocks start
  inside the block. Those interfaces must be timed flat (the integration
  notes, section Views).
* ``make final`` builds release 1.0 with the clk_core delay buffers that drive
  nothing. Release 1.1 removes them.
* Release 1.1's fast-corner hold is met by only 0.009 ns in both modes
  (u_image_store/bank_a_write_data[26] to u_image_bank1 A_DIN[26]). Release
  1.2's worst is +0.023 ns (u_gridder/cal_write_data[29] to u_cal_table
  A_DIN[29]).
* Release 1.1's clk_core skew of 0.534 ns leaves 0.066 ns to the target, and
  u_beam_table's clock pin found no tap in its window, so it stays on its own
  leaf.
* Two mutants survive with written reasons: gridder queue_data and
  column_pass image_complete_channel_zero without reset, both read only
  behind their valid flags.
* The launch-rule and gated-clock probes reach inside the design, so they run
  in ``make bench`` (and CI), not in sign-off's bench.
