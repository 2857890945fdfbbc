# Baghlan-BF

Baghlan-BF is a beam-forming E-field imager block in IHP SG13G2. For every
channel of every sample time it weights up to 128 antenna samples, grids them
onto a 16x16 aperture, takes a two-dimensional 16-point FFT to form the
complex sky field, and reads that field at BEAMS moving sky positions by
bilinear interpolation, giving 8+8-bit beams. It runs on a 144 MHz core clock
with on-block divide-by-2 and divide-by-4 clocks for its antenna and beam
ports and an asynchronous 25 MHz register port, and it is signed off flat as
one level, `baghlan_bf`, with ten kit SRAMs. Releases 1.x carry 96 beam
slots. Releases 2.0 and 2.1, the derivative at 124 beam slots (level
`baghlan_bf124`), have their own outline and are signed off beside them.

![Routed layout of release 1.3, core 2310 x 1540 um](runs/routed_release_1_3.png)

![Routed layout of release 2.1, core 2349 x 1565 um](runs/routed_release_2_1.png)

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
24b647c. `make handshake-final` built it on release 1.2's database in
this session's build folder (run L, run record "Register handshake across a
reset, 2026-12-27"), in which `make final eco-final power-final` had first
rebuilt releases 1.0 to 1.2 from an empty folder to run G's database MD5s.
On its final database (MD5 f8c18990ad8c2e0cb9d27c814e38306b) the recorded
`signoff run signoff/baghlan_bf_handshake.toml` passed 29 checks, equivalence
with the mended RTL and the frozen table against release 1.2 among them, and
failed one: the release's power goal, 68.05 mW against 67.0 mW. The mended
handshake takes the workload's table loads one clk_reg edge sooner per access,
so the same images fall in a window 12,999 ns shorter, with 437 nJ less
energy than release 1.2's. The miss stands in signoff/pending, added while the
run was going, so that run printed SIGNOFF FAIL and the configuration now gives
SIGNOFF OPEN (`--only power,goals` marks the item open); release 1.3 is not
signed off. Every project check passed on its database (`make
handshake-checks`), and `make views-selftest` built the nine hand-off views
from it, read each back and saw each read-back fail on its damaged copy.

