Release 2.2 SRAM seam and antenna ECO of the derivative, 2026-12-28
===================================================================

Release 2.1, the derivative at 124 beam slots, has the two layout faults that
release 1.4 mends in the 1.x line. Its floorplan puts row 3 directly under
row 2, so the transposes and the image banks meet at y = 808.92 um, and three
nets that logic drives into SRAMs reach antenna ratios over 220 counted with
the SRAMs' own wire and gates. On release 2.1's GDS (run M's database MD5
76372d33f174162a98fcfb4e48ab150c, rebuilt in run N's build folder) the
project's two checks fail:

.. code-block:: text

   FAIL  seam 0 main M2.b: 1034 markers
   FAIL  seam 0 main NW.b: 4 markers
   2076 markers across the macros' facing edges
   28 markers over 220 on three nets into SRAMs: 240.2, 264.6 and 270.7

Fix. Release 2.2 is the same ECO as release 1.4, on release 2.1's final
database (flow/baghlan_bf124/sram.mk, ``make d124-sram-final``). The
derivative's row below the image banks' halo also has its top 0.69 um under
the halo's edge, so the image banks move 0.68 um south with the 1,414 Metal5
straps and vias of their macro grid, and no other start cell moves. Every net
that logic drives into an SRAM gets one sg13g2_antennanp for each SRAM that it
enters. The edit's log:

.. code-block:: text

   moved: u_image_bank0/u_macro to 898.900 671.270 1601.730 808.240
   moved: u_image_bank1/u_macro to 1671.730 671.270 2374.560 808.240
   diodes: 511 on SRAM input nets; left: 2282 tied pins, 18 clock pins, 5 nets at the fanout limit
   ECO: 511 cells added, 0 removed, 2 macros moved, 1099 nets to route
   ECO: farthest diode 260.1 um from its pin, Manhattan

Detailed routing and antenna repair took 11 minutes (0 violations, 4 diodes
from repair_antennas).

Setup after routing. The first version of the electrical stage buffered only
SRAM pins. On signoff's slow-corner extraction of the routed edit it read
setup at -0.064 ns, where release 2.1 signed off at +0.064 ns. Every path
below +0.06 ns ran through u_gridder/_14810_, an a21oi_1 that drives 375 um
of wire (0.095 pF, 1.41 ns of slew) in the first row under u_grid_buffer0's
halo. That net's own extraction was unchanged (0.0954 pF against 0.0948 pF),
but six other nets of the same path had gained 2 to 7 fF, since the router
moves neighbors of the nets it reroutes, and the diodes' nets crowd that row:

.. code-block:: text

   endpoint                                         release 2.1   routed edit
   u_gridder/grid_b_write_data0[9]$_DFFE_PN0P_/D      +0.069        -0.064
   u_gridder/grid_b_write_data0[7]$_DFFE_PN0P_/D                    -0.046
   u_gridder/grid_b_write_data0[8]$_DFFE_PN0P_/D                    -0.038

That run was stopped at the start of the hold rounds. The stage now also gives a driver with
more than 1.0 ns of slew on a path below the setup margin (0.03 ns) a
buffer beside it that drives the wire. On the same extraction that was one
net, and a check of the edited database on the old extraction put the worst
clk_core path at +0.060 ns (u_interpolator/sum_row[53], +0.064 ns in release
2.1).

Run O. In run N's build folder, at commit 87de4b0, ``make d124-sram-final
THREADS=8`` on release 2.1's database: the edit, routing, the electrical
stage with 11 SRAM pin buffers and the setup buffer and their routing, and
two hold rounds on signoff's extraction, the first with two delay cells, the
second with nothing below the floor. Final database MD5
e1afe574a912ca527cbe24f755a3d433.

.. code-block:: text

   u_gridder/_14810_/Y, 1.407 ns of slew on a path at -0.064 ns, buffered beside its driver
   sram electrical: 11 SRAM nets buffered at their pins
   u_grid_buffer0/u_macro/B_ADDR[2]: hold -0.028 ns (9_4_sram_timing_1.func.fast), setup 6.333 ns, one delay cell
   u_transpose1/u_macro/A_DIN[17]: hold 0.009 ns (9_4_sram_timing_1.func.fast), setup 6.400 ns, one delay cell
   timing round sram2: 0 delay cells added for 0 endpoints below the floor, 0 left

B_ADDR[2] is one of the pins that the electrical stage buffered: the buffer
sharpens the pin's slew, and the SRAM's hold time grows with it.

``make signoff-124 THREADS=4 SIGNOFF_FLAGS=--record`` then ran sign-off and
the project's checks side by side. Sign-off gave SIGNOFF FAIL with 29 checks
passed and one failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2666 s
         fail rule/NW.b1: 264 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2374.17, 808.58) ...
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL baghlan_bf124_sram (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record

It is release 1.4's fault of the tool: signoff's checked.gds stands each kit
SRAM in by its NWell and metal without diffusion or contacts, so the NWells of
the transposes and the image banks, 0.68 um apart and both VDD inside the
SRAMs, read as two nets that NW.b1 holds 1.8 um apart. The row for it was
added to signoff/pending while the run was under way, and the run reported
the item as failed. ``signoff run signoff/baghlan_bf124_sram.toml --only
drc`` with the row in place then gave the same 264 markers as OPEN (SIGNOFF
PARTIAL, 2,809 s). The item stays open and release 2.2 is not signed off. The
same drc, run again in this run on release 1.4 with signoff 1.6d, gave the
same 264 markers and OPEN under that release's row, so the tool still reads
the SRAMs this way.

The frozen table passed (logic, clock tree, pins, pin order, outline and
placement, with the two image banks excepted): 14 cells added besides the
515 diodes (511 from the edit, 4 from repair_antennas), none removed or
resized, 2 moved and 1,167 nets routed again, within every goal.

.. list-table::
   :header-rows: 1

   * - check
     - release 2.1 (run M, or run N's rebuild)
     - release 2.2, run O
   * - check_macro_edges, markers at the two seams
     - 2,076
     - 0, main and maximal decks
   * - check_antenna_strict, markers over 220
     - 28, on three nets, 240.2 to 270.7
     - 0
   * - markers from 200 to 220, which stand
     - 18, on two nets, 203.5 and 205.3
     - 0
   * - signoff's drc
     - 0
     - 264 NW.b1, a fault of the tool
   * - setup, hold, worst
     - +0.064 ns, +0.019 ns
     - +0.0620 ns, +0.0144 ns
   * - power, workload
     - 69.79 mW
     - 69.88 mW, 17.24 mW in the clock
   * - clk_core skew, slow corner; insertion
     - 0.599 ns; 2.777 ns
     - 0.597 ns; 2.775 ns
   * - static drop, VDD and VSS
     - 0.16%, 0.16%
     - 0.16%, 0.16%

The crossing report reads the worst hold between the trees at +0.044 ns on
both databases (clk_half to clk_core at u_gridder/toggle_seen, functional
mode, fast corner), and the worst setup at +1.641 ns on release 2.1 and
+1.657 ns on release 2.2 (clk_core to clk_quarter). The run record "Register
handshake across a reset, 2026-12-27" gives +0.086 ns for release 2.1's
worst crossing hold, the shift-mode figure of the same endpoint; make
crossing-report on release 2.1's database in this run gave the +0.044 ns.

runs/routed_release_2_2.png is the routed layout, and
runs/seam_release_2_2.png a close view of the seam between u_image_bank0 and
u_transpose0 and between u_image_bank1 and u_transpose1 (x = 1580 to 1700 um,
y = 790 to 830 um), where the 0.68 um gap shows as a dark line.

Every other project check passed on release 2.2's database (``make
d124-sram-checks``, run by ``make signoff-124``), the divider-phase
simulation at zero delay and with slow and fast SDF among them, and ``make
d124-views-selftest`` built its nine views, read each back and saw each
read-back fail on its damaged copy.

Rebuild. ``make d124-sram-final THREADS=8`` in a clean clone of commit
87de4b0, from an empty build folder, took 3 hours beside the sign-off and CI
runs. It rebuilt release 2.1 to run M's database MD5 (76372d33) and release
2.2 to run O's (e1afe574). Its GDS has run O's size and the same records,
and differs only in the date fields of the library and structure headers
(compared record by record with those fields left out).

Not done here: ``make signoff-124`` was not run from an empty build folder,
so sign-off and the project's checks ran on run O's database only.
