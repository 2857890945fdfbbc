# Baghlan-BF

Baghlan-BF is a beam-forming E-field imager block in IHP SG13G2. For every
channel of every sample time it weights up to 128 antenna samples, grids them
onto a 16x16 aperture, takes a two-dimensional 16-point FFT to form the
complex sky field, and reads that field at BEAMS moving sky positions by
bilinear interpolation, giving 8+8-bit beams. It runs on a 144 MHz core clock
with on-block divide-by-2 and divide-by-4 clocks for its antenna and beam
ports and an asynchronous 25 MHz register port, and it is signed off flat as
one level, `baghlan_bf`, with ten kit SRAMs. Releases 1.x carry 96 beam
slots. Release 2.0, the derivative at 124 beam slots (level
`baghlan_bf124`), has its own outline and is signed off beside them.

![Routed layout of release 1.2, core 2310 x 1540 um](runs/routed_release_1_2.png)

![Routed layout of release 2.0, core 2349 x 1565 um](runs/routed_release_2_0.png)

## Status

Release 1.3 is the hand-off of the 96-beam block, a register handshake ECO
on release 1.2's final database. Releases 1.0 to 1.2 and 2.0 break the
register handshake when one side is reset alone: after reg_rst_n cuts a
table access that is waiting for its table cycle, the next access is
answered with the cut access's data and is never performed, reg_rst_n
clears the held access under a start edge of the core, and after rst_n the
port can take read data that the core is rewriting. Release 1.3 mends all
three with the change in eco/handshake_rtl.patch (the specification,
Register port and control registers and Resets): 12 cells and 48 rewired
pins on release 1.2's database, one delay cell from its timing stage, no
cell moved. Its sources, flow and configuration are those of commit
RELEASE_COMMIT. `make handshake-final` built it on release 1.2's database in
this session's build folder (run L, run record "Register handshake across a
reset, 2026-12-27"), in which `make final eco-final power-final` had first
rebuilt releases 1.0 to 1.2 from an empty folder to run G's database MD5s.
RELEASE_13_VERDICT

Release 2.1 is the derivative at 124 beam slots, baghlan_bf124, with the
same change, laid out again from its sources on its own outline, 2400.00 by
1617.84 um of die (3.883 mm2, the outline in its locked limits). Release
2.0 (commit e0f0fec, run J2) carries the handshake fault and is no longer
built by main; that commit rebuilds it. RELEASE_21_STATUS

The release notes, [doc/releases.rst](doc/releases.rst), give each release's
change, commit, run and known weaknesses, and the derivative's.

## Targets and results

Release 1.2 beside its start, release 1.1. Release 1.1's figures are from
runs E and F, release 1.2's from run G, whose databases equal those of the
same commit's first build on the working build folder.

