Baghlan-BF integration notes
============================

Baghlan-BF takes the channelizer's antenna samples on its north edge, forms
96 tracked beams per image (124 on the derivative below) and hands them to
the detection block on its east edge, with a register port for the host on
the south edge. It is a hard block of 2361.12 by 1591.38 um with ten SRAMs,
signed off flat as one level, baghlan_bf. The chip carries two copies, one
per polarization. Both copies are identical and need no instance-specific
setting.

The figures in these notes come from the closing run, build D of the run
record "Third closing run, 2026-12-25" (commit 7d1d4a5). That build passed
sign-off (SIGNOFF PASS, 29 checks passed), and every one of the project's
own checks passed on it, the floorplan check's utilization band included
(54.5% on the final database against 52% within 3 points). This is release
1.0. The README (section What is closed and what is open) lists the
weaknesses that are still known. The items that matter at the chip level are
named below where they apply.

Release 1.1 is an ECO on release 1.0's database (run record "Release 1.1
ECO, 2026-12-25"). It changes only what a second div_sync does during a
resynchronization (section div_sync and the divided clocks), adds twelve
gates beside u_clock_reset near the southwest corner and removes thirteen
clk_core delay buffers that drove nothing. Pins, outline, placement and every
other cell stay as in release 1.0, and its slack, clock and drop figures
differ from build D's by a few picoseconds at most, as that record lists.

Release 1.2 is a power ECO on release 1.1's database (run record "Release
1.2 power ECO, 2026-12-26"). It gives 789 of the clk_core tree's leaf buffers
a smaller size in place, removes the hold buffer on scan_in[7] and one stage
of the reg tree's test_clk delay chain, and adds one delay cell at
u_control_registers/u_request_sync and two antenna diodes. The logic, pins,
outline and every cell's place stay as in release 1.1. The workload power
falls from 72.0 to 66.3 mW at the typical corner, and the clock figures that
the chip sees (insertion delay, skew within each domain) are release 1.1's
within a picosecond. The hand-off views of ``make views`` come from release
1.2's database.

Release 1.3 is a register handshake ECO on release 1.2's database (run record
"Register handshake across a reset, 2026-12-27"). It mends what a reset of
one side alone did to the register port (section Resets), adds four registers
and nine other cells beside u_control_registers and u_register_port, and ties
the reset of the port's held access high. Pins, outline and every other
cell's place stay as in release 1.2. Clock and power figures below are
release 1.2's unless said otherwise; release 1.3's are in its run record.

Release 1.4 is an SRAM seam and antenna ECO on release 1.3's database (run
record "Release 1.4 SRAM seam and antenna ECO, 2026-12-27"). It moves the
image banks of row 3 0.68 um south, so that they no longer touch the
transposes of row 2, adds an antenna diode to each net that logic drives
into an SRAM, and buffers 14 SRAM input pins. Logic, pins, outline and every
other cell's place stay as in release 1.3, and its clock figures are release
1.3's within 12 ps. The hand-off views of ``make views`` come from release
1.4's database.

The derivative at 124 beam slots, level baghlan_bf124, is a second product
beside releases 1.x, release 2.0. It has release 1.1's function, ports,
port budgets, clocks, register map and pin order, and an outline of its own.
Its detection block must take words at a higher rate (section Beam rate).
Every other figure in these notes belongs to releases 1.0 to 1.4 and holds
only for them: outline, pin positions, clock and power figures, scan chains
and views. The Baghlan-BF 2.0 integration notes give release 2.0's figures,
from its release run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - relation
     - inside the block
   * - clk_core
     - 144 MHz (6.944 ns)
     - the chip clock, shared with the channelizer and the detection block
     - the core tree, and on-block dividers for clk_half (72 MHz, antenna
       port) and clk_quarter (36 MHz, beam port)
   * - clk_reg
     - 25 MHz (40 ns)
     - asynchronous to clk_core
     - the register port tree
   * - test_clk
     - 25 MHz (40 ns)
     - scan only
     - every tree while test_mode is high

The constraints take an sg13g2_buf_8 driving each clock pin and an
sg13g2_buf_4 driving every other input, and 20 fF on every output. A weaker
driver or a heavier load at the chip level changes the figures below and
must be timed flat.

Each of the four trees starts at a root multiplexer that selects test_clk in
test mode. The dividers are clocked from the clk_core pin ahead of the root
multiplexers, and the tree stage balances the two divided trees against the
core tree, so all three reach their registers within a few tenths of a
nanosecond of each other.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the arrival at the registers' and SRAMs' clock pins, from the
clock pin of the block (clk_half and clk_quarter from clk_core), as the late
rise with the 5% late derate. The skew within each tree is in parentheses.
The figures are from the project's check_clocks on the final database of the
closing run (build D of the run record "Third closing run, 2026-12-25").
The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C). The targets are 3.0 ns of insertion and 0.6 ns of skew.

