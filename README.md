# Baghlan-BF

Baghlan-BF is a beam-forming E-field imager block in IHP SG13G2. For every
channel of every sample time it weights up to 128 antenna samples, grids them
onto a 16x16 aperture, takes a two-dimensional 16-point FFT to form the
complex sky field, and reads that field at BEAMS moving sky positions by
bilinear interpolation, giving 8+8-bit beams. It runs on a 144 MHz core clock
with on-block divide-by-2 and divide-by-4 clocks for its antenna and beam
ports and an asynchronous 25 MHz register port, and it is signed off flat as
one level, `baghlan_bf`, with ten kit SRAMs.

![Routed layout of release 1.1, core 2310 x 1540 um](runs/routed_release_1_1.png)

## Releases

Release 1.0 is commit d865dbf. Its RTL, constraints and flow are those of
commit 7d1d4a5, and its database is build D of the third closing run (run
record "Third closing run, 2026-12-25"): SIGNOFF PASS, every project check
passing, and `signoff run signoff/baghlan_bf.toml --release` passing too.
rtl/ and tb/ stay release 1.0's, and `make final` still builds its
database.

Release 1.1 is an ECO on release 1.0's final database, for what a second
div_sync does during a resynchronization (the design review, R-16 to R-22).
Its sources, flow and configuration are those of commit 63e18fa, and the
README and records that declare it follow that commit. eco/ holds its RTL and
bench patches, flow/baghlan_bf/resync.mk builds it, and
signoff/baghlan_bf_resync.toml signs it off with the same locked limits and a
frozen table (run record "Release 1.1 ECO, 2026-12-25").

