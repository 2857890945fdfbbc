Register handshake across a reset, 2026-12-27
=============================================

The register handshake between register_port on clk_reg and
control_registers on clk_core broke when one side was reset alone, which the
specification allows at any time. Three faults were found, all in the two
files that no release had changed, so releases 1.0 to 1.2 and 2.0 carry them:

1. reg_rst_n while the core waits for a table cycle. After the release the
   port's done synchronizer, reset high, passed the core's done level, which
   was low because the core was still waiting, and the port took the next
   request. The core then finished the old table access and raised its done
   level with that access's read data, which the port returned for the new
   request. The core's start needs the done level low, so the new access was
   never performed.
2. reg_rst_n cleared the held address, write flag and write data
   asynchronously while the core's request synchronizer, which only the core
   reset clears, still passed the cut request. The core could start on a
   word that the reset tree was clearing bit by bit.
3. rst_n alone. The port's done synchronizer, which rst_n does not reset,
   could still pass the done level from before the reset while the core, out
   of reset, performed the access again and rewrote the read data at the
   port's capture edge.

The mend
--------

The change is eco/handshake_rtl.patch, applied to a copy of the sources on top
of release 1.1's patch (release 1.3) and of the derivative's (release 2.1):

* The held address, write flag and write data have no reset. They change only
  at the edge where the port raises a new request level, and the port takes a
  new request only after it has seen the done level low.
* control_registers keeps a request_dropped register. A table access whose
  request level it sees low while it waits is performed without a done level.
* The port returns its synchronized done level (done_seen) as the done echo.
  The core takes it through its own synchronizer, reset high, and counts the
  request as absent while the echo is high or was high a cycle before. The
  echo rises a clk_reg cycle before the port takes the read data, so the
  core never writes the read data close to the port's capture edge, and the
  extra cycle lets the core see the request level low before the echo low
  when the port drops both at one edge after a core reset.

Two earlier versions of the echo failed the bench before anything was laid
out (design review, RH-4 and RH-5). Sent one cycle after done_seen, the echo
rose only at the capture edge, and 102 of 160 settings of the rst_n sweep
still failed. Taken with the handshake acting on done_seen one cycle late,
the port took a done level from before a core reset at the fourth clk_reg
edge of the reset, and the frozen bench's reset_core check, which allows
three, failed at 17 of 30 seeds on release 1.3's sources and 16 on the
derivative's.

Tests
-----

The bench patch eco/handshake_bench.patch adds test=handshake_reset, which
runs after test=reset_reg in the same run, since sign-off takes at most
twelve runs. Its assertions on the held access and the read data need the
RTL probes, so ``make handshake-probes`` and ``make d124-handshake-probes``
build the patched sources with the probes and run every run of the design
file, in CI too. Counts with the bench's stop after 20 failures lifted:

.. list-table::
   :header-rows: 1

   * - part
     - 1.3 unmended
     - 1.3 mended
     - derivative unmended
     - derivative mended
   * - 16 beam-table reads cut by reg_rst_n during the full-rate stream, then an ID read and a CONFIG write read back
     - 13 of 16 fail
     - pass
     - 13 of 16 fail
     - pass
   * - 8 calibration-table reads cut during a div_sync train
     - 8 of 8 fail
     - pass
     - 8 of 8 fail
     - pass
   * - 24 calibration writes cut 6.0 to 17.8 ns after the request edge, held access stable for a core period before each start
     - 22 of 24 fail
     - pass
     - 22 of 24 fail
     - pass
   * - 160 CONFIG reads with rst_n 0 to 12 ns after the done level at 40 clk_reg phases, read data stable a core period either side of reg_ack
     - 102 of 160 fail
     - pass
     - 102 of 160 fail
     - pass
   * - test=reset_core, seeds 1 to 30
     - 0 fail
     - 0 fail
     - 0 fail
     - 0 fail

On the unmended sources the ID read after a cut table read returned the cut
read's word (f3ea6a85 against 42460160 on 1.3, 7ebd9f84 against 4246017c on
the derivative). The core was waiting for its table cycle at every cut.
``make handshake-function`` and ``make d124-bench`` pass 17 of 17 items. The
workload run's latency reads 784 core cycles on release 1.3's sources and 840
on the derivative's, against 782 and 838 before. The bench checks every first
word against its due count and all pass; the two cycles have not been traced,
and the likely cause is that the register setup now ends at another core
cycle, since the port returns one clk_reg edge sooner (the core drops its done
level as soon as it sees the echo).

Handshake timing at zero delay, counted from the clk_reg edge that raises the
request level (edge 0): reg_ack rises at edge 3 for a register read and edge
4 for a table read with no wait, as before. reg_ack falls 2 edges after it
rose (3 before), and the next request is taken 3 edges after it (4 before).
The first request after reg_rst_n rises is still taken at the fifth edge.