.. list-table::
   :header-rows: 1

   * - clock and tree
     - sinks
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - clk_core
     - 6272
     - 2.094 to 2.629 (0.535)
     - 1.396 to 1.771 (0.374)
     - 0.992 to 1.298 (0.305)
   * - clk_half
     - 52
     - 2.296 to 2.453 (0.158)
     - 1.482 to 1.608 (0.126)
     - 1.037 to 1.143 (0.106)
   * - clk_quarter
     - 46
     - 2.581 to 2.612 (0.031)
     - 1.661 to 1.719 (0.058)
     - 1.150 to 1.229 (0.080)
   * - clk_reg
     - 84
     - 0.755 to 0.771 (0.016)
     - 0.483 to 0.499 (0.016)
     - 0.331 to 0.347 (0.016)
   * - test_clk, core tree (shift)
     - 6272
     - 2.176 to 2.710 (0.535)
     - 1.442 to 1.816 (0.374)
     - 1.017 to 1.323 (0.305)
   * - test_clk, clk_half tree (shift)
     - 52
     - 2.409 to 2.567 (0.158)
     - 1.521 to 1.648 (0.126)
     - 1.040 to 1.147 (0.106)
   * - test_clk, clk_quarter tree (shift)
     - 46
     - 2.550 to 2.581 (0.031)
     - 1.612 to 1.670 (0.058)
     - 1.092 to 1.172 (0.080)
   * - test_clk, clk_reg tree (shift)
     - 84
     - 2.670 to 2.687 (0.016)
     - 1.675 to 1.691 (0.016)
     - 1.137 to 1.154 (0.016)

At the registers on either side of a crossing between clk_core and a divided
clock the worst skew was 0.245 ns (clk_core to clk_half, slow corner). In
shift mode delay buffers on the test_clk inputs of the clk_half, clk_quarter
and clk_reg root multiplexers stand in for the bypassed dividers, and the
four trees' mean arrivals lie within 0.179, 0.054 and 0.053 ns of each other
at the slow, typical and fast corners.

Clock budget at the chip level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the mean arrival of the interface's clock at
the block's registers, not from the clock pin. The mean is taken over every
register of the clock, each at the midpoint of its early and late arrival.
The sign-off's clocks check of the closing run measured these means, from
the block's clock pins:

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - port registers off the mean, slow (ns)
   * - clk_core
     - 2.352
     - 1.535
     - 1.078
     - 0.233
   * - clk_half
     - 2.341
     - 1.515
     - 1.061
     - 0.017
   * - clk_quarter
     - 2.503
     - 1.624
     - 1.141
     - 0.017
   * - clk_reg
     - 0.734
     - 0.469
     - 0.322
     - 0.011
   * - test_clk, shift, all trees
     - 2.446
     - 1.579
     - 1.095
     - 0.316

Release 1.2's smaller clk_core leaves and its shorter test_clk delay chain
move two of these means. In release 1.2 (its sign-off on the working build
folder, in the run record "Release 1.2 power ECO, 2026-12-26") clk_core's
mean is 2.395, 1.560 and 1.092 ns, and test_clk's is 2.484, 1.602 and 1.108
ns, at the slow, typical and fast corners. clk_half, clk_quarter and clk_reg
keep the figures above within a picosecond. The insertion and skew in the
table above also hold for release 1.2 within a picosecond, except for the
clk_reg tree in shift mode, which reaches its registers at 2.534 to 2.550,
1.590 to 1.607 and 1.080 to 1.096 ns. In shift mode release 1.2's four
trees' means lie within 0.022, 0.084 and 0.111 ns of each other.

The budgets assume that the chip clocks each neighbor's registers at the same
moment as the block's mean arrival. For clk_core this means that the chip's
tree should reach the block's clk_core pin earlier than the channelizer's
and the detection block's register clock pins by the block's mean insertion,
2.352 ns at the slow corner in release 1.0 and 2.395 ns in release 1.2. A clock tree tool can take this as the pin's
internal latency. Because clk_half and clk_quarter reach their registers
within 0.16 ns of clk_core's mean, one balance point serves all three clocks
of a copy. Both copies and both neighbors must be balanced to the same
point, because they all take div_sync on the same core edge.

We left no allowance for skew between the block and its neighbors in the
budgets, so whatever skew the chip leaves comes out of the neighbor's share.
If the block's registers are clocked s later than the neighbor's, an input
path from the neighbor gains s for setup but must be at least s long for
hold, because the minimum input delay is zero. An output path from the block
loses s of its outside share for setup and gains s for hold. For example, at
s = 0.3 ns the channelizer's ant_data must arrive within 6.5 ns of its own
clk_half edge and must not change within 0.3 ns of it. Note that the block's
mean insertion falls from 2.352 ns at the slow corner to 1.078 ns at the fast
corner, so a chip tree balanced at one corner must scale in the same way, or
the difference counts as skew at the other corners. The block's own clock
uncertainty (3% of each period for setup, 0.05 ns for hold) is used inside
the block and is not available to the chip.

clk_reg is asynchronous to clk_core. It needs no balance against the core
clock, and the register host's budgets count from clk_reg's own mean.

Port budgets
~~~~~~~~~~~~

These are the functional-mode budgets of the block's constraints. The
outside share is what the neighbor and the chip wiring may take, as an input
delay after the clock edge or as an output delay before the next one. Every
minimum is 0 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - outside share (ns)
     - of the period
   * - ant_valid, ant_first, ant_data[15:0]
     - in
     - clk_half
     - 6.2
     - 6.2 of 13.888
   * - ant_ready
     - out
     - clk_half
     - 6.2
     - 6.2 of 13.888
   * - beam_ready
     - in
     - clk_quarter
     - 13.9
     - 13.9 of 27.776
   * - beam_valid, beam_first, beam_sample_start, beam_data[31:0]
     - out
     - clk_quarter
     - 13.9
     - 13.9 of 27.776
   * - reg_req, reg_we, reg_addr[11:0], reg_wdata[31:0]
     - in
     - clk_reg
     - 16.0
     - 16 of 40
   * - reg_ack, reg_rdata[31:0]
     - out
     - clk_reg
     - 16.0
     - 16 of 40
   * - div_sync
     - in
     - clk_core
     - 3.472
     - half the period
   * - scan_in[7:0]
     - in
     - clk_core
     - 3.472
     - half the period
   * - scan_out[7:0]
     - out
     - clk_core
     - 3.472
     - half the period
   * - rst_n, reg_rst_n
     - in
     - asynchronous
     - none at the pin
     - bounded inside at 6.944 ns from the pin, no hold check
   * - test_mode, scan_en
     - in
     - static
     - held low
     - not timed