Release 2.1 is the derivative at 124 beam slots, baghlan_bf124, with the
same change, laid out again from its sources on its own outline, 2400.00 by
1617.84 um of die (3.883 mm2, the outline in its locked limits). Release
2.0 (commit e0f0fec, run J2) carries the handshake fault and is no longer
built by main; that commit rebuilds it. Run M built release 2.1 in a clean clone,
its stages up to 5_5_timing at commit 5ea4ba3 and the clock-sink stage,
6_final, sign-off and the project's checks with `make signoff-124 THREADS=8
SIGNOFF_FLAGS=--record` at commit 06d3df2, whose stage keys up to 5_5_timing
are 5ea4ba3's. It gave SIGNOFF PASS with 28 checks (the lock is not
applicable in a clone without ../shared beside it; `signoff lock` passes in
the working checkout), every project check passed, the divider-phase
simulation at the fast corner among them, and `make d124-views-selftest`
built, read back and self-tested its nine views. On the same database
`signoff run signoff/baghlan_bf124.toml --release` gave SIGNOFF PASS with 29
checks.

The release notes, [doc/releases.rst](doc/releases.rst), give each release's
change, commit, run and known weaknesses, and the derivative's.

## Targets and results

Release 1.3 beside its start, release 1.2. Release 1.2's figures are from
run G. Release 1.3's are from run L: `make handshake-final THREADS=8` and
`make handshake-signoff SIGNOFF_FLAGS=--record` at commit 24b647c, on
release 1.2's database rebuilt to run G's MD5, with `make handshake-checks`
on the same database.

| target | specification or release goal | release 1.2 (run G) | release 1.3 (run L) |
|---|---|---|---|
| image time at the beam port | at most 256 core cycles | 256.00 | 256.00 |
| latency, last sample to last beam word | at most 900 core cycles | 782 | 784 (the workload's register setup ends at another core cycle) |
| beams per image | at least 96 | 96 (BEAMS = 96) | 96 |
| bench runs on RTL and on both netlists | all pass | 17 of 17 items, gate simulation 24 of 24 | 17 of 17, gate simulation 24 of 24; handshake_reset and its probe build pass |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 28 of 30 and 20 of 20; 99.8% and 99.1% | 28 of 30 and 20 of 20; 99.8% and 99.1% |
| equivalence, crossings, structure | pass | pass, against release 1.1's patched RTL | pass, against the RTL with eco/handshake_rtl.patch |
| frozen against the start | no cell moved | 789 resized, 1 added, 2 removed, 0 moved, 1,226 nets routed again | 13 added, 0 removed, 0 resized, 0 moved, 46 nets routed again (goals 20, 0, -, 0, 200) |
| power, workload, typical corner | the release's goal: at most 67.0 mW | 66.33 mW, 16.93 mW in the clock, 17,245 nJ over 259,987 ns | 68.05 mW, 17.10 mW in the clock, 16,808 nJ over 246,988 ns; over the goal, listed in signoff/pending |
| setup, every mode and corner | met | +0.3227 ns worst (func, slow) | +0.3227 ns worst (func, slow) |
| hold, every mode and corner | met | +0.0231 ns worst (fast, both modes) | +0.0231 ns worst (fast, both modes) |
| insertion delay from the port | at most 3.0 ns | 2.628 ns (clk_core, func, slow); 2.709 ns in shift mode | 2.635 ns; 2.715 ns |
| skew within a domain | at most 0.6 ns | 0.534 / 0.374 / 0.306 ns (clk_core, slow / typical / fast), others at most 0.158 ns | 0.541 / 0.374 / 0.306 ns, others at most 0.158 ns |
| spread of the four trees' means in shift mode | none set | 0.022 / 0.084 / 0.111 ns | 0.022 / 0.084 / 0.111 ns |
| crossings between clk_core and the divided clocks | met, no multicycle | worst setup +0.728 ns (clk_core to clk_half, slow), worst hold +0.242 ns (half tree to core tree, shift, fast) | the same paths and figures |
| routing, antennas, DRC, LVS | clean | router checker 0, antennas 0, DRC 0 (main and extra rules, density not checked), LVS 12 of 12 | the same; worst clock pin slew 117.8 ps (typical) |
| static IR drop, fed at the chip's TopMetal2 crossings | 3% per rail | VDD 0.11%, VSS 0.10% | VDD 0.11%, VSS 0.11% |
| utilization | 52% at about 1.5:1 | 54.2% | 54.2% |
| four-state reset, scan shift, divider phase, TopMetal2 | pass | pass; 8 chains, 6,430 flops, 3 lockup latches; 10 pulses and 16 pairs at zero delay and with slow and fast SDF; 0 shapes | pass; 8 chains, 6,434 flops, 3 lockup latches; the same divider cases; 0 shapes |

Release 2.1 beside release 2.0, each from its run. Release 2.1's figures are
run M's: `make d124-final THREADS=8` in a clean clone, its stages up to
5_5_timing at commit 5ea4ba3, then `make signoff-124 THREADS=8
SIGNOFF_FLAGS=--record` at commit 06d3df2, whose stage keys up to 5_5_timing
are 5ea4ba3's, for the clock-sink stage, 6_final, sign-off and the project's
checks.

| target | specification or goal | release 2.0, run J2 | release 2.1, run M |
|---|---|---|---|
| image time, latency, beams per image | at most 256, at most 900, at least 124 | 256.00, 838, 124 (BEAMS = 124) | 256.00, 840, 124 |
| bench, mutants, coverage | all pass; 26 of 30 and 14 of 20; 90% | 17 of 17, gate simulation 24 of 24; 28 of 30 and 20 of 20; 99.8% and 99.1% | 17 of 17, gate simulation 24 of 24, handshake_reset and its probe build pass; 28 of 30 and 20 of 20; 99.8% and 99.1% |
| outline | die area at most 3.883 mm2 (locked); 52% at about 1.5:1 | core 2349.12 x 1564.92 um, 53.0% routed | the same outline, 53.3% routed |
| setup and hold, every mode and corner | met | +0.081 ns (func, slow), +0.010 ns (fast, both modes) | +0.064 ns (func, slow), +0.019 ns (fast, both modes) |
| power, workload, typical corner | goal at most 71.5 mW | 67.62 mW, 16.80 mW in the clock | 69.79 mW, 17.22 mW in the clock (the workload's window is shorter, as for release 1.3) |
| insertion delay from the port | at most 3.0 ns | 2.802 ns (clk_core, func, slow); 2.692 ns in shift mode | 2.777 ns; 2.666 ns in shift mode |
| skew within a domain | at most 0.6 ns | 0.522 / 0.327 / 0.256 ns (clk_core, slow / typical / fast) | 0.599 / 0.418 / 0.331 ns, others at most 0.211 ns |
| spread of the four trees' means in shift mode | none set | 0.210 / 0.037 / 0.032 ns | 0.260 / 0.073 / 0.026 ns |
| crossings between clk_core and the divided clocks | met, no multicycle | worst setup +2.079 ns (clk_core to clk_quarter, slow), worst hold +0.116 ns (half tree to core tree, shift, fast) | worst setup +1.641 ns (clk_core to clk_quarter, slow), worst hold +0.086 ns (half tree to core tree, shift, fast) |
| routing, antennas, DRC, LVS, static drop | clean; 3% per rail | clean, DRC with the extra rules (density not checked); VDD 0.19%, VSS 0.15% | router checker 0, antennas 0, DRC 0 with the extra rules (density not checked), LVS clean; VDD 0.16%, VSS 0.16% |
| four-state reset, scan shift, TopMetal2 | pass | pass; 8 chains, 6,878 flops, 3 lockup latches; 0 TopMetal2 shapes | pass; 8 chains, 6,882 flops, 3 lockup latches; 0 TopMetal2 shapes |
| divider phase, zero delay and SDF at the slow and fast corners | pass | every case passed; the check failed its clock-delay comparison at the fast corner (0.051 ns against 0.050 ns) | pass, with the check's rewrite offset taken off |
| hand-off views, read back and self-tested | built and read back | 9 views built, read back and self-tested | 9 views built, read back and self-tested (`make d124-views-selftest`) |

The records behind these figures are in [runs/](runs/): the table of runs in
runs/runs.csv, every configuration's sign-off figures in runs/signoff.csv,
and a run record for each run that decided something.

## What is closed and what is open

Closed: the specification, the interface specification, the design review
table, the integration notes, the reference model and its vectors, the RTL,
the bench, constraints for both modes, the flow from RTL to GDS with its ECO
on the routed database, release 1.1's resynchronization ECO, release 1.2's
power ECO, release 1.3's register handshake ECO, release 2.1, the hand-off
views, the hand-written pin order, and the project's own checks.

Open: release 1.3's power goal, listed in signoff/pending with its figure
and cause (see Status). Releases 1.0 to 1.2 and 2.0 stay buildable and carry the
register handshake fault. Release 2.0's flow and configuration are those of
commit e0f0fec, which rebuilds it; main now builds release 2.1 with `make
signoff-124`. The known weaknesses of every release are listed in the
release notes.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF
PASS signs a release off, from `signoff run signoff/baghlan_bf.toml` for
release 1.0, `signoff/baghlan_bf_resync.toml` for release 1.1,
`signoff/baghlan_bf_power.toml` for release 1.2,
`signoff/baghlan_bf_handshake.toml` for release 1.3 and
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
same on release 1.3's patched copy (`make handshake-function`) and its
bench's runs with the probes (`make handshake-probes`), the
bench's runs with its probes inside release 1.0's RTL (`make bench`), the
flow through detailed placement with its timing, floorplan and scan chain
checks (`make ci-flow`), `signoff run --early` on the placed database (`make
early`), and the self-tests of the project's layout and pin order checks.
Beside that, with its own log, it runs the derivative's part: `signoff run
signoff/baghlan_bf124.toml --only lock,design,bench` (`make d124-bench`),
the bench's runs with the probes (`make d124-handshake-probes`), its flow through detailed placement with the same timing, floorplan and
chain checks (`make d124-ci-flow`) and `signoff run --early` on its placed
database (`make d124-early`).
From a clean clone of commit f52852a with an empty HOME, both parts passed in
18.4 minutes at four threads each, beside the release 1.3 and 2.1 runs.

Each release builds on the one before:

| target | builds | in |
|---|---|---|
| `make final` | release 1.0: synthesis, scan, floorplan, placement, clock trees, routing, the routed-database ECO, final database, netlist, SPEF and GDS | build/baghlan_bf |
| `make eco-final` | release 1.1: eco/ patches on a copy of the sources, the resynchronization edit on release 1.0's database (flow/baghlan_bf/resync.mk) | build/baghlan_bf_resync |
| `make power-final` | release 1.2: the leaf sizes probed and chosen in every mode and corner, the resize on release 1.1's database, routing, timing on sign-off's parasitics (flow/baghlan_bf/power.mk) | build/baghlan_bf_power |
| `make handshake-final` | release 1.3: eco/handshake_rtl.patch on a copy of release 1.1's sources, the handshake edit on release 1.2's database, routing, timing on sign-off's parasitics (flow/baghlan_bf/handshake.mk) | build/baghlan_bf_handshake |
| `make signoff` | all four, `signoff run` on each configuration while the next release is built, then the project's checks on all four databases side by side; fails if any of them failed | build/signoff |
| `make views` | the hand-off views from release 1.3's database, each read back (`VIEWS_BUILD=build/baghlan_bf_power` for release 1.2's) | build/baghlan_bf_handshake/views |
| `make signoff-124` | release 2.1 from an empty build folder to GDS, then `signoff run signoff/baghlan_bf124.toml` and the project's checks on its database side by side; fails if either failed | build/baghlan_bf124, build/signoff, build/checks_124 |
| `make d124-views` | release 2.1's hand-off views from its final database, each read back, its Liberty models with arcs for the antenna and beam ports; `make d124-views-selftest` damages each and expects its read-back to fail | build/baghlan_bf124/views |
| `make power-breakdown` | power by group, unit and cell, and the slack of the cells that have a smaller size, from a sign-off run's workload activity (`BREAKDOWN_OF=baghlan_bf_power` for release 1.2) | build/baghlan_bf_resync/breakdown |

`SIGNOFF_FLAGS=--record` records the configurations' figures in
runs/signoff.csv, and `THREADS` pins the tool thread count. From an empty
build folder at eight threads it took 210 minutes for releases 1.0 to 1.2
(run G), of which release 1.0's build is 89 minutes and each sign-off run 51
to 57. `make final eco-final power-final` alone rebuilt the three databases
in 110 minutes (run L), and release 1.3's ECO stages took 18 minutes and its
sign-off 45.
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
| eco/ | release 1.1's changes to rtl/ and tb/ (resync_*), release 1.3's (handshake_*), and the derivative's (beams124_*), as patches that make applies to a copy |
| designs/ | the design files of the patched copies, release 1.1's, release 1.3's and the derivative's |
| model/ | the bit-exact reference model, the case generator and the model's tests |
| tests/cases/ | vectors written by model/generate_cases.py; the derivative's in tests/cases/beams124 |
| constraints/ | func.sdc, shift.sdc, and func_scan.sdc for the scan ports in functional mode |
| flow/ | the Tcl flow library (lib/) and the block's setup, floorplan, clock and ECO files, with the two ECO releases' make fragments; the derivative's block files and make fragment in flow/baghlan_bf124 |
| scripts/ | report parsing, the power breakdown and the project's own layout and clock checks |
| checks/ | the netlist simulations, the checks' make fragments and their self-tests |
| signoff/ | the locked limits and the sign-off configurations of the four releases and the derivative |
| doc/ | specification, interface, design review, integration notes, release notes |
| runs/ | run records, the table of runs and the layout pictures |