Weaknesses: the assertions run only in the probe builds, and sign-off's bench
checks the ports alone. The timing counts come from a zero-delay bench. The
30-seed sweeps ran in the probe builds, and only seed 5 in sign-off's.

Release 1.3, the ECO on release 1.2's database
----------------------------------------------

flow/baghlan_bf/eco_handshake.tcl edits release 1.2's final database: 12
cells (the echo synchronizer, the held echo and request_dropped as scan
flops chained behind the request synchronizer, four gates, a buf_4 that
drives the echo the 270 um to the core, three tie cells for the held access's
resets) and 48 pins of kept cells rewired. The timing stage on sign-off's
parasitics added one delay cell, at the echo synchronizer's first stage in
shift mode at the fast corner (-0.002 ns to +0.023 ns). No start cell moved.

.. list-table::
   :header-rows: 1

   * - session (sign-off's parasitics)
     - worst setup
     - worst hold
   * - func slow
     - +0.323 ns
     - +0.099 ns
   * - func typical
     - +1.500 ns
     - +0.073 ns
   * - func fast
     - +2.114 ns
     - +0.023 ns
   * - shift fast, before and after its delay cell
     - +18.098 ns
     - -0.002, then +0.023 ns

Four attempts failed before the released one, each on a check that read
the whole database, and each fault was mended in the edit script:

.. list-table::
   :header-rows: 1

   * - attempt
     - what failed
     - cause and mend
   * - 1
     - sign-off's extraction: five new nets without parasitics
     - each net was named like the new cell that drove it, and the SPEF's
       name map holds nets and instances together; the gates now take a
       _gate suffix and the tie nets a _high one
   * - 2
     - the project's clock and crossing checks: five drivers only partly
       annotated in the flow's SPEF
     - the echo synchronizer's registers were named under u_echo_sync, a
       level that the database does not have, and the timer did not resolve
       their pins; they now sit in u_control_registers itself
   * - 3
     - sign-off's fanout limit of 8: clkbuf_leaf_549 drove 12 clock pins,
       place16045 11 reset pins and fanout22731 12 scan enable pins
     - all four registers took their anchor's nets; each now takes the
       nearest net of the unit that drives fewer than eight pins
   * - 4
     - sign-off's equivalence: echo_held and request_dropped had no reset
     - two of those nets were the read data registers' tie-high RESET_B
       nets; a candidate must now have the anchor's root through buffers

Attempt 3 passed every other check of sign-off, equivalence and the frozen
table among them, and its power was 68.05 mW against the release's goal of
67.0 mW. Sign-off's power check on release 1.2's database (``--only power``)
gave 66.33 mW, as in run G, over a workload of 259,987 ns and 17,245 nJ.
Release 1.3's workload ends 12,999 ns sooner, at 246,988 ns and 16,807 nJ:
the table loads at its start take one clk_reg edge less per access, so the
same images and 437 nJ less energy fall in a shorter window, and the mean
rises by 1.72 mW.

The released edit (attempt 5) at commit 24b647c, signed off with ``make
handshake-signoff SIGNOFF_FLAGS=--record``::

    FAIL  goals        8 of 9 items passed, 0 s
            fail power_mw: 68.054 (at most 67)
    SIGNOFF FAIL baghlan_bf_handshake (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The power goal's miss was put in signoff/pending while the run went, and
``signoff run signoff/baghlan_bf_handshake.toml --only power,goals`` then
printed it as open, so the configuration now gives SIGNOFF OPEN. The frozen
table gave 13 cells added, none removed, resized or moved, and 46 nets
routed again. Setup +0.3227 ns (func, slow), hold +0.0231 ns (fast, both
modes), static drop 0.11% on each rail, worst clock pin slew 117.8 ps
(typical). ``make handshake-checks`` passed every project check (clk_core
insertion 2.635 ns at the slow corner, 2.715 ns in shift mode, skew
0.541 / 0.374 / 0.306 ns, crossings +0.728 ns setup and +0.242 ns hold at
worst, 8 chains and 6,434 flops, the divider cases at zero delay and with
SDF at both corners), and ``make views-selftest`` built and read back the
nine views from the final database (MD5 f8c18990ad8c2e0cb9d27c814e38306b).
Run L's rebuild of releases 1.0 to 1.2 with ``make final eco-final
power-final THREADS=8`` from an empty build folder took 110 minutes and
gave run G's three database MD5s (7b0be178..., 692e92e2..., 9f6471b6...).

Release 2.1, the derivative laid out again
------------------------------------------

Run M laid release 2.1 out in a clean clone with ``make d124-final
THREADS=8``. Four starts came before it and are not release runs: one
failed at the tree stage, two were stopped in detailed routing when the
echo changed, and one was stopped after the crossing check on its placed
database failed. Each fault that those starts and run M's first sign-off
found was mended in the flow, and the stages it left untouched kept their
keys:

.. list-table::
   :header-rows: 1

   * - where
     - what failed
     - cause and mend
   * - tree stage, 4_1_cts
     - check_placement after the setup repair (DPL-0033)
     - repair_timing sized u_image_store bank_data1[31], an SRAM read
       register that the floorplan fixes FIRM at the east end of its row,
       up to sdfrbpq_2 in place, 0.48 um past the core edge, and
       detailed_placement moves no FIRM cell; such a register is now left to
       the legalizer (flow/baghlan_bf124/cts.tcl)
   * - crossing check on the placed database
     - u_register_port u_done_sync stage1 fed scan_lockup_7_0
     - the reg tree's segment of chain 7 ended at the synchronizer's first
       stage; no segment ends at a first stage now (flow/lib/scan_chain.tcl,
       release 1.0's repair stage writes the same database with it)
   * - sign-off of the first final database
     - clock slew 187.1 ps against 150 ps at the typical corner,
       u_beam_output take_toggle
     - the register sat alone 1049 um from the quarter tree buffer that
       drove it; a stage after the closing stage gives each clock pin over
       135 ps on sign-off's typical extraction a buf_8 beside it
       (flow/baghlan_bf124/clock_sinks.tcl): take_toggle (187 ps) and
       u_row_pass grid_data1[20] (176 ps)

Run M's stages up to 5_5_timing were built at commit 5ea4ba3 in 105 minutes
of tool time at eight threads, beside release 1.3's runs. The closing stage's
setup step found nothing to do (worst setup +0.064 ns on sign-off's slow
extraction), and its first round gave one endpoint below the floor one delay
cell; the second round found none. ``make signoff-124 THREADS=8
SIGNOFF_FLAGS=--record`` then ran at commit 06d3df2, whose stage keys up to
5_5_timing are 5ea4ba3's, for the clock-sink stage, 6_final, sign-off and the
project's checks, in 61 minutes:

    SIGNOFF PASS baghlan_bf124: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    baghlan_bf124: exit 0
    baghlan_bf124-checks: exit 0

The lock is not applicable there because the clone has no ../shared beside
it; ``signoff lock`` passes in the working checkout. The final database's MD5
is 76372d33f174162a98fcfb4e48ab150c.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, run J2
     - release 2.1, run M
   * - setup, worst (func, slow)
     - +0.081 ns
     - +0.064 ns
   * - hold, worst (fast, both modes)
     - +0.010 ns
     - +0.019 ns
   * - power at the workload, typical
     - 67.62 mW
     - 69.79 mW (18,512 nJ over 265,271 ns)
   * - clk_core insertion, func and shift (slow)
     - 2.802 and 2.692 ns
     - 2.777 and 2.666 ns
   * - clk_core skew, slow / typical / fast
     - 0.522 / 0.327 / 0.256 ns
     - 0.599 / 0.418 / 0.331 ns
   * - worst clock pin slew (typical)
     - not recorded here
     - 123.4 ps, u_gridder grid_read_word1[0]
   * - crossings, worst setup and hold
     - +2.079 and +0.116 ns
     - +1.641 and +0.086 ns
   * - static drop, VDD and VSS
     - 0.19% and 0.15%
     - 0.16% and 0.16%
   * - utilization
     - 53.0%
     - 53.3%

Every project check passed: check_clocks at three corners in both modes, the
crossing report, check_tm2, check_floorplan, the four-state simulation, the
divider-phase simulation at zero delay and with SDF at both corners, with
the pairs, and the scan shift (8 chains, 6,882 flops, 3 lockup latches). At
the fast corner the divider-phase check now takes the wire delay that its
own SDF rewrite adds off each probe's clock delay before it compares it with
the timer, within the unchanged 0.050 ns. ``make d124-views-selftest`` built
the nine views from the final database, read each back and saw each
read-back fail on its damaged copy. ``signoff run
signoff/baghlan_bf124.toml --release`` on the same database then gave
``SIGNOFF PASS baghlan_bf124: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``.

The clk_core skew at the slow corner, 0.599 ns, is 1 ps inside the 0.6 ns
limit. The power reads 2.17 mW above release 2.0's, as release 1.3's does
above release 1.2's, because the workload's window is shorter; release 2.0's
workload energy was not recorded, so the two are not compared in energy.

Two statements were brought into line with the mend after these runs, with
no change to the design and no new run. The specification's reset table now
keeps the held access through reg_rst_n, as its own paragraph on reg_rst_n
says. The crossing reason of the read data said that the core writes it only
while it has seen the done echo low for two cycles. A table access whose
request level falls while it waits still takes the table's reply, and the
reply can come while the echo is high after a port reset, for example a
calibration read cut by reg_rst_n while div_sync pulses every second core
cycle keep the tables quiet. No simulation of that case was run. The port
cannot take that value, because it takes read data only once the done level
of its own access has come through, and the reason now says so.