In functional mode scan_in reaches no register, and scan_out shows the last
flop of its chain, an ordinary clk_core register. Neither carries anything the
chip uses, but both are constrained so that no port is left open. test_clk
may be stopped in functional mode.

In shift mode every input but the clocks, test_mode, rst_n and reg_rst_n has
16 ns of the 40 ns test_clk period outside, and so has every output.
test_mode, rst_n and reg_rst_n are held high, and clk_core is timed at the
scan period too, for the two divider flops that stay on it.

Beam rate
---------

The block offers the words of an image in consecutive clk_quarter cycles,
BEAMS / 2 of them in the image's 64 cycles, and leaves the beam port idle for
the rest. The detection block must keep up with that on average. When it
holds beam_ready low while a word waits, the block falls behind by a lag of
that many cycles and makes it up in the port's idle cycles. With the antenna
port at full rate the figures are:

.. list-table::
   :header-rows: 1

   * - figure, in clk_quarter cycles
     - releases 1.0 to 1.2 (96 beams)
     - derivative (124 beams)
   * - words per image, of 64 cycles
     - 48
     - 62
   * - cycles in which beam_ready must be high, on average per 64
     - 48
     - 62
   * - lag made up per image
     - 16
     - 2
   * - longest lag that keeps every image within 900 core cycles
     - 29, or 28 after a lag of 59 that no pause of the input has followed
     - 15, or 14 after a lag of 45 that no pause of the input has followed
   * - longest lag that leaves the block unchanged (ant_ready high, and the
       latency back to its figure without backpressure once the lag is made
       up)
     - 58
     - 44

Within the latency row the images stay within the specification's 900 core
cycles from last sample to last word. Beyond it they are late by 4 core
cycles per cycle of lag until the lag is made up, and the antenna port is
not affected. Beyond the last row the block holds the first sample of an
image, and ant_ready falls at that image boundary (from a lag of 60 at 96
beams and 46 on the derivative, see below). At 128 antennas the antenna port
has no idle cycle, so the channelizer must then keep every sample that it
could not send for as long as it runs at full rate.

A lag of exactly 59 at 96 beams, or 45 on the derivative, is a case of its
own. In the workload test case's phase ant_ready stays high, but the block
keeps one sample more in its input queue for as long as the channelizer
sends at full rate, so once the lag is made up every image takes 4 core
cycles more (786 instead of 782 at 96 beams, 842 instead of 838 on the
derivative). While that lasts, a later lag keeps the images within 900 core
cycles only up to 28 at 96 beams and 14 on the derivative. The first pause
in the channelizer's samples, or a reset of the datapath, brings the latency
back. In the other phase such a lag lowers ant_ready.

For example, a detection block that holds beam_ready low for 8 cycles after
each image's last word works with releases 1.x, whose port is idle for 16
cycles per image. On the derivative it adds 6 cycles of lag per image, so
the k-th image after the detection block starts doing so has a lag of 6 k.
Image 3 takes 838 + 4 x 18 = 910 core cycles and is the first to pass 900.
Image 8 is the first with more than 44 cycles of lag (48), and ant_ready
first falls five images later, at the start of image 13 (the design review,
R124-5). That image needs
the image store slot of image 9, whose last beams still wait for the port to
take image 8's last word. The interface specification (section Beam port)
gives the rule, and the specification (section Derivative at 124 beam slots)
the derivation.

div_sync and the divided clocks
-------------------------------

The channelizer and the detection block divide the same chip clock, and the
three blocks must agree on which core edges are rising edges of the divided
clocks. They agree through the chip's div_sync pulse, which every copy also
takes. The rule shared with the neighbors is that the core clock edge after
the one that samples div_sync high is a rising edge of both clk_half and
clk_quarter.

div_sync is a pulse one clk_core cycle long, launched by a clk_core register
of the chip. It has half a core period (3.472 ns) from the mean clk_core
arrival to reach each copy, and it must be sampled by both copies and both
neighbors on the same core edge.

The chip must send div_sync after every release of rst_n, no earlier than
the fifth core edge after it. Until the first pulse the block keeps ant_ready
and beam_valid low, and STATUS bit 5 (synchronized) reads 0. A later pulse
that agrees with the block's phase changes nothing. A pulse that disagrees
makes the block drop the images in flight and take the new phase. The
datapath is held for 12 core cycles from the edge that sampled the pulse, the
ports then reopen, and the antenna input discards samples until the next
ant_first. Register accesses go on during this time, and table accesses
wait. RESYNC_COUNT counts every pulse that started or restarted such a
resynchronization, so the host clears the counters after start-up.

From the edge that samples a disagreeing pulse until the datapath reset
three core edges later, both ports still run in the old divider phase, so a
sample or word can be taken at an edge that the neighbors no longer have.
Such samples and words belong to the dropped images, but the image in flight
can reach the detection block with a word missing or without its beam_first,
so the detection block must discard words until the next beam_first.

