# Baghlan-BF

Baghlan-BF is a beam-forming E-field imager block in IHP SG13G2. For every
channel of every sample time it weights up to 128 antenna samples, grids them
onto a 16x16 aperture, takes a two-dimensional 16-point FFT to form the
complex sky field, and reads that field at BEAMS moving sky positions by
bilinear interpolation, giving 8+8-bit beams. It runs on a 144 MHz core clock
with on-block divide-by-2 and divide-by-4 clocks for its antenna and beam
ports and an asynchronous 25 MHz register port, and it is signed off flat as
one level, `baghlan_bf`, with ten kit SRAMs.

![Routed layout of the closing run, core 2310 x 1540 um](runs/routed_closing.png)

Release 1.0 is the commit that adds this paragraph, tagged v1.0. Its RTL,
constraints and flow are those of commit 7d1d4a5, and its closing database is
build D of the third closing run (run record "Third closing run, 2026-12-25"),
made by one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from an empty
build folder in a clean clone at 7d1d4a5. Sign-off gave SIGNOFF PASS (29
checks passed; frozen, rebuilt, levels, faults and record not applicable),
every project check passed, and `signoff run signoff/baghlan_bf.toml
--release` on the same build gave SIGNOFF PASS. signoff/pending is empty.
Commits after 7d1d4a5 change only records and documents. The RTL changed once
after the freeze, for the launch rule of the divided clocks (see RTL freeze).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| image time at the beam port | at most 256 core cycles | 256.00 | D, sign-off bench |
| latency, last sample to last beam word | at most 900 core cycles | 782, the same on the RTL and on both netlists since the launch-rule change | D, sign-off bench |
| beams per image | at least 96 | 96 (BEAMS = 96) | D, sign-off bench |
| bench runs on RTL and on both netlists | all pass | 16 of 16 items, gate simulation 22 of 22 | D |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | D |
| line and branch coverage | 90% | 99.7% and 98.9% | D |
| equivalence, RTL against netlist, crossings, structure | pass | pass | D |
| size | about 31,000 cells planned | 60,064 logic cells after synthesis (plan corrected) | D |
| utilization | 52% at about 1.5:1 | 52.9% placed; 54.5% on the final database, within the project's band of 3 points | CI placement, D |
| setup, every mode and corner | met | met; worst +0.317 ns (func, slow) | D |
| hold, every mode and corner | met | met; worst +0.009 ns (fast corner, both modes) | D |
| slew, capacitance and fanout | within Liberty | met; worst slew 0.551 ns against 0.595 ns, worst load 54.7 fF against 64 fF | D |
| insertion delay from the port | at most 3.0 ns | 2.629 ns worst in the functional mode (clk_core, slow); 2.710 ns in shift mode | D, check_clocks |
| skew within a domain | at most 0.6 ns | 0.535 ns (clk_core, slow), others at most 0.158 ns | D, check_clocks |
| skew at crossing registers | at most 0.6 ns | 0.245 ns worst (clk_core to clk_half, slow) | D, check_clocks |
| spread of the four trees in shift mode | none set | 0.179 / 0.054 / 0.053 ns (slow / typical / fast) | D, check_clocks |
| port skew | sign-off bar 1.2 ns in shift mode | met (0.316 ns) | D |
| crossings between clk_core and the divided clocks | met, no multicycle | met in 6 sessions; worst hold +0.271 ns (half tree to core tree, shift, fast); no multicycle path | D, crossing report |
| routing, antennas, DRC | clean | router checker 0, antennas 0, DRC 0 with the kit's main and extra rules (density not checked) | D |
| LVS | clean | pass, 12 of 12 items | D |
| power, workload on the final netlist | none set | 72.4 mW (typical corner), 22.6 mW of it in the clock | D |
| static IR drop, fed at the chip's TopMetal2 crossings | 3% per rail | VDD 0.14%, VSS 0.13% | D |
| TopMetal2 | none in the layout | 0 shapes, 0 violations of TM2.bR | D, check_tm2 |
| global route overflow | none | 0 | D |
| four-state reset, scan shift, divider phase | pass | pass; 8 chains, 6,430 flops, 3 lockup latches; divider phase at zero delay and with SDF at the slow and fast corners | D |