| target | specification or release goal | release 1.1 (runs E and F) | release 1.2 (run G) |
|---|---|---|---|
| image time at the beam port | at most 256 core cycles | 256.00 | 256.00 |
| latency, last sample to last beam word | at most 900 core cycles | 782 | 782 |
| beams per image | at least 96 | 96 (BEAMS = 96) | 96 |
| bench runs on RTL and on both netlists | all pass | 17 of 17 items, gate simulation 24 of 24 | the same bench, 17 of 17, gate simulation 24 of 24 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 28 of 30 and 20 of 20; 99.8% and 99.1% | 28 of 30 and 20 of 20; 99.8% and 99.1% (the same sources) |
| equivalence, crossings, structure | pass | pass, against the patched RTL | pass, against the same RTL |
| frozen against the start | no cell moved | 12 cells added, 13 removed, 0 moved, 47 nets routed again | 789 resized, 1 added, 2 removed, 0 moved, 1,226 nets routed again (goals 896, 20, 2, 0, 2,000) |
| power, workload, typical corner | the release's goal: at most 67.0 mW | 72.04 mW, 22.24 mW of it in the clock | 66.33 mW (7.9% less), 16.93 mW in the clock |
| setup, every mode and corner | met, no lower than release 1.1 | +0.3166 ns worst (func, slow) | +0.3227 ns worst (func, slow) |
| hold, every mode and corner | met, no lower than release 1.1 | +0.0091 ns worst (fast, both modes) | +0.0231 ns worst (fast, both modes) |
| slew, capacitance and fanout | within Liberty | worst slew 0.551 ns against 0.595 ns, worst load 54.7 fF against 64 fF | the same |
| insertion delay from the port | at most 3.0 ns | 2.629 ns (clk_core, func, slow); 2.710 ns in shift mode | 2.628 ns; 2.709 ns |
| skew within a domain | at most 0.6 ns, clk_core no worse than release 1.1 | 0.534 / 0.374 / 0.305 ns (clk_core, slow / typical / fast), others at most 0.158 ns | 0.534 / 0.374 / 0.306 ns, others at most 0.158 ns |
| skew at crossing registers | at most 0.6 ns | 0.245 ns worst (clk_core to clk_half, slow) | 0.296 ns |
| clock pin slew, worst sink | within Liberty | 0.109 ns (slow) | 0.163 ns (u_interpolator/sum_row[23], slow) |
| spread of the four trees' means in shift mode | none set | 0.180 / 0.054 / 0.053 ns | 0.022 / 0.084 / 0.111 ns |
| crossings between clk_core and the divided clocks | met, no multicycle | worst setup +0.818 ns (clk_core to clk_half, slow), worst hold +0.271 ns (half tree to core tree, shift, fast) | +0.728 ns and +0.242 ns on the same paths |
| port skew | sign-off bar 1.2 ns in shift mode | 0.315 ns | 0.355 ns |
| routing, antennas, DRC, LVS | clean | router checker 0, antennas 0, DRC 0 (main and extra rules, density not checked), LVS 12 of 12 | the same |
| static IR drop, fed at the chip's TopMetal2 crossings | 3% per rail | VDD 0.12%, VSS 0.11% | VDD 0.11%, VSS 0.10% |
| utilization | 52% at about 1.5:1 | 54.5% | 54.2% |
| TopMetal2 | none in the layout | 0 shapes | 0 shapes |
| four-state reset, scan shift, divider phase | pass | pass; 8 chains, 6,430 flops, 3 lockup latches; 10 pulses and 16 pairs at zero delay and with slow and fast SDF | pass, the same cases |

Release 2.0 beside the derivative's first full pass (run H2), each from its
run:

| target | specification or goal | derivative, run H2 | release 2.0, run J2 |
|---|---|---|---|
| image time, latency, beams per image | at most 256, at most 900, at least 124 | 256.00, 838, 124 (BEAMS = 124) | 256.00, 838, 124 |
| bench, mutants, coverage | all pass; 26 of 30 and 14 of 20; 90% | 17 of 17, gate simulation 24 of 24; 28 of 30 and 20 of 20; 99.8% and 99.1% | 17 of 17, gate simulation 24 of 24; 28 of 30 and 20 of 20; 99.8% and 99.1% |
| cells at the first synthesis | at most 124,000 | 61,208 without buffers and ties | 61,208 (the same synthesis) |
| outline | die area at most 3.883 mm2 (locked); 52% at about 1.5:1 | core 2349.12 x 1564.92 um, 53.2% routed | the same outline, 53.0% routed |
| setup and hold, every mode and corner | met | +0.046 ns (func, slow), +0.011 ns (fast, both modes) | +0.081 ns (func, slow), +0.010 ns (fast, both modes) |
| power, workload, typical corner | goal at most 71.5 mW | 67.60 mW, 16.77 mW in the clock | 67.62 mW, 16.80 mW in the clock |
| insertion delay from the port | at most 3.0 ns | 2.813 ns (clk_core, func, slow); 2.926 ns in shift mode | 2.802 ns; 2.692 ns in shift mode |
| skew within a domain, at crossing registers | at most 0.6 ns | 0.491 / 0.306 / 0.231 ns (clk_core, slow / typical / fast); crossings 0.228 ns at most | 0.522 / 0.327 / 0.256 ns; crossings 0.219 ns at most |
| spread of the four trees' means in shift mode | none set | 0.194 / 0.028 / 0.038 ns | 0.210 / 0.037 / 0.032 ns |
| crossings between clk_core and the divided clocks | met, no multicycle | worst setup +0.892 ns, worst hold +0.316 ns | worst setup +2.079 ns (clk_core to clk_quarter, slow), worst hold +0.116 ns (half tree to core tree, shift, fast) |
| routing, antennas, DRC, LVS, static drop | clean; 3% per rail | clean; 0.17% | clean, DRC with the extra rules (density not checked); VDD 0.19%, VSS 0.15% |
| four-state reset, scan shift, TopMetal2 | pass | pass; 8 chains, 6,878 flops, 3 lockup latches; 0 TopMetal2 shapes | pass; the same chains; 0 TopMetal2 shapes |
| divider phase, zero delay and SDF at the slow and fast corners | pass | pass | every case passes; the fast corner's core probe reads 0.051 ns against the check's 0.050 ns tolerance, so the check fails |
| hand-off views, read back and self-tested | built and read back | not built | 9 views built, read back and self-tested (`make d124-views-selftest`) |