Pulses may come at any spacing. From release 1.1 a pulse in the first three
cycles of a resynchronization, or a disagreeing one later in it, starts the
12 cycles again, so the block always comes out in the phase of the last
pulse that set one. A chip that sends div_sync more often than every 4 core
cycles keeps the block held, with table accesses waiting, until 12 cycles
after the last pulse. Release 1.0 could come out of a resynchronization in
the wrong phase when a second pulse followed the first within 12 cycles.

Resets
------

Both resets are low active, asynchronous at the pin, and may be asserted at
any time and alone. In functional mode rst_n is synchronized on clk_core for
assertion and release, and reg_rst_n asserts at once and releases through a
synchronizer on clk_reg. In test mode both act at once, without a clock.

.. list-table::
   :header-rows: 1

   * - port
     - minimum low time
     - resets
     - keeps
   * - rst_n, functional mode
     - 8 clk_core cycles (55.6 ns), with clk_core running
     - everything on clk_core, clk_half and clk_quarter, the dividers (held
       in phase 3), the written flags, pending swaps and the active table
       sets (both return to set 0), counters and configuration
     - the table contents and the clk_reg side
   * - rst_n, test mode
     - 8 rising edges of test_clk (320 ns)
     - the same, at once
     - the same
   * - reg_rst_n
     - 3 clk_reg cycles (120 ns), with clk_reg running
     - the register port on clk_reg
     - the held access (address, write flag and data) and everything on
       clk_core

The minimum of rst_n covers the two synchronizer stages, one cycle in which
the table enables fall, one to reset the core and one full clk_quarter
period. A shorter pulse in test mode can make the core perform a register
read twice, after which the port answers the next two accesses with the data
of the one before. For reg_rst_n the specification sets no test-mode length.

What a reset of one side does to the other:

* rst_n alone. The register port keeps its state. A request waiting for the
  core is served once the core is out of reset, and reg_ack rises only after
  that. An access in flight is answered once, and a read returns a value that
  the register held before or after the reset. A register write in flight
  may or may not be in effect afterwards, so the host writes its registers
  again after a core reset. A table write in flight is in effect. The antenna
  and beam ports stay closed until the next div_sync.
* reg_rst_n alone. reg_ack falls. An access in flight is performed once, as
  the host gave it, or not at all, without reg_ack, and the next access is
  answered with its own result. The port takes no new request before the
  fifth clk_reg edge after reg_rst_n rises.

No port accepts a transfer while the logic behind it is in reset. ant_ready
and beam_valid are low, and reg_ack does not rise.

The tables are SRAM and keep their contents over a reset, but not over a
power-up. A start-up takes these steps:

1. Hold rst_n and reg_rst_n low for their minimum times with clk_core and
   clk_reg running, test_mode and scan_en low.
2. Release both resets, in either order.
3. Send div_sync.
4. The host writes CONFIG and the tables and clears the counters (CONTROL
   bit 2). The ports are open once STATUS bit 5 reads 1.

Test mode
---------

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture
     - functional
   * - test_mode
     - 1
     - 1
     - 0
   * - scan_en
     - 1
     - 0 for one test_clk edge
     - 0
   * - test_clk
     - 25 MHz (40 ns)
     - one rising edge
     - may stop
   * - rst_n, reg_rst_n
     - 1
     - 1
     - as in Resets

With test_mode high every root multiplexer passes test_clk to its tree, the
dividers are bypassed and every reset synchronizer is bypassed, so each
domain takes its reset straight from its pin. rst_n and reg_rst_n must
therefore stay high while shifting, since a low clears the chains at once.
clk_core and clk_reg may keep running, because the root multiplexers keep
them out of the trees. The root multiplexers are plain sg13g2_mux2_2 cells
with no glitch protection, so test_mode should change only while test_clk
and the functional clocks are low. After test, the block needs the start-up
sequence of Resets, including div_sync.

Chains
~~~~~~

Full scan covers 6,430 of the 6,432 flops of releases 1.x. The derivative's
28 added output buffer entries add 448 flops, which its own chains take. The
two divider flops stay out of the chains. Every chain runs from scan_in[i] to
scan_out[i] and none inverts.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - trees, in shift order
     - lockup latches
   * - 0 to 6
     - 804 each
     - clk_core
     - none
   * - 7
     - 802
     - clk_reg 83, clk_half 51, clk_quarter 45, clk_core 623
     - 3, sg13g2_dllrq_1

Chain 7 passes a lockup latch at each change of tree (scan_lockup_7_0,
scan_lockup_7_1 and scan_lockup_7_2, each with RESET_B tied high). The latch
is transparent while the clock of the tree being left is low, so the next
tree takes a bit that has been stable for half a test_clk period whatever
the skew between the trees.

Shift and capture
~~~~~~~~~~~~~~~~~

To shift, test_mode, scan_en, rst_n and reg_rst_n are held high and test_clk
runs at 25 MHz. Counted from the mean arrival of test_clk, the tester may
change scan_in up to 16 ns after a rising edge, and the block drives scan_out
within 24 ns of the edge and holds it until the next one. A bit taken at
rising edge n appears on scan_out after edge n + L - 1, where L is the
chain's length, so it can be strobed before edge n + L. To capture,
scan_en goes low for one rising edge of test_clk. Every domain then captures
on test_clk, and the register port works because both sides of its
handshake run on the same clock. scan_en goes high again to unload.