Run D is build D of the third closing run.

The records behind these figures are in [runs/](runs/): the table of runs in
runs/runs.csv, build D's sign-off figures in runs/signoff.csv, and the run
records of the baseline, the shift-mode tree balance, the routed ECO, the
first closing run and the second and third closing runs.

## What is closed and what is open

Closed: the specification, the interface specification, the design review
table, the integration notes, the reference model and its vectors, the RTL,
the bench, constraints for both modes, the flow from RTL to GDS with a
two-round ECO on the routed database, the hand-off views (`make views`), the
hand-written pin order, and the project's own checks.

Nothing stands in signoff/pending. The last open row, utilization of the
final database (55.0% in build A of the second closing run), closed in build
D at 54.5%. Its clock leaf buffers are buf_8 in place of buf_16, and each
SRAM's clock pins now move only to taps within the skew goal of the tree's
latest register, which keeps clk_core's skew at 0.535 ns (the run record
"Third closing run, 2026-12-25").

`signoff run signoff/baghlan_bf.toml --release` on build D's database, with
runs/signoff.csv recorded from it, gave SIGNOFF PASS (30 checks passed, record
among them) in 24 minutes. The DRC of a release run takes the kit's main rules
only, since the block has over 10,000 cells, and the extra rules passed in
build D's `make signoff`. The crossing report and the divider-phase simulation
ran on build D's database in `make signoff`. `make views` built every view
from it and read each back (LEF 160 pins and 223 shapes, each Liberty model
157 timing groups and 313 arcs, the SDC's 168 and 162 object queries all
matched, SPEF 72,714 of 72,909 nets annotated, the rest without loads), and
`make views-selftest` saw every read-back fail on its damaged view.

Weaknesses found while testing, not yet mended:

* In test mode an rst_n pulse shorter than the specification's 8 test_clk
  edges during a register read makes the core perform the read twice, and the
  port answers the next two accesses with the data of the one before (the
  design review, R-14). The bench applies exactly 8 edges in every cycle of a
  transfer and reads a different address after it. The one-edge case is seen
  only by a probe.
* A second div_sync within 12 core cycles of a phase-changing one can release
  the datapath in divider phase 1 or 2, which misaligns the gridder's slot
  lookup (seen in a scratch simulation of clock_reset). The neighbors' rule
  sends no such pulse.
* The Liberty models of the views carry no arcs for the ant_*, beam_*,
  scan_en, test_clk and test_mode ports, because the divided clocks start
  inside the block. Those interfaces must be timed flat (the integration
  notes, section Views).
* Three sg13g2_buf_16 delay buffers of the clk_core tree drive no load in
  build D (delaybuf_11_clk_core, delaybuf_42_clk_core and
  u_image_bank0/delaybuf_22_clk_core). When an SRAM's clock pins move to
  another tap, the tree stage removes the buffer that drove them but not the
  chain ahead of it.
* Hold at the fast corner is met by only 0.009 ns in both modes in build D
  (u_image_store/bank_a_write_data[26] to u_image_bank1 A_DIN[26]). The ECO
  repairs hold to 0.03 ns on the nominal extraction, and sign-off's fast
  corner, with minimum RC, takes most of that margin.
* The clk_core skew of 0.535 ns leaves 0.065 ns to the target, and
  u_beam_table's clock pin found no tap in its window, so it stays on its own
  leaf.
* Two mutants survive with written reasons: gridder queue_data and
  column_pass image_complete_channel_zero without reset, both read only
  behind their valid flags.
* The launch-rule and gated-clock probes reach inside the design, so they run
  in `make bench` (and CI), not in sign-off's bench.

The design is flat, so there is no flat timing across levels to check.