One `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty build
folder, in a clean clone at commit 7d4e1b1 (run F, run record "Release 1.1
from an empty build folder, 2026-12-26"), built release 1.0 and then release
1.1 and gave SIGNOFF PASS on both configurations (baghlan_bf 29 checks,
baghlan_bf_resync 30 with frozen). Every project check passed on both
databases, the divider-phase simulation with all 26 cases on release 1.1's
and the single pulses on release 1.0's. It took 169 minutes. Its final
databases and netlists are byte for byte those of run E, the ECO's first
sign-off at 63e18fa, and release 1.0's are build D's.

## Targets and results

Release 1.0's figures are build D's, the start of the ECO. Release 1.1's are
from the `make signoff` at 63e18fa (run E in the table). Run F at 7d4e1b1
rebuilt the same databases from an empty folder, so its figures are the
same.

| target | specification | release 1.0 (build D) | release 1.1 (runs E and F) |
|---|---|---|---|
| image time at the beam port | at most 256 core cycles | 256.00 | 256.00 |
| latency, last sample to last beam word | at most 900 core cycles | 782 | 782 |
| beams per image | at least 96 | 96 (BEAMS = 96) | 96 |
| bench runs on RTL and on both netlists | all pass | 16 of 16 items, gate simulation 22 of 22 | 17 of 17 items with test=double_sync, gate simulation 24 of 24 |
| double div_sync, spacings 1 to 13 | the release follows the pulse that set the phase | fails bench test=double_sync and 12 of the 16 divider-phase pairs | passes both |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | 28 of 30 and 20 of 20 |
| line and branch coverage | 90% | 99.7% and 98.9% | 99.8% and 99.1% |
| equivalence, RTL against netlist, crossings, structure | pass | pass | pass, against the patched RTL |
| frozen against release 1.0 | no cell moved | none set | pins, pin order, outline, placement kept; 12 cells added, 13 removed, 0 moved, 47 nets routed again |
| size | about 31,000 cells planned | 60,064 logic cells after synthesis (plan corrected) | 59,781 after synthesis of the patched copy; 72,320 placed cells (72,321 in D) |
| utilization | 52% at about 1.5:1 | 54.5% on the final database, within the project's band of 3 points | 54.5% |
| setup, every mode and corner | met | met; worst +0.317 ns (func, slow) | met; worst +0.317 ns (func, slow) |
| hold, every mode and corner | met | met; worst +0.009 ns (fast corner, both modes) | met; worst +0.009 ns (fast corner, both modes) |
| slew, capacitance and fanout | within Liberty | worst slew 0.551 ns against 0.595 ns, worst load 54.7 fF against 64 fF | the same |
| insertion delay from the port | at most 3.0 ns | 2.629 ns worst in the functional mode (clk_core, slow); 2.710 ns in shift mode | 2.629 ns and 2.710 ns |
| skew within a domain | at most 0.6 ns | 0.535 ns (clk_core, slow), others at most 0.158 ns | 0.534 ns (clk_core, slow), others at most 0.158 ns |
| skew at crossing registers | at most 0.6 ns | 0.245 ns worst (clk_core to clk_half, slow) | 0.245 ns |
| clock pin slew, worst sink | within Liberty | 0.135 ns (u_beam_table A_CLK, slow) | 0.109 ns (u_image_bank2 A_CLK, slow) |
| spread of the four trees in shift mode | none set | 0.179 / 0.054 / 0.053 ns (slow / typical / fast) | 0.180 / 0.054 / 0.053 ns |
| crossings between clk_core and the divided clocks | met, no multicycle | met in 6 sessions; worst setup +0.818 ns (clk_core to clk_half, slow), worst hold +0.271 ns (half tree to core tree, shift, fast); no multicycle path | the same |
| port skew | sign-off bar 1.2 ns in shift mode | 0.316 ns | 0.315 ns |
| routing, antennas, DRC | clean | router checker 0, antennas 0, DRC 0 with the kit's main and extra rules (density not checked) | the same |
| LVS | clean | pass, 12 of 12 items | pass, 12 of 12 items |
| power, workload on the final netlist | none set | 72.4 mW (typical corner), 22.6 mW of it in the clock | 72.0 mW, 22.2 mW of it in the clock |
| static IR drop, fed at the chip's TopMetal2 crossings | 3% per rail | VDD 0.14%, VSS 0.13% | VDD 0.12%, VSS 0.11% |
| TopMetal2 | none in the layout | 0 shapes, 0 violations of TM2.bR | 0 shapes, 0 violations |
| four-state reset, scan shift, divider phase | pass | pass; 8 chains, 6,430 flops, 3 lockup latches; divider phase single pulses at zero delay and with SDF at the slow and fast corners | pass; the same chains; divider phase with all 10 single pulses and 16 pairs at zero delay and with SDF at the slow and fast corners |

Release 1.1's slack figures differ from release 1.0's by less than a
picosecond; where one is lower, the run record gives the cause.

The records behind these figures are in [runs/](runs/): the table of runs in
runs/runs.csv, both configurations' sign-off figures in runs/signoff.csv,
and the run records of the baseline, the shift-mode tree balance, the routed
ECO, the three closing runs, the release 1.1 ECO and release 1.1's build
from an empty folder.

## What is closed and what is open

Closed: the specification, the interface specification, the design review
table, the integration notes, the reference model and its vectors, the RTL,
the bench, constraints for both modes, the flow from RTL to GDS with a
two-round ECO on the routed database, release 1.1's ECO on release 1.0's
database with its own sign-off configuration, the hand-off views (`make
views`), the hand-written pin order, and the project's own checks.

Nothing stands in signoff/pending. Release 1.1 closes two of release 1.0's
listed weaknesses: a second div_sync within 12 core cycles of a
phase-changing one no longer releases the datapath in the wrong phase, and
the clk_core tree's delay buffers that drove nothing are gone. The double
pulse is tested by the bench run test=double_sync, which fails on release
1.0's RTL and passes on release 1.1's RTL and on both of its netlists, and by
the divider-phase simulation's 16 pairs, which pass on release 1.1's final
netlist at zero delay and at the slow and fast corners (run record "Release
1.1 ECO, 2026-12-25").

`make views` built every view from release 1.1's database and read each back
(LEF 160 pins and 223 shapes, each Liberty model 157 timing groups and 313
arcs, the SDC's 168 and 162 object queries all matched, SPEF 72,716 of
72,908 nets annotated, the rest without loads), and `make views-selftest`
saw every read-back fail on its damaged view. `signoff run
signoff/baghlan_bf_resync.toml --release` on the same database, with
runs/signoff.csv recorded from the make, gave SIGNOFF PASS (31 checks passed,
record 18 of 18 among them) in about 20 minutes, with the kit's main DRC rules only,
as a release run over 10,000 cells takes them.

Weaknesses found while testing, not yet mended:

* In test mode an rst_n pulse shorter than the specification's 8 test_clk
  edges during a register read makes the core perform the read twice, and the
  port answers the next two accesses with the data of the one before (the
  design review, R-14). The bench applies exactly 8 edges in every cycle of a
  transfer and reads a different address after it. The one-edge case is seen
  only by a probe.
* A div_sync sampled in the first four core edges after rst_n rises is lost
  (the design review, R-20). The specification and the integration notes ask
  for the fifth edge or later; the bench never sends one earlier.
* A resynchronization that ends in the cycle after rst_n is sampled low
  releases the datapath and raises ports_open for one cycle before the core
  reset asserts (R-21). Release 1.1 does not change it, and no test covers it.
* On release 1.0 the double-pulse fault changed no beam value in the bench,
  even with four images after each pair, because the early release moves the
  gridder's lookups by one cycle only. The bench catches it by the reopening
  time of ant_ready, which it compares with the run's own single phase
  change (17 core cycles), by the closed ports and by RESYNC_COUNT.
* The hold from the next edge after a pulse at edge 1 or 2 of a
  resynchronization (R-17) is not seen at the ports, which are closed by
  then. The divider-phase simulation sees it at the datapath release
  register, whose name it looks up.
* The Liberty models of the views carry no arcs for the ant_*, beam_*,
  scan_en, test_clk and test_mode ports, because the divided clocks start
  inside the block. Those interfaces must be timed flat (the integration
  notes, section Views).
* Release 1.0's tree stage still leaves the delay buffers ahead of a moved
  SRAM clock pin in place when it removes the one that drove the pin. Release
  1.1 removes the thirteen that drove nothing in build D, three of them
  named in release 1.0's list and ten more in the chain that fed only them,
  but `make final` builds release 1.0 with them.
* Hold at the fast corner is met by only 0.009 ns in both modes, in build D
  and in release 1.1 (u_image_store/bank_a_write_data[26] to u_image_bank1
  A_DIN[26], which the ECO does not touch). Release 1.0's ECO repairs hold to
  0.03 ns on the nominal extraction, and sign-off's fast corner, with minimum
  RC, takes most of that margin. Release 1.1's ECO times itself on
  sign-off's parasitics, but repairs only below zero.
* The clk_core skew of 0.534 ns leaves 0.066 ns to the target, and
  u_beam_table's clock pin found no tap in its window, so it stays on its own
  leaf.
* Two mutants survive with written reasons: gridder queue_data and
  column_pass image_complete_channel_zero without reset, both read only
  behind their valid flags.
* The launch-rule and gated-clock probes reach inside the design, so they run
  in `make bench` (and CI), not in sign-off's bench.

The design is flat, so there is no flat timing across levels to check.

## RTL freeze

Release 1.1 leaves rtl/ and tb/ as they are. Its change to clock_reset and
the bench's new run are patches in eco/, which make applies to a copy under
build/baghlan_bf_resync, and the locked files hold release 1.0's rtl/.

The RTL was frozen at commit b99f8e7. One change followed, commit a125296,
for the specification's launch rule: beam_output's written_pointer and
entries, and control_registers' antenna_count, could change at a divided
clock's rising edge, which the bench's launch-rule probe showed. Equivalence,
gate simulation, mutants and coverage ran again in the closing run. The
outline is frozen with the RTL: die 2361.12 x 1591.38 um, core 2310.24 x
1538.46 um (the specification, section Floorplan), and the locked limits
hold the die area as a goal.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/baghlan_bf.toml` signs release 1.0
off, and from `signoff run signoff/baghlan_bf_resync.toml` release 1.1.
It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, make,
GNU patch for release 1.1's copy of the sources, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the
OpenROAD flow platform data in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/baghlan_bf.toml --only
lock,design,bench,coverage,mutants` on release 1.0's RTL, `signoff run
signoff/baghlan_bf_resync.toml --only lock,design,bench` on release 1.1's
patched copy of the sources (`make eco-function`), the bench's runs with its
probes inside release 1.0's RTL (`make bench`), the flow through detailed
placement with its timing, floorplan and scan chain checks (`make ci-flow`),
`signoff run --early` on the placed database (`make early`), and the
self-tests of the project's layout and pin order checks (`make
check-layout-selftest check-pins-selftest`). From a clean checkout with an
empty HOME it took 14.3 minutes at four threads on this project's machine,
with nothing else running (commit ec15c90), of which the release 1.1 bench
took 44 s.

Release 1.0's design is built with `make final`: synthesis, scan, floorplan
with the pin order of flow/baghlan_bf/pin_order.txt, placement, clock trees
balanced in both modes, global routing with hold repair, detailed routing
with antenna repair and fill, two rounds of the hold, setup and electrical
ECO on the extracted routed database, and the final database, netlist, SPEF
and GDS in build/baghlan_bf. At eight threads build D of the third closing
run took 84 minutes of stage time alone on this project's machine.

Release 1.1 is built on that database with `make eco-final`
(flow/baghlan_bf/resync.mk). It applies the patches in eco/ to a copy of rtl/
and tb/ under build/baghlan_bf_resync, synthesizes the copy with release 1.0's
synthesis script, runs flow/baghlan_bf/eco_resync.tcl on release 1.0's final
database (the restart gates of u_clock_reset and the removal of the clk_core
delay buffers that drive nothing, with no start cell moved), routes the
touched nets and refills with flow/lib/eco_route.tcl, times the result in
each mode and corner on sign-off's own parasitics, with a hold repair where
one is needed (flow/baghlan_bf/eco_resync_timing.tcl), and writes the final
database, netlist, SPEF, GDS and the netlist difference
(build/baghlan_bf_resync/netlist_diff.txt).

`make signoff` builds both. It runs `signoff run signoff/baghlan_bf.toml`
while the ECO is built and then `signoff run signoff/baghlan_bf_resync.toml`
(`SIGNOFF_FLAGS=--record` records both configurations' figures), then,
whatever the verdicts, the project's own checks on release 1.0's database
(`make project-checks`, with the divider-phase simulation's single pulses
only, since release 1.0 fails its pairs) and on release 1.1's (`make
eco-checks`, every case), and fails if any of them failed. From an empty
build folder at eight threads it took 169 minutes (run F). The project's
own checks are these:

| check | target | what it measures |
|---|---|---|
| scripts/check_clocks.tcl | check-clocks | insertion from the port, skew within each tree and at crossing registers, clock pin slew, and in shift mode the spread of the four trees' means, at every corner in both modes |
| scripts/crossing_report.tcl | crossing-report (check-crossings) | worst setup and hold of each direction between clk_core and the divided clocks, and in shift mode between their trees, at three corners; every multicycle path with its reason (there are none); writes crossing_report.txt beside the database |
| scripts/check_tm2.py | check-tm2 | TopMetal2 spacing by TM2.bR on the GDS; reports that it finds no TopMetal2 |
| scripts/check_floorplan.py | check-floorplan-final | utilization, keep-outs, pin order against the pin order file, macro orientation, routing layers and the scan chains |
| checks/netlist/four_state.py | check-four-state | Icarus four-state simulation; no control output unknown after reset |
| checks/netlist/divider_phase.py | check-divider-phase | divider phase and closed ports after div_sync at start-up, after agreeing and phase-changing pulses in mid-traffic, and after 16 pairs of pulses 1 to 13 core cycles apart (`DIVIDER_CASES=single` or `double` runs one group), on the final netlist at zero delay and with SDF at the slow and fast corners |
| checks/netlist/scan_shift.py | check-scan-shift | a pattern through every chain at 25 MHz in shift mode, out after exactly its length |

`make check-selftest` feeds each of these checks a damaged input on which it
must fail. signoff/baghlan_bf.sources.toml, the drop analysis's feed points,
is generated by `make power-sources` from the floorplan.

`make views` builds the hand-off views from release 1.1's final database into
build/baghlan_bf_resync/views (GDS, LEF abstract, Liberty models at three
corners, scan netlist, nominal SPEF, stand-alone SDC for both modes) and
reads each back; `VIEWS_BUILD=build/baghlan_bf` gives release 1.0's. `make
views-selftest` damages each view and expects its read-back to fail. The
integration notes describe them.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route_global`, `make route`, `make eco`, `make timing`,
`make picture STAGE=...`, `make eco-sources`, `make eco-synth`,
`make cases` (regenerates tests/cases from the model) and `make model-test`.
Each flow stage saves its database and reruns only when the content of what
it reads has changed. `THREADS` pins the tool thread count.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top baghlan_bf; release 1.0's, frozen |
| tb/ | the top-level testbench and its run script, release 1.0's |
| eco/ | release 1.1's changes to rtl/ and tb/, as patches that make applies to a copy |
| designs/ | the design file of release 1.1's patched copy |
| model/ | the bit-exact reference model, the case generator and the model's tests |
| tests/cases/ | vectors written by model/generate_cases.py |
| constraints/ | func.sdc, shift.sdc, and func_scan.sdc for the scan ports in functional mode |
| flow/ | the Tcl flow library (lib/) and the block's setup, floorplan, clock and ECO files, with release 1.1's ECO (resync.mk, eco_resync*.tcl) |
| scripts/ | report parsing and the project's own layout and clock checks |
| checks/ | the netlist simulations, the checks' make fragments and their self-tests |
| signoff/ | the locked limits and the sign-off configurations of both releases |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run records, the table of runs and the layout picture |