The shift mode is timed with scan_en free, so the shift paths and the capture
paths between the trees are both checked at 25 MHz. In the closing run setup
and hold were met at every corner in shift mode, and the port skew was within
sign-off's 1.2 ns bar. The crossing report's worst shift-mode hold between
the trees was +0.271 ns (half tree into the core tree, fast corner).

The project's scan shift simulation (make check-scan-shift,
checks/netlist/scan_shift.py) traces every chain in the final netlist and
shifts a pattern through all eight at 25 MHz, with test_mode, scan_en, rst_n
and reg_rst_n high and clk_core and clk_reg running. Each pattern must come
out after exactly its chain's length. It passed in the closing run, with 8
chains, 6,430 flops and 3 lockup latches. The simulation uses the kit's
cell models with a fixed clock-to-output delay and no back-annotated timing,
so it shows the order and the connections of the chains, and the timing is
left to the shift-mode analysis. Capture is not simulated, and the project
generates no test patterns.

Pin order
---------

Every signal pin sits on the die edge that faces the neighbor it talks to. We
write the order by hand in flow/baghlan_bf/pin_order.txt, and the floorplan
stage places the pins exactly as that file gives them. Each row of the file
is one interface on one edge. It names the corner it is counted from, and its
pins follow in order from that corner at a fixed pitch, starting at the
row's offset. A position below is the distance along the edge from that
corner to the centre of the pin. The die is 2361.12 by 1591.38 um with its
origin at the southwest corner, so for a row counted from the southwest or
northwest corner the position is the pin's x or y coordinate.

Every pin is 0.20 um wide along the edge and 0.72 um deep into the block,
which meets the 0.144 um2 minimum area of Metal2 and Metal3. The north and
south pins are on Metal2 and lie on its tracks, every 0.48 um from the die's
west edge. The east and west pins are on Metal3 and lie on its tracks, every
0.42 um from the die's south edge. Every bus runs in ascending bit order away
from the corner, so bit 0 is the bit nearest the corner.

.. list-table::
   :header-rows: 1

   * - row
     - neighbor
     - edge
     - counted from
     - layer
     - width x depth (um)
     - pitch (um)
     - pins
   * - antenna
     - channelizer
     - north
     - northwest corner
     - Metal2
     - 0.20 x 0.72
     - 17.76
     - 19
   * - beam
     - detection block
     - east
     - southeast corner
     - Metal3
     - 0.20 x 0.72
     - 11.34
     - 36
   * - scan
     - chip scan access
     - south
     - southwest corner
     - Metal2
     - 0.20 x 0.72
     - 8.16
     - 16
   * - register
     - register host
     - south
     - southwest corner
     - Metal2
     - 0.20 x 0.72
     - 8.16
     - 81
   * - corner
     - clock, reset and test
     - west
     - southwest corner
     - Metal3
     - 0.20 x 0.72
     - 10.08
     - 6

The pitches are whole tracks (37 and 17 Metal2 tracks, 27 and 24 Metal3
tracks). The antenna row begins 49 um east of u_cal_table, clear of its halo,
and the antenna and register rows both end within 10 um of the west column's
east edge (820.02 um) without passing it. The beam row keeps more than a halo
(40 um) from the macro rows on either side of band B. The tables below were written from the pin
order file and must be rewritten with it.

Channelizer, north edge, counted from the northwest corner:

.. list-table::
   :header-rows: 1

   * - position
     - pins
     - from the northwest corner (um)
   * - 1
     - ant_valid
     - 491.04
   * - 2
     - ant_first
     - 508.80
   * - 3 to 18
     - ant_data[0] to ant_data[15]
     - 526.56 to 792.96
   * - 19
     - ant_ready
     - 810.72

Detection block, east edge, counted from the southeast corner:

.. list-table::
   :header-rows: 1

   * - position
     - pins
     - from the southeast corner (um)
   * - 1
     - beam_ready
     - 209.16
   * - 2
     - beam_valid
     - 220.50
   * - 3
     - beam_first
     - 231.84
   * - 4
     - beam_sample_start
     - 243.18
   * - 5 to 36
     - beam_data[0] to beam_data[31]
     - 254.52 to 606.06

Register host and scan chains, south edge, counted from the southwest
corner. The register row follows the scan row at the same pitch, with no gap
between them:

.. list-table::
   :header-rows: 1

   * - position
     - pins
     - from the southwest corner (um)
   * - 1 to 8
     - scan_in[0] to scan_in[7]
     - 29.76 to 86.88
   * - 9 to 16
     - scan_out[0] to scan_out[7]
     - 95.04 to 152.16
   * - 17
     - reg_rst_n
     - 160.32
   * - 18
     - clk_reg
     - 168.48
   * - 19
     - reg_req
     - 176.64
   * - 20
     - reg_we
     - 184.80
   * - 21 to 32
     - reg_addr[0] to reg_addr[11]
     - 192.96 to 282.72
   * - 33 to 64
     - reg_wdata[0] to reg_wdata[31]
     - 290.88 to 543.84
   * - 65
     - reg_ack
     - 552.00
   * - 66 to 97
     - reg_rdata[0] to reg_rdata[31]
     - 560.16 to 813.12

Clock, reset and test corner, west edge, counted from the southwest corner:

.. list-table::
   :header-rows: 1

   * - position
     - pin
     - from the southwest corner (um)
   * - 1
     - clk_core
     - 31.50
   * - 2
     - test_clk
     - 41.58
   * - 3
     - test_mode
     - 51.66
   * - 4
     - scan_en
     - 61.74
   * - 5
     - rst_n
     - 71.82
   * - 6
     - div_sync
     - 81.90