## RTL freeze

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
SIGNOFF PASS from `signoff run signoff/baghlan_bf.toml` signs the design off.
It also uses Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, make, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2` with the
OpenROAD flow platform data in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/baghlan_bf.toml --only
lock,design,bench,coverage,mutants`, the bench's runs with its probes inside
the RTL (`make bench`), the flow through detailed placement with its timing,
floorplan and scan chain checks (`make ci-flow`), `signoff run --early` on the
placed database (`make early`), and the self-tests of the project's layout and
pin order checks (`make check-layout-selftest check-pins-selftest`). From a
clean checkout with an empty HOME it took 16.6 minutes at four threads on this
project's machine (commit d865dbf).

The whole design is built with `make final`: synthesis, scan, floorplan with
the pin order of flow/baghlan_bf/pin_order.txt, placement, clock trees
balanced in both modes, global routing with hold repair, detailed routing with
antenna repair and fill, two rounds of the hold, setup and electrical ECO on
the extracted routed database, and the final database, netlist, SPEF and GDS.
At eight threads build D of the third closing run took 84 minutes of stage
time, and its whole `make signoff` 153 minutes, alone on this project's
machine (build A of the second closing run, beside another build, 151
minutes of stage time). `make
signoff` then runs `signoff run signoff/baghlan_bf.toml` (`SIGNOFF_FLAGS=--record`
records its figures) and, whatever its verdict, the project's own checks
(`make project-checks`), and fails if either failed:

| check | target | what it measures |
|---|---|---|
| scripts/check_clocks.tcl | check-clocks | insertion from the port, skew within each tree and at crossing registers, clock pin slew, and in shift mode the spread of the four trees' means, at every corner in both modes |
| scripts/crossing_report.tcl | crossing-report (check-crossings) | worst setup and hold of each direction between clk_core and the divided clocks, and in shift mode between their trees, at three corners; every multicycle path with its reason (there are none); writes build/baghlan_bf/crossing_report.txt |
| scripts/check_tm2.py | check-tm2 | TopMetal2 spacing by TM2.bR on the GDS; reports that it finds no TopMetal2 |
| scripts/check_floorplan.py | check-floorplan-final | utilization, keep-outs, pin order against the pin order file, macro orientation, routing layers and the scan chains |
| checks/netlist/four_state.py | check-four-state | Icarus four-state simulation; no control output unknown after reset |
| checks/netlist/divider_phase.py | check-divider-phase | divider phase and closed ports after div_sync at start-up, after an agreeing and after a phase-changing pulse in mid-traffic, on the final netlist at zero delay and with SDF at the slow and fast corners |
| checks/netlist/scan_shift.py | check-scan-shift | a pattern through every chain at 25 MHz in shift mode, out after exactly its length |

`make check-selftest` feeds each of these checks a damaged input on which it
must fail. signoff/baghlan_bf.sources.toml, the drop analysis's feed points,
is generated by `make power-sources` from the floorplan.

`make views` builds the hand-off views from the final database into
build/baghlan_bf/views (GDS, LEF abstract, Liberty models at three corners,
scan netlist, nominal SPEF, stand-alone SDC for both modes) and reads each
back; `make views-selftest` damages each view and expects its read-back to
fail. The integration notes describe them.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route_global`, `make route`, `make eco`, `make timing`,
`make picture STAGE=...`, `make cases` (regenerates tests/cases from the
model) and `make model-test`. Each flow stage saves its database under
build/baghlan_bf/ and reruns only when the content of what it reads has
changed. `THREADS` pins the tool thread count.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top baghlan_bf |
| tb/ | the top-level testbench and its run script |
| model/ | the bit-exact reference model, the case generator and the model's tests |
| tests/cases/ | vectors written by model/generate_cases.py |
| constraints/ | func.sdc, shift.sdc, and func_scan.sdc for the scan ports in functional mode |
| flow/ | the Tcl flow library (lib/) and the block's setup, floorplan, clock and ECO files |
| scripts/ | report parsing and the project's own layout and clock checks |
| checks/ | the netlist simulations, the checks' make fragments and their self-tests |
| signoff/ | the locked limits and the sign-off configuration |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run records, the table of runs and the layout picture |
