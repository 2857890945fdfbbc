Baghlan-BF design review
========================

The plan was reviewed before design work began by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan later added the cases R-9 to R-13, and testing found
R-14 and R-15. Release 1.0's testing found R-16, and the change for it, the
release 1.1 ECO, had the same review: a reviewer with only the specification
and the change worked pulse spacings of 1 to 13 core cycles at each phase
offset, bursts, resets and scan through it, in part by a scratch simulation
of clock_reset alone, which gave R-17 to R-22. Each row gives the
failing case, its severity, the fix that the specification now carries, and
the test or run that covers it. Every bench run named here passed at commit
ed0d98a (runs, Bench and mutants), in the first full run (runs, First full
run) and, with the bench as it stands, in the closing run (runs, Closing
run), in build A of the second closing run (runs, Second closing run) and in
build D of the third closing run (runs, Third closing run), on the RTL and on
both netlists. The release 1.1 rows name tests that passed in the release 1.1
ECO run (runs, Release 1.1 ECO) on release 1.1's RTL and both of its
netlists, where release 1.0's failed them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - At 128 antennas a grid buffer is held 257 cycles by the gridder and 256
       reads plus a clear by the row pass, 514 of a 512-cycle period, so the
       first sample of image n+2 in cell (15,15) could pick up image n's value.
     - high
     - No clearing writes. 256 written flags per buffer, the gridder on port B
       only, the row pass on port A only, zero substituted for unwritten
       cells.
     - bench run test=grid_collision (antenna 0 on cell (15,15) and on the
       last cells read, shared cells back to back, full rate), and the
       port-ownership assertion in the top module
   * - DR-2
     - The dividers restart from reset on an arbitrary core edge, and a
       phase-changing div_sync in mid-traffic shortens a divided period.
     - high
     - Ports stay closed until div_sync. A phase-changing pulse starts a
       resynchronization that holds the datapath in reset while the divider
       takes the reference phase.
     - bench run test=div_sync (start-up, agreeing and phase-changing pulses
       in mid-traffic, passes), and the divider phase simulation of the final
       netlist, make check-divider-phase (eight pulses, passes in the first
       full run)
   * - DR-3
     - Short images or fewer antennas sent back to back make images arrive
       less than 256 cycles apart, into a buffer the row pass still reads.
     - medium
     - The gridder starts an image only when its buffer is released and the
       image store has a slot. ant_ready may fall between images.
     - bench run test=framing (early and missing ant_first, 96 antennas back
       to back)
   * - DR-4
     - A hold bit on the beam table lets the tracker overwrite entries that
       the host has just written.
     - medium
     - Superseded by DR-6. The tracker never writes the beam table.
     - bench run test=tables (full rewrite of the inactive set during
       traffic, swap, positions checked against the model)
   * - DR-5
     - In scan shift both reset synchronizer stages are scanned, so a shifted
       0 clears the chains.
     - medium
     - Every reset synchronizer is bypassed while test_mode is high, and the
       shift mode holds rst_n and reg_rst_n high.
     - the scan shift simulation of the final netlist, make check-scan-shift
       (rst_n and reg_rst_n held high, eight chains out after exactly their
       length, passes in the first full run)
   * - DR-6
     - A rate LSB of 2^-12 pixel per sample time is 6,500 times the sidereal
       drift, so tracked beams stand still or run away.
     - high
     - Base 4.12 and a 16-bit rate in 2^-32 pixel per sample time, position
       base + n x rate at 4.32, n a 24-bit saturating count.
     - bench run test=tracking (rates of a few hundred LSB, wrap at 16
       pixels, n saturating after a SAMPLE_TIME write) and the model's own
       tests
   * - DR-7
     - Two row SRAMs and the gap need 1485.7 um, so a fixed 600 um west
       column leaves no room for halos.
     - medium
     - The west column takes the width left over by the rows, and the gap is
       60 to 80 um.
     - the floorplan check in CI (make ci-check, passes), placement run c of
       the trial netlist, in which the column is 794.6 um wide, and the frozen
       outline routed in the first full run (placement and macros pass)
   * - DR-8
     - u_beam_table lies on its side, so its Metal4 supply stripes run
       parallel to the Metal5 straps and are met only by chance.
     - medium
     - Over u_beam_table the TopMetal1 straps drop through Metal5 to its
       stripes at every crossing.
     - the supply check of make ci-check, which finds 64 to 72 vias on each of
       u_beam_table's supply pins, and signoff's grid, macros and ir checks,
       which pass in the first full run
   * - R-9
     - The gridder tested a cell's written flag before the row pass's last
       clear, so a sample of image n+2 on one of the last two cells read
       could be added to image n's sum.
     - high
     - The gridder always reads the cell and tests and sets the flag in its
       add stage, which the release rule places after the row pass's last
       clear.
     - bench run test=grid_collision
   * - R-10
     - The first div_sync after reset reset the control registers and the
       table set selection, erasing register writes already acknowledged,
       depending on the pulse's phase.
     - high
     - A resynchronization resets the datapath only. Configuration, active
       sets, pending swaps, the sample time count and the register handshake
       are kept.
     - bench run test=div_sync (register state read back after a
       phase-changing pulse)
   * - R-11
     - An asynchronous reset assertion could change a table macro's pins
       inside its setup and hold window and corrupt a word that must survive
       reset.
     - medium
     - In functional mode rst_n is synchronized for assertion too. The table
       enables fall one cycle before the rest of the core is reset, through
       registers without reset.
     - bench runs test=reset_core and test=reset_min (table contents used
       after the resets without reloading)
   * - R-12
     - Scan capture between clock trees had no hold check, because the shift
       mode fixed scan_en at 1 and the functional mode treats clk_reg as
       asynchronous.
     - medium
     - shift.sdc leaves scan_en free, so capture paths between all trees are
       timed on test_clk, setup and hold.
     - the shift mode's timing in the first full run missed hold between the
       divided and the core trees (-0.183 ns at the fast corner). The tree
       stage now balances the trees in shift mode too, and the ECO repairs
       shift hold at each corner on the extracted database. In the closing
       run (runs, Closing run) shift-mode setup and hold are met at every
       corner, and the crossing report's shift-mode hold between the trees
       is at least +0.323 ns (+0.271 ns in build D of the third closing run,
       runs, Third closing run)
   * - R-13
     - After a short sample time or a reset, beam_first alone cannot tell the
       detection block which image is channel 0, and the tracker could swap
       sets in mid-sample-time.
     - medium
     - A channel-0 flag travels from ant_first with each image, drives the
       tracker's sample-time boundary, and leaves the block on the new port
       beam_sample_start. After a reset the input discards samples until
       ant_first.
     - bench runs test=framing and test=tracking
   * - R-14
     - In test mode an rst_n pulse across one test_clk edge during a register
       read makes the core perform the read twice, and the port then answers
       the next two accesses with the data of the one before.
     - low
     - The specification asks for at least 8 test_clk edges of rst_n in test
       mode. The RTL is unchanged, so a shorter pulse stays a listed
       weakness.
     - bench run test=test_mode: an rst_n pulse of exactly 8 test_clk edges
       starts in each of the 14 cycles of a CONFIG read and of a CONFIG
       write, and an ID read and a CONFIG read with different values follow.
       All 28 cases pass. With the pulse cut to one edge the ID read returns
       00000480 (the cut read's data), so the case sees a late reply. Pulses
       of 1 to 4 edges are still swept over a CONFIG read, which the
       one-edge fault passes
   * - R-15
     - The specification lets a clk_core register that feeds a divided
       domain change only at core edges that are not rising edges of that
       clock. beam_output's written_pointer and entries changed at
       clk_quarter rising edges, and control_registers' antenna_count at
       clk_half rising edges after a CONFIG write. Zero-delay simulation then
       takes the new value one divided period before silicon does.
     - medium
     - clock_reset gives undivided_edge, high in a cycle whose closing core
       edge is no divided edge. beam_output writes each pair of beams as one
       word, with the pointer and the sample-start flag, only in such a
       cycle and holds a word completed at a divided edge for one cycle.
       A written antenna_count waits for such a cycle too.
     - the bench's launch-rule probe (tb/run_bench.sh) checks every clk_core
       register that a divided domain reads at each divided rising edge. It
       fails on the RTL before the fix in every functional run and passes in
       all 11 after it. bench_latency_cycles stays 782
   * - R-16
     - A second div_sync up to 11 core cycles after a phase-changing one. In
       release 1.0 a pulse at edge 1 or 2 of the resynchronization left the
       count running, and a disagreeing pulse at edges 3 to 11 took it back to
       edge 3, so the datapath was released 10 or 11 edges after the second
       pulse, in divider phase 1 or 2, and ant_ready reopened 2 or 4 core
       cycles early.
     - medium
     - Release 1.1 (ECO on release 1.0's database): a pulse before the
       divider load restarts the resynchronization, and so does a
       disagreeing one after it. The release then always follows the pulse
       that set the phase by 12 core cycles.
     - bench run test=double_sync (19 pulse pairs at spacings 1 to 13, both
       phase relations where the spacing allows), which fails on release
       1.0's RTL and passes on release 1.1's; the double-pulse cases of the
       divider-phase simulation
   * - R-17
     - In the first draft of the fix every pulse during a resynchronization
       restarted it and the datapath was held only from edge 3 of the count.
       Pulses 1 or 2 edges apart then kept the datapath running with the
       tables quiet for as long as they came, and the divider was never
       loaded.
     - medium
     - A pulse at edges 1 to 3 holds the datapath from the next edge, and a
       held datapath stays held over a restart.
     - the review's scratch simulation of clock_reset (pulse trains 1 and 2
       edges apart). The bench cannot tell the hold edge at spacings 1 and 2,
       because the ports are already closed then
   * - R-18
     - With the first draft, agreeing pulses 4 or 8 core cycles apart kept
       the block in resynchronization for the whole train, with table
       accesses waiting, where release 1.0 released after 12 cycles.
     - medium
     - After the divider load an agreeing pulse changes nothing.
     - bench run test=double_sync, spacings 4 and 8: the release 12 cycles
       after the first pulse and RESYNC_COUNT 1
   * - R-19
     - The draft's step table let a pulse at edge 12 start a new
       resynchronization, which cannot happen, since the divider is in the
       last pulse's phase by then.
     - low
     - The table says a pulse at edge 12 always agrees, and edge 13 is the
       first that can start a new one.
     - bench run test=double_sync, spacings 12 and 13
   * - R-20
     - A div_sync sampled in the first four core edges after rst_n rises is
       lost, because the registers that take it are still in reset, and the
       ports then stay closed. This holds in release 1.0 too.
     - low
     - The specification and the integration notes give the fifth edge as
       the earliest. The RTL is unchanged.
     - none; the bench sends its first pulse at least ten core cycles after
       rst_n rises
   * - R-21
     - A resynchronization that ends in the cycle after rst_n is sampled low
       releases the datapath and raises ports_open for one cycle before the
       core reset asserts, and the divided release registers see their edge
       and their reset together. This holds in release 1.0 too.
     - low
     - None in release 1.1, which changes only the restart. No transfer is
       accepted in that cycle in the review's simulation.
     - none; listed as a weakness
   * - R-22
     - After scan the registers of clock_reset can hold any count, and the
       specification gave no way back to the functional mode. A loaded count
       of 13 released the datapath in phase 2 in the review's simulation.
     - low
     - The specification asks for rst_n low across the fall of test_mode and
       a div_sync after its release, as the integration notes already did.
     - none

Register handshake across a reset of one side
---------------------------------------------

A reset of either side alone, which the specification allows at any time,
broke the register handshake in releases 1.0 to 1.2 and 2.0. The mend is in
release 1.3 and release 2.1. Rows RH-4 and RH-5 are faults of the first two
versions of the mend, found by the bench before either was laid out. The
tests are parts of the bench run test=handshake_reset, which runs after
test=reset_reg in the same run (run record "Register handshake across a
reset, 2026-12-27").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - RH-1
     - reg_rst_n while the core waits for a table cycle. After the release
       the port saw the core's done level low and took the next request,
       and the core then finished the cut access and answered the new
       request with its data. The new access was never performed.
     - high
     - A table access whose request level the core sees fall while it
       waits is performed without a done level.
     - handshake_reset: 16 beam-table reads cut during the full-rate stream
       and 8 calibration-table reads cut during a div_sync train, each
       followed by an ID read and a CONFIG write read back
   * - RH-2
     - reg_rst_n cleared the held address, write flag and data while the
       core's request synchronizer still passed a cut request, so the core
       could start on a word that was partly cleared.
     - high
     - The held access has no reset and changes only where the port raises
       a new request level.
     - handshake_reset: 24 calibration writes cut 6 to 18 ns after the edge
       that raises the request level, with an assertion in the probe build
       (make handshake-probes) that the held access has not changed within
       a core period of the core's start edge
   * - RH-3
     - rst_n alone. The port could still take a done level from before the
       reset while the core, out of reset, performed the access again and
       rewrote the read data, so the reply could mix two values.
     - medium
     - The port returns its synchronized done level as the done echo, and
       the core starts no access while it sees the echo high or saw it high
       a cycle before.
     - handshake_reset: 160 CONFIG reads with rst_n 0 to 12 ns after the
       done level at 40 clk_reg phases, with an assertion in the probe build
       that reg_ack rises at least a core period away from any change of the
       read data
   * - RH-4
     - The first mend sent the echo one clk_reg cycle after done_seen, so it
       rose only at the edge where the port took the read data, and the
       core could still rewrite the data just before.
     - high
     - The echo is done_seen itself, which rises a cycle before the port
       takes the data.
     - handshake_reset case 3: 102 of 160 settings failed with the first
       mend
   * - RH-5
     - The second mend took the done level a cycle later in the port, so a
       done level from before a core reset reached reg_ack at the fourth
       clk_reg edge of the reset, where the specification's bench allows
       three.
     - medium
     - The port takes the read data at the same edge as before, and the
       echo is its synchronized done level. The core instead needs the echo
       low for two cycles, so the request level that the port drops at the
       edge where the echo falls is seen low first.
     - test=reset_core, seeds 1 to 30: 17 failed on release 1.3's sources
       and 16 on the derivative's with the second mend
   * - RH-6
     - The scan stitching ended a segment of chain 7 at the first stage of
       the port's done synchronizer on the derivative, so the lockup latch
       that followed became a second load on it.
     - low
     - A synchronizer's first stage ends no segment of a chain.
     - sign-off's crossing check on the derivative's placed database

SRAM seam and antennas
----------------------

Two faults of the layout of releases 1.0 to 1.3 and of the derivative's
releases 2.0 and 2.1 lie where sign-off does not look: signoff's drc takes
the kit's SRAMs as black boxes, and check_antennas reads their pins from the
LEF. The kit's main and maximal DRC decks, run on the seam of each pair of
SRAMs with both SRAMs' own shapes, and the stricter copy of the kit's antenna
deck on the whole GDS showed them. Release 1.4 mends both (run record
"Release 1.4 SRAM seam and antenna ECO, 2026-12-27"), and release 2.2 does
the same in the derivative (run record "Release 2.2 SRAM seam and antenna ECO
of the derivative, 2026-12-28"). The table gives release 1.4's figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - SA-1
     - Rows 2 and 3 meet with no gap. The kit's SRAMs draw NWell up to their
       top edge and Metal2 to within 0.03 um of it, so at both seams NWell
       notches break NW.b and Metal2 shapes 0.06 um apart break M2.b: 4 and
       1,034 markers a seam.
     - high
     - The image banks of row 3 move 0.68 um south with their macro grid's
       straps and vias, the most that keeps their halo clear of the row
       below.
     - check_macro_edges on every release's GDS, and its self-test with two
       SRAMs back to back and 0.68 um apart
   * - SA-2
     - Four SRAM input nets, inside u_grid_buffer1 (two), u_beam_table and
       u_image_bank1, reach cumulative antenna ratios of 204 to 225 from
       Metal3 up, counted with the SRAM's own wire and gates, because their
       driver joins the net only on a higher layer.
     - medium
     - A diode on each net that logic drives into an SRAM, one for each
       SRAM that it enters, within the fanout limit.
     - check_antenna_strict on every release's GDS, and its self-test with a
       gate under a Metal1 plate, alone and with a diode

Derivative at 124 beam slots
----------------------------

The plan's derivative section was first written for 128 beam slots and
reviewed by a reviewer who had only the requirements, the plan and release
1.x's documents and RTL, which gave DR-9 and DR-10. The derivative's
specification section (Derivative at 124 beam slots) then had the same kind
of review: a reviewer who had no part in it worked the rates, the lapse
arithmetic, the ant_ready limit, the sizes, the outline, the power goal, the
register map and the resets through it, partly by scratch simulations of the
derivative's RTL with its bench, which gave R124-1 to R124-6. The bench rows
name runs of the derivative's bench (signoff run
signoff/baghlan_bf124.toml, runs on the RTL and, in the first full pass, on
both netlists).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-9
     - At 128 beams the beam port carries 64 words in the 64 clk_quarter
       cycles of an image, and at 128 antennas the antenna port is full too.
       A lapse of beam_ready of 14 cycles makes every later image take
       846 + 56 = 902 core cycles, lapses add up, and from a total of about 44
       cycles ant_ready falls at every image boundary.
     - high
     - BEAMS = 124, which leaves two idle port cycles per image. A lapse of L
       cycles is made up after L / 2 images, up to 15 keeps every image
       within 900 core cycles, and the detection block must take 62 of every
       64 cycles on average (the specification and the interface
       specification).
     - bench run test=backpressure at 124 beams: one lapse of 32 cycles under
       full-rate input, worst latency 966, back within 900 at the ninth image
       after it (16 allowed), ant_ready high throughout, every image against
       the model
   * - DR-10
     - The derivative's power goal was to be release 1.2's power plus the
       added registers, but everything per beam runs 124 / 96 times as often,
       so the first full run would miss a goal that was wrong.
     - medium
     - The goal scales the beam-path part of release 1.2's breakdown by
       124 / 96 and adds the 448 new registers, set before the first full run.
     - run record "Power goal of the 124-beam derivative, 2026-12-26", and
       sign-off's power check in the first full pass
   * - R124-1
     - A lag of 45 cycles keeps ant_ready high in the workload's phase, but
       the gridder waits one lookup cycle and the sample queue keeps one
       extra sample for as long as the input runs at full rate. The latency
       without backpressure then stays at 842 core cycles, and a later lapse
       of 15 cycles gives 902.
     - medium
     - The specification, the interface specification and the integration
       notes give 44 as the longest lag that leaves the block unchanged, and
       a within-900 lag of 14 after a lag of 45 that no pause of the input
       has followed.
     - bench run test=backpressure at 124 beams: a second lapse of 45 cycles
       (worst 1018, within 900 again after 15 images, 842 afterwards,
       ant_ready high) and a third of 14 (worst 898, back to 842); scratch
       copies with 46, 44 or 15 in place of these lapses fail. Its second
       pass in the other phase: 44 (worst 1016, ant_ready high, back to 840),
       15 (worst 900) and 45 (ant_ready low at two clk_half edges at image
       n+4); scratch copies with 45, 16 or 44 in their place fail
   * - R124-2
     - The outline was fixed, but nothing guarded it: a larger cell area in
       the floorplan script gave a 5% larger die that still passed the
       floorplan check's band and sign-off.
     - low
     - A die area goal of 3.883 mm2 in the derivative's sign-off
       configuration until the outline joins its limits.
     - sign-off's goals check in the first full pass
   * - R124-3
     - The power goal assumed release 1.2's workload length, 520 core cycles
       an image, but the derivative's workload writes 56 more beam table words
       and lasts 561. Every activity term is diluted by 0.927, so the goal was
       about 3 mW loose.
     - low
     - The run record's correction rescales the activity by the derivative's
       workload length, with the SRAM read terms squared as the tool counts
       them, 69.33 mW, and the goal is 71.5 mW, set before the first full
       pass's sign-off.
     - sign-off's power check in the first full pass
   * - R124-4
     - The specification still held a placeholder for the measured latency.
     - low
     - The measured 838 core cycles, from the derivative's workload run.
     - bench run test=workload at 124 beams
   * - R124-5
     - Figures were overtaken by the fixed outline and the trial placement:
       the trunk length, the outline in the power record's margin, the scan
       flop count and the placed-area estimate, and the integration notes'
       example gave the wrong image for the fall of ant_ready.
     - low
     - The figures are those of the fixed outline (65 um more trunk, 0.033 ns)
       and the trial record (6,878 scan flops), and the example is worked
       image by image.
     - check_clocks and the scan shift simulation on the derivative's final
       database
   * - R124-6
     - The floorplan fixes the 416 SRAM read registers across from their
       pins, which the derivative's setup at placement depends on, but the
       specification did not say so.
     - low
     - The specification's section Outline and floorplan gives the rule and
       its reason.
     - the flow's timing report at detailed placement in CI (make
       d124-ci-flow)