The root muxes of clk_core and the divided clocks sit in the core row level
with clk_core, and the clk_reg root mux sits in the bottom row below clk_reg,
so moving either pin in the file moves its root with it. The project's
floorplan check holds the placed and the final database to the file: each pin
on its row's edge and layer, at its width and depth, in the file's order from
the row's corner and at the row's offset and pitch.

The second copy
~~~~~~~~~~~~~~~

We recommend placing the second copy in the same orientation as the first
(R0). Both copies then have the pin order above, with bit 0 of every bus at
the same end and the clock, reset and test pins at the southwest corner, so
the channelizer, the detection block and the register host connect to the two
copies in the same way, and the block's own pin check holds for both.

A copy mirrored about the vertical axis (MY) takes every x coordinate to
2361.12 um minus x. Its north and south rows then run from the northeast and
southeast corners, so along those edges the order from west to east is
reversed: ant_valid lies 491.04 um from the northeast corner, 1870.08 um from
the copy's west edge, and ant_ready lies west of it. The east and west edges
swap, so the beam pins face west, still counted from the south, and the
clock, reset and test pins move to the east edge at the southeast corner.
The chip would then need a second pin order for the channelizer and the
register host, a detection block on the west side of that copy, and clock
and reset feeds to the southeast corner. Nothing inside the block depends on
the orientation, but the pin check only knows the order above, so a mirrored
copy's order would have to be checked in the chip's own flow.

Power
-----

The block has one supply, VDD at 1.2 V, and its ground VSS. Its supply pins
are the TopMetal1 straps of its grid, which run north to south, and the
TopMetal1 sides of its supply ring. The straps are 2.2 um wide, with each
rail repeating every 75.6 um, so VDD and VSS alternate every 37.8 um.

.. list-table::
   :header-rows: 1

   * - net
     - shapes on TopMetal1
     - x of the centre lines (um)
     - width (um)
   * - VDD
     - 31 straps
     - 49.21 to 2317.21, every 75.6
     - 2.2
   * - VDD
     - outer ring, west and east sides
     - 11.44 and 2349.68
     - 5.0
   * - VSS
     - 30 straps
     - 87.01 to 2279.41, every 75.6
     - 2.2
   * - VSS
     - inner ring, west and east sides
     - 18.44 and 2342.68
     - 5.0

The layout has no TopMetal2, which is left to the chip. The chip's TopMetal2
straps are expected to run east to west across the block, VDD and VSS
alternating, with each rail repeating every 200 um, and to drop to every
TopMetal1 pin of the same rail that they cross. The block's static drop
analysis feeds the grid at exactly those crossings, with the straps at these
heights:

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
     - 176.46 to 1376.46, every 200
     - 7
     - 224 (7 straps by 32 TopMetal1 pins)