The records behind these figures are in [runs/](runs/): the table of runs in
runs/runs.csv, every configuration's sign-off figures in runs/signoff.csv,
and a run record for each run that decided something.

## What is closed and what is open

Closed: the specification, the interface specification, the design review
table, the integration notes, the reference model and its vectors, the RTL,
the bench, constraints for both modes, the flow from RTL to GDS with its ECO
on the routed database, release 1.1's resynchronization ECO, release 1.2's
power ECO, the hand-off views, the hand-written pin order, and the project's
own checks.

Release 2.0's closure, views and release run have landed, with the two
open items given under Status and its known weaknesses in the release notes.
Nothing stands in signoff/pending. Release 1.2 raises the worst hold from
+0.009 to +0.023 ns, because a smaller leaf delays the launching register of
release 1.1's worst hold path. The known weaknesses of every release, and
what release 1.2 leaves open (the buf_16 inside the clk_core tree, a faster
buffer on scan_in[7] that was not tried, the shift-mode spread of the trees
at the fast corner), are listed in the release notes.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS signs a release off, from `signoff run signoff/baghlan_bf.toml` for
release 1.0, `signoff/baghlan_bf_resync.toml` for release 1.1,
`signoff/baghlan_bf_power.toml` for release 1.2 and
`signoff/baghlan_bf124.toml` for the derivative. It also uses Yosys (with
read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), Python 3 with NumPy, make, GNU patch for the
patched copies of the sources, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`
with the OpenROAD flow platform data in `$FLOW_HOME/platforms/ihp-sg13g2`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, `signoff run signoff/baghlan_bf.toml --only
lock,design,bench,coverage,mutants` on release 1.0's RTL, `signoff run
signoff/baghlan_bf_resync.toml --only lock,design,bench` on the patched copy
of the sources that releases 1.1 and 1.2 share (`make eco-function`), the
bench's runs with its probes inside release 1.0's RTL (`make bench`), the
flow through detailed placement with its timing, floorplan and scan chain
checks (`make ci-flow`), `signoff run --early` on the placed database (`make
early`), and the self-tests of the project's layout and pin order checks.
Beside that, with its own log, it runs the derivative's part: `signoff run
signoff/baghlan_bf124.toml --only lock,design,bench` (`make d124-bench`),
its flow through detailed placement with the same timing, floorplan and
chain checks (`make d124-ci-flow`) and `signoff run --early` on its placed
database (`make d124-early`).
From a clean clone of commit e0f0fec with an empty HOME, both parts passed in
16.9 minutes at four threads each, beside release 2.0's sign-off runs (18.9
minutes at d903a53 beside its flow).

Each release builds on the one before:

| target | builds | in |
|---|---|---|
| `make final` | release 1.0: synthesis, scan, floorplan, placement, clock trees, routing, the routed-database ECO, final database, netlist, SPEF and GDS | build/baghlan_bf |
| `make eco-final` | release 1.1: eco/ patches on a copy of the sources, the resynchronization edit on release 1.0's database (flow/baghlan_bf/resync.mk) | build/baghlan_bf_resync |
| `make power-final` | release 1.2: the leaf sizes probed and chosen in every mode and corner, the resize on release 1.1's database, routing, timing on sign-off's parasitics (flow/baghlan_bf/power.mk) | build/baghlan_bf_power |
| `make signoff` | all three, `signoff run` on each configuration while the next release is built, then the project's checks on all three databases side by side; fails if any of them failed | build/signoff |
| `make views` | the hand-off views from release 1.2's database, each read back (`VIEWS_BUILD=build/baghlan_bf_resync` for release 1.1's) | build/baghlan_bf_power/views |
| `make signoff-124` | release 2.0 from an empty build folder to GDS, then `signoff run signoff/baghlan_bf124.toml` and the project's checks on its database side by side; fails if either failed | build/baghlan_bf124, build/signoff, build/checks_124 |
| `make d124-views` | release 2.0's hand-off views from its final database, each read back, its Liberty models with arcs for the antenna and beam ports; `make d124-views-selftest` damages each and expects its read-back to fail | build/baghlan_bf124/views |
| `make power-breakdown` | power by group, unit and cell, and the slack of the cells that have a smaller size, from a sign-off run's workload activity (`BREAKDOWN_OF=baghlan_bf_power` for release 1.2) | build/baghlan_bf_resync/breakdown |

`SIGNOFF_FLAGS=--record` records the configurations' figures in
runs/signoff.csv, and `THREADS` pins the tool thread count. From an empty
build folder at eight threads it took 210 minutes (run G), of which release
1.0's build is 89 minutes and each sign-off run 51 to 57.
Each flow stage saves its database and reruns only when the content of what
it reads has changed.

The project's own checks, run by `make signoff` on every database:

| check | target | what it measures |
|---|---|---|
| scripts/check_clocks.tcl | check-clocks | insertion from the port, skew within each tree and at crossing registers, clock pin slew, and in shift mode the spread of the four trees' means, at every corner in both modes |
| scripts/crossing_report.tcl | crossing-report | worst setup and hold of each direction between clk_core and the divided clocks, and in shift mode between their trees, at three corners; every multicycle path with its reason (there are none) |
| scripts/check_tm2.py | check-tm2 | TopMetal2 spacing by TM2.bR on the GDS |
| scripts/check_floorplan.py | check-floorplan-final | utilization, keep-outs, pin order, macro orientation, routing layers and the scan chains |
| checks/netlist/four_state.py | check-four-state | Icarus four-state simulation; no control output unknown after reset |
| checks/netlist/divider_phase.py | check-divider-phase | divider phase and closed ports after div_sync, on the final netlist at zero delay and with SDF at the slow and fast corners (release 1.0 runs the single pulses only, since it fails the pairs that release 1.1 mends) |
| checks/netlist/scan_shift.py | check-scan-shift | a pattern through every chain at 25 MHz in shift mode, out after exactly its length |

`make check-selftest` feeds each of these checks a damaged input on which it
must fail, and `make views-selftest` damages each view and expects its
read-back to fail.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top baghlan_bf; release 1.0's, frozen |
| tb/ | the top-level testbench and its run script, release 1.0's |
| eco/ | release 1.1's changes to rtl/ and tb/, and the derivative's (beams124_*), as patches that make applies to a copy |
| designs/ | the design files of the patched copies, release 1.1's and the derivative's |
| model/ | the bit-exact reference model, the case generator and the model's tests |
| tests/cases/ | vectors written by model/generate_cases.py; the derivative's in tests/cases/beams124 |
| constraints/ | func.sdc, shift.sdc, and func_scan.sdc for the scan ports in functional mode |
| flow/ | the Tcl flow library (lib/) and the block's setup, floorplan, clock and ECO files, with the two ECO releases' make fragments; the derivative's block files and make fragment in flow/baghlan_bf124 |
| scripts/ | report parsing, the power breakdown and the project's own layout and clock checks |
| checks/ | the netlist simulations, the checks' make fragments and their self-tests |
| signoff/ | the locked limits and the sign-off configurations of the three releases and the derivative |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | run records, the table of runs and the layout pictures |