The first VDD strap lies 50 um above the core's south edge (26.46 um), and
the rails alternate every 100 um from there. The feed points are in
signoff/baghlan_bf.sources.toml, which make power-sources writes from the
floorplan database (scripts/power_sources.py takes another pitch if the
chip's grid differs). The analysis takes each crossing as an ideal source, so
it assumes no strap width and no drop in TopMetal2. The chip can choose the
width, and the drop along its own straps belongs to its share. The figure
below holds only with straps at 200 um per rail or closer, crossing every
TopMetal1 pin of their rail. Straps at the same pitch but at other heights
were not analysed.

The limit is 3% of 1.2 V (36 mV) on each rail, from the chip's supply to any
cell, and the levels' drops add. This is the block's share in the closing
run of release 1.0, a static analysis at the workload's average power of
72.4 mW (typical corner). Release 1.2 draws 66.3 mW and drops less, as its
run record gives:

.. list-table::
   :header-rows: 1

   * - rail
     - limit
     - block, closing run
     - left for the chip
   * - VDD
     - 36 mV (3%)
     - 1.65 mV (0.14%)
     - 34.35 mV (2.86%)
   * - VSS
     - 36 mV (3%)
     - 1.51 mV (0.13%)
     - 34.49 mV (2.87%)

The worst points lie in band A, near (1568.9, 982.3) um on VDD and
(1568.9, 979.4) um on VSS. Each copy draws about 60 mA at that power, so the
two copies take 145 mW. Dynamic drop was not analysed.

Power with each SRAM access counted once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power figures above and in the run records are sign-off's. Its power tool
takes each SRAM port's enable and read or write enable as independent,
although the wrapper drives both from one signal, so it counts only an eighth
to a quarter of the macros' access energy. For the chip's supply budget we
estimate the block's power with each access counted once at the energy of the
kit's SRAM view and everything else as sign-off reads it, at the typical
corner on the workload with clk_core at 144 MHz (run record "SRAM access
power, 2026-12-26"). These are estimates, not sign-off figures:

.. list-table::
   :header-rows: 1

   * - release
     - sign-off's figure
     - SRAM access, sign-off / counted once
     - estimate, one copy
     - estimate, two copies
   * - 1.2 (run G)
     - 66.3 mW
     - 3.4 / 15.6 mW
     - 78.5 mW
     - 157.0 mW
   * - 2.0 (run J2)
     - 67.6 mW
     - 3.4 / 15.6 mW
     - 79.8 mW
     - 159.6 mW

Sign-off's figure for 2.0 is its release run's (67.62 mW), and its access
power is the record's, counted on the derivative's workload, which the
release leaves as it was. At the estimate a copy of release 1.2 draws about
65 mA. The
drop analysis above was not repeated at that power, and the sign-off goals
stay in the tool's terms.

Where the chip's TopMetal2 straps or other TopMetal2 shapes are wider than
5 um, they must keep 5 um to their neighbors where they run side by side for
more than 50 um (the kit's TM2.bR). The block adds no TopMetal2 of its own to
that check. The project's check_tm2 found no TopMetal2 shape in the GDS of the
closing run.

Keep-outs and halos
-------------------

The die is 2361.12 by 1591.38 um (3.757 mm2) with its origin at the
southwest corner, and the core is 2310.24 by 1538.46 um at (25.44, 26.46) um.
The outline is frozen and is held by the sign-off configuration.

The block routes signals on Metal2 to Metal5 and uses Metal1, Metal5 and
TopMetal1 for its grid. Its LEF abstract obstructs Metal1 to Metal5 and
TopMetal1 over the whole outline, so the chip may route over the block on
TopMetal2 only, its supply straps included. TopMetal2 signals over the block
must leave room for the supply straps that the drop figure assumes (see
Power).

The margin between the core and the die edge is 25.44 um on the east and
west and 26.46 um on the north and south. The west and east margins hold the
supply ring's TopMetal1 sides, two 5 um rails with 2 um between them, 4.5 um
outside the core, so they cover 8.94 to 25.44 um from the west and east
edges. The floorplan asks for a ring on Metal5 and TopMetal1, but the final
DEF of release 1.2 holds only the four TopMetal1 ring shapes and no Metal5
side, so the north and south margins hold no ring. Why the Metal5 sides are
missing was not looked into. The signal pins lie at the
die edge, 0.72 um deep, on Metal2 on the north and south edges and on Metal3
on the east and west edges, and the chip reaches them from outside the
outline. The floorplan defines no halo outside the outline and the block
needs none, because its margin keeps its cells and macros at least 25 um
from the edge. The chip's own spacing rules for hard blocks apply.

The GDS has no metal fill, and the sign-off DRC ran the kit's main and extra
rules without the density rules. The chip's fill and density check must
therefore cover the block.

For information, every macro has a halo of 40 um in which no placement row
and no cell lies, and the two macros of each row are 70 um apart. The macros
sit as follows, in um. Release 1.4 moves the image banks of row 3 0.68 um
south, so that they no longer touch the transposes of row 2.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - x
     - y, releases 1.0 to 1.3
     - y, release 1.4
   * - u_grid_buffer0/u_macro
     - R0
     - 860.02 to 1562.85
     - 1427.95 to 1564.92
     - 1427.95 to 1564.92
   * - u_grid_buffer1/u_macro
     - R0
     - 1632.85 to 2335.68
     - 1427.95 to 1564.92
     - 1427.95 to 1564.92
   * - u_transpose0/u_macro
     - MX
     - 860.02 to 1562.85
     - 793.80 to 930.77
     - 793.80 to 930.77
   * - u_transpose1/u_macro
     - MX
     - 1632.85 to 2335.68
     - 793.80 to 930.77
     - 793.80 to 930.77
   * - u_image_bank0/u_macro
     - R0
     - 860.02 to 1562.85
     - 656.83 to 793.80
     - 656.15 to 793.12
   * - u_image_bank1/u_macro
     - R0
     - 1632.85 to 2335.68
     - 656.83 to 793.80
     - 656.15 to 793.12
   * - u_image_bank2/u_macro
     - MX
     - 860.02 to 1562.85
     - 26.46 to 163.43
     - 26.46 to 163.43
   * - u_image_bank3/u_macro
     - MX
     - 1632.85 to 2335.68
     - 26.46 to 163.43
     - 26.46 to 163.43
   * - u_cal_table/u_macro
     - R0
     - 25.44 to 442.08
     - 1446.14 to 1564.92
     - 1446.14 to 1564.92
   * - u_beam_table/u_macro
     - R90
     - 25.44 to 144.22
     - 581.66 to 1366.14
     - 581.66 to 1366.14

Views
-----

``make views`` writes release 1.4's hand-off views into
build/baghlan_bf_sram/views/ from the final database and GDS of the SRAM
ECO, and reads each one back. ``make d124-views`` does the same for the
derivative, from release 2.2's final database into
build/baghlan_bf124_sram/views/.
Neither starts the flow. ``make views-selftest`` and ``make
d124-views-selftest`` then damage a copy of each view and expect every
read-back to fail on it. Nothing is committed, so the views must be built
again from the database that is finally signed off.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
     - read back
   * - GDS
     - baghlan_bf.gds
     - copy of 6_final.gds
     - KLayout: top cell, extent equals the LEF outline
   * - LEF abstract
     - baghlan_bf.lef
     - flow/lib/views.tcl
     - kit tech LEF in a fresh OpenROAD database; pins against the final
       database
   * - Scan netlist
     - baghlan_bf.v
     - flow/lib/views.tcl
     - linked in OpenSTA with the slow cell and SRAM Liberty
   * - SPEF, nominal
     - baghlan_bf.nominal.spef
     - flow/lib/views.tcl
     - OpenSTA, on the scan netlist, every loaded net annotated
   * - Liberty, slow/typical/fast
     - baghlan_bf_{slow,typical,fast}.lib
     - flow/lib/views_timing.tcl, a session a corner
     - OpenSTA, against the netlist's ports, arcs counted; on the
       derivative also each antenna and beam arc against flat timing
   * - SDC, func/shift
     - baghlan_bf.{func,shift}.sdc
     - flow/lib/views_sdc.tcl
     - OpenSTA, scan netlist, no unmatched object

The GDS contains the kit's cell and SRAM layouts, and in the closing run it
was DRC and LVS clean at sign-off. The netlist leaves out the fill cells
and keeps the antenna diodes, whose pins the SPEF names.

Both SDC files stand alone. They source nothing, and every port delay is a
number, given from a register clock pin inside the block that lies nearest
its clock's mean arrival (-reference_pin). They therefore read only against
the scan netlist, and the register they name can change from one build to the
next.

* The functional SDC describes the block's boundary in functional mode:
  clk_core and clk_reg on their pins, clk_half and clk_quarter generated at
  the outputs of their root multiplexers, test_mode and scan_en held low, the
  port budgets, and the bounds on the resets and on the crossings between
  clk_reg and the core clocks. For flat timing the chip takes over what lies
  inside the block, under each instance's path, and propagates clk_core, so
  that its latency from the chip's root through the block's tree is counted.
  The port delays are the budgets of the block alone. In flat timing the
  real paths of the neighbors take their place, and they are the figures to
  hand to the channelizer, the detection block and the register host.
* The shift SDC does the same for scan: test_clk on every tree, clk_core at
  the scan period for the divider flops, test_mode, rst_n and reg_rst_n held
  high, and every port at 16 ns on test_clk.

Liberty models
~~~~~~~~~~~~~~

Each Liberty model describes the block in functional mode at one corner.
It holds setup and hold arcs for the inputs, clock-to-output arcs for the
outputs, the clock tree insertion of clk_core and clk_reg (min and max
clock tree path) and the capacitance of every pin. scan_en, test_clk and
test_mode have no arcs.

The model writer relates an arc only to a clock that is defined on a port,
while clk_half and clk_quarter start at their root multiplexers inside the
block. Release 1.2's models are therefore written with the functional
constraints alone and carry no arcs for the ant_* and beam_* ports, so on
release 1.2 the antenna and beam interfaces must be timed flat, from the
netlist, the SPEF and the SDC.

The derivative's models carry those arcs. Its views session reads
constraints/views_divided.sdc after the functional constraints. That file
is for model writing only. It defines clk_half and clk_quarter again with
the clk_core pin added to their sources, stops the two copies at that pin
and sets both clocks propagated again. Every ant_* and beam_* arc is then
related to clk_core. A pin with three clocks gets no clock tree path from
the writer, so clk_core's pin group comes from a first model written with
the functional clocks alone, and the session stops if any other pin of the
two models differs.

Every such arc counts from the rising clk_core edge on which the divided
clock rises, which is every second core edge for the antenna port and every
fourth for the beam port. Liberty cannot say which edges these are, so the
chip's constraints must give the two interfaces their divided period. For
example, a generated clock on the instance's clk_core pin (``-divide_by 2``
or ``-divide_by 4``, ``-add``), in the phase of the neighbors' divided
clocks, can time the antenna and beam ports while clk_core's arcs are
false-pathed for them. Timed against clk_core alone, each of these arcs
would be checked at every core edge.

For each corner the views compare every antenna and beam arc with flat
timing of the same port on the scan netlist with the SPEF and the functional
constraints (read-back compare_arcs). The flat figure of an input is the
worst, over the registers it reaches, of its data delay from the pin less
the capture clock's latency from the clk_core pin, plus the register's setup
or hold time. That of an output is its arrival from the clk_core edge at
the constraints' 20 fF load. Under the writer's own conditions (no driving
cells, no derates) every setup and hold arc must agree with flat timing
within 0.005 ns, and every clock-to-output arc must not be earlier. The
table gives the worst port of each interface and kind as model / flat with
the functional constraints in full, from ``make d124-views`` on release 2.0's
final database (run J), with the worst port in parentheses:

.. list-table::
   :header-rows: 1

   * - arc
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

In that run the comparison passed at every corner. The setup and hold arcs
of the 19 inputs agreed with flat timing under the writer's conditions
within 0.005 ns. The writer builds each clock-to-output table from the
output driver's own delay table rather than from the routed net, and the
36 outputs' arcs came out at most 0.089, 0.057 and 0.037 ns later than
flat timing at the slow, typical and fast corners. The differences in the
table come from what the models leave to the chip:

* The constraints' derates (5% early and late) and the sg13g2_buf_4 and
  sg13g2_buf_8 drivers are not in the models. With them, flat timing needs
  up to 0.261 ns more setup or hold than the model (beam_ready setup at the
  slow corner), and the outputs arrive up to 0.143 ns later. The chip's own
  derates and drivers stand in for them.
* The writer gives each output one clock-to-output value, the latest. A
  hold check at the chip on ant_ready or a beam output therefore takes an
  arrival up to 0.303 ns later than the block's earliest flat one (slow
  corner, beam_data[12]; 0.206 typical, 0.133 fast), which is optimistic. The hold checks
  of these outputs and of the register port's outputs must be timed flat or
  be given that much margin.
* The models leave out the block's clock uncertainty, as the port budgets
  do.

The views have these further known limits:

* The kit's extraction rules hold a single process corner, so the SPEF is
  nominal and the three Liberty models use nominal RC. The block's sign-off
  scales the wire capacitance per corner instead (547 pF at slow, 489 pF
  typical, 430 pF fast in the closing run), so the sign-off's slow corner
  sees 12% more wire capacitance than timing on the nominal SPEF does.
* The Liberty models are of the functional mode only.
* VDD and VSS appear in the Liberty models as plain pins, not as supply pins.
