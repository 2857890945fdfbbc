Baghlan-BF interface
====================

This is what the block's neighbors and its host see: the ports with their
timing, the register map, and the outcome wherever two requests meet on one
address or resource. Formats, scaling and the order of processing are given
in the specification. Everything here can be checked at the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk_core
     - in
     - 1
     -
     - southwest corner
     - 144 MHz core clock
   * - test_clk
     - in
     - 1
     -
     - southwest corner
     - 25 MHz scan clock
   * - test_mode
     - in
     - 1
     - static
     - southwest corner
     - 1 selects test_clk on every tree and bypasses the reset synchronizers
   * - scan_en
     - in
     - 1
     - test_clk
     - southwest corner
     - 1 shifts the scan chains
   * - rst_n
     - in
     - 1
     - asynchronous
     - southwest corner
     - core reset, low active
   * - div_sync
     - in
     - 1
     - clk_core
     - southwest corner
     - divider alignment pulse, one core cycle
   * - scan_in[7:0]
     - in
     - 8
     - test_clk
     - south, west end
     - scan chain inputs
   * - scan_out[7:0]
     - out
     - 8
     - test_clk
     - south, west end
     - scan chain outputs
   * - ant_valid
     - in
     - 1
     - clk_half
     - north
     - sample valid
   * - ant_first
     - in
     - 1
     - clk_half
     - north
     - antenna 0 of channel 0 of a sample time
   * - ant_data[15:0]
     - in
     - 16
     - clk_half
     - north
     - sample, real in [7:0], imaginary in [15:8]
   * - ant_ready
     - out
     - 1
     - clk_half
     - north
     - the block takes a sample
   * - beam_valid
     - out
     - 1
     - clk_quarter
     - east
     - beam word valid
   * - beam_first
     - out
     - 1
     - clk_quarter
     - east
     - word 0 of an image
   * - beam_sample_start
     - out
     - 1
     - clk_quarter
     - east
     - word 0 of a channel-0 image
   * - beam_data[31:0]
     - out
     - 32
     - clk_quarter
     - east
     - beam 2w in [15:0], beam 2w+1 in [31:16]
   * - beam_ready
     - in
     - 1
     - clk_quarter
     - east
     - the detection block takes a word
   * - clk_reg
     - in
     - 1
     -
     - south
     - 25 MHz register clock, asynchronous
   * - reg_rst_n
     - in
     - 1
     - asynchronous
     - south
     - register port reset, low active
   * - reg_req
     - in
     - 1
     - clk_reg
     - south
     - access request
   * - reg_we
     - in
     - 1
     - clk_reg
     - south
     - 1 for a write
   * - reg_addr[11:0]
     - in
     - 12
     - clk_reg
     - south
     - word address
   * - reg_wdata[31:0]
     - in
     - 32
     - clk_reg
     - south
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - south
     - access done
   * - reg_rdata[31:0]
     - out
     - 32
     - clk_reg
     - south
     - read data, valid while reg_ack is high

Port timing
-----------

Budgets count from the mean arrival of the interface's own clock at its
registers. Inputs are driven by sg13g2_buf_4 (clocks by sg13g2_buf_8) and
outputs carry 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ant_valid, ant_first, ant_data, ant_ready
     - clk_half
     - 6.2 ns
     - 6.2 ns
   * - beam_valid, beam_first, beam_sample_start, beam_data, beam_ready
     - clk_quarter
     - 13.9 ns
     - 13.9 ns
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - clk_reg
     - 16 ns
     - 16 ns
   * - div_sync
     - clk_core
     - 3.472 ns
     -
   * - scan_in, scan_out, scan_en
     - test_clk
     - 16 ns
     - 16 ns

rst_n and reg_rst_n are asynchronous. test_mode is static in each mode.

Antenna port
~~~~~~~~~~~~

A sample is taken at a rising clk_half edge when ant_valid and ant_ready are
both high. ant_ready is a register. It falls only when the gridder holds the
first sample of an image because the image store or the grid buffer it needs
is not yet free, after the port has taken up to four samples of that image.
With beam_ready high and images no closer than 256 core cycles, ant_ready
stays high once the port is open. It also stays high while the beam port's
lag stays within the limit that Beam port gives.

The port is closed (ant_ready low) while the core is in reset, until the
first div_sync after a reset, and in a resynchronization from its datapath
reset on. After it opens, samples are taken and discarded until one with
ant_first.

Beam port
~~~~~~~~~

A word is taken at a rising clk_quarter edge when beam_valid and beam_ready
are both high. beam_valid, beam_first, beam_sample_start and beam_data are
registers and hold until the word is taken. beam_ready may be low for any
length of time. No word is lost or repeated, and the block throttles the
antenna port only while the gridder holds the first sample of an image.

Without backpressure the block offers the BEAMS / 2 words of an image in
consecutive clk_quarter cycles and leaves the port idle for the rest of the
image's 64 cycles. The detection block must take words at that rate on
average. When it falls behind, the words are late by the lag, the number of
clk_quarter cycles in which a word waited with beam_ready low, and each idle
cycle of the port takes one cycle off the lag. Every cycle of lag adds 4 core
cycles to the latency that the specification gives. A lag longer than the
last row allows makes the block hold the first sample of an image, and
ant_ready then falls at that image boundary, except in the case of a lag of
59 at 96 beams or 45 on the derivative, described below. Lapses that come
before the lag is gone add to it. The figures hold with the antenna port at
full rate (128 antennas, an image every 256 core cycles) and differ with
BEAMS, so the releases 1.0 to 1.2 column holds only at 96 beams.

.. list-table::
   :header-rows: 1

   * - figure, in clk_quarter cycles
     - releases 1.0 to 1.2 (BEAMS = 96)
     - derivative, baghlan_bf124 (BEAMS = 124)
   * - words per image, of 64 cycles
     - 48
     - 62
   * - idle port cycles per image
     - 16
     - 2
   * - cycles in which the detection block must take a word, on average per
       64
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

For example, on the derivative a lapse of 20 cycles during an image's words
makes that image take 80 core cycles more than without backpressure and each
later image 8 fewer than the one before, so the third image after it is back
within 900 core cycles and the tenth has no lag left.

A lag of exactly 59 at 96 beams, or 45 on the derivative, makes the block
hold the first sample of an image for 2 core cycles. When the last sample of
an image falls on a clk_half edge that is not a clk_quarter edge, as in the
workload test case, ant_ready stays high, but the sample queue keeps one
sample more for as long as the antenna port runs at full rate. Once the lag
is made up, every image takes 4 core cycles more than without backpressure
(786 instead of 782 at 96 beams, 842 instead of 838 on the derivative), and
a later lag keeps the images within 900 core cycles only up to 28 at 96
beams and 14 on the derivative. The latency returns to its figure after a
pause of the antenna input or a reset of the datapath. In the other phase
such a lag lowers ant_ready at the image boundary.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on clk_reg. The host raises
reg_req with reg_we, reg_addr and reg_wdata, and holds them until reg_ack
rises. The block raises reg_ack when the access is done, with reg_rdata valid
for a read. The host then drops reg_req, and the block drops reg_ack. The
host starts the next access only after reg_ack has fallen. An access takes
about five clk_reg cycles, more when it waits for a table.

Register map
------------

Addresses are word addresses. Unlisted addresses read as zero and ignore
writes. Fields not listed read as zero.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ID
     - read
     - [31:16] 0x4246, [15:8] version 0x01, [7:0] BEAMS (96 in releases
       1.0 to 1.2, 124 on the derivative)
   * - 0x001
     - CONFIG
     - read, write
     - [7:0] antenna count N (reset 128), [11:8] requantizer shift r
       (reset 4)
   * - 0x002
     - CONTROL
     - write
     - [0] request a calibration swap, [1] request a beam swap, [2] clear the
       counters; reads as zero
   * - 0x003
     - STATUS
     - read
     - [0] cal_swap_pending, [1] beam_swap_pending, [2] active calibration
       set, [3] active beam set, [4] time_saturated (high while n is
       2^24 - 1), [5] synchronized
   * - 0x004
     - IMAGE_COUNT
     - read
     - images completed by the gridder
   * - 0x005
     - SHORT_COUNT
     - read
     - images that ended at an early ant_first
   * - 0x006
     - MISSING_FIRST_COUNT
     - read
     - channel-0 images that started without ant_first
   * - 0x007
     - RESYNC_COUNT
     - read
     - div_sync pulses that started or restarted a resynchronization
   * - 0x008
     - SAMPLE_TIME
     - read, write
     - [23:0] the tracker's sample time count n
   * - 0x100 to 0x1FF
     - CAL_TABLE
     - read, write
     - calibration word of set addr[7], antenna addr[6:0]
   * - 0x200 to 0x3FF
     - BEAM_TABLE
     - read, write
     - beam word of set addr[8], beam addr[7:1]; addr[0] = 0 is bits [31:0]
       (base x and y), addr[0] = 1 is bits [63:32] (rates x and y)

The counters are 32 bits and wrap. CONTROL bit 2 clears all four counters
but not time_saturated, and each bit of a CONTROL write takes effect, so one
write can request both swaps. RESYNC_COUNT counts every div_sync that
starts or restarts a resynchronization. The first one after a reset counts
when it disagrees with the reset phase, so the host clears the counters after
start-up. CONFIG reads back bits [11:0] as written, and writes
to read-only registers are ignored. STATUS bit 5 is high while the ports are
open, that is after a div_sync and outside a resynchronization. A write of
SAMPLE_TIME sets n, so that after a reset the host can resume tracking where
it stopped, and a beam swap later restarts it at zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - calibration table
     - host write against the gridder's read of the same word
     - The gridder reads in even core cycles and the host accesses in odd
       ones, so they never share a cycle. A sample whose lookup comes after
       the write sees the new word. Writing the active set is allowed and
       takes effect from the next lookup, inside an image.
   * - beam table
     - host write against the tracker
     - The tracker reads one word per beam as it streams the image's beams,
       and the host takes every cycle in which the stream does not read,
       including pauses under backpressure. A beam read after the write sees
       the new word. A write to the active set can therefore land in
       mid-image, so the host normally writes the inactive set and requests a
       swap.
   * - grid buffer cell
     - two samples on one cell in a row
     - Both are added in arrival order. The second sees the first's sum
       through the gridder's bypass.
   * - grid buffer
     - the gridder's next image against the row pass's reads
     - The gridder starts the image only once the row pass's last read and
       flag clear comes before its first add, so no sample of a new image
       meets a value of the old one.
   * - swap requests
     - a request while one is pending, or in the cycle in which the pending
       one is taken
     - It merges with the pending one: one swap happens.
   * - swap requests
     - a calibration request arriving as the gridder starts an image
     - A request performed by the core before the cycle in which the gridder
       takes the image's first sample applies to that image, a later one to
       the next.
   * - swap requests
     - a beam request at a channel-0 image
     - A request performed by the core before the tracker starts that image's
       beam stream applies at that image, a later one at the next channel-0
       image.
   * - counters
     - an event in the same cycle as the host's clear
     - The clear is done first and the event counts, so the counter reads 1.
   * - sample time count
     - a host write of SAMPLE_TIME in the cycle in which the tracker advances
       or restarts n
     - The written value is kept and the advance is lost, and the image whose
       stream starts in that cycle uses the written value. Each image's beam
       stream uses the n it finds when the stream starts, so a write in
       mid-stream applies from the next image.
   * - register port
     - a request while the core is in reset
     - reg_ack rises only after the core has left reset and done the access.
   * - register port
     - a request while reg_rst_n is low
     - Nothing is acknowledged. The block takes the request once reg_rst_n
       has been released and the core has seen the previous request end.
   * - register port
     - rst_n while an access is in flight
     - reg_ack rises once, with one value that the register held before or
       after the reset for a read. A table write is in effect afterwards. A
       register write may or may not be, and reg_ack does not tell which, so
       the host writes its registers again after a core reset.
   * - register port
     - reg_rst_n while an access is in flight
     - The access gets no reg_ack. It is performed once, as the host gave it,
       or not at all, and the next access is answered with its own result.
   * - antenna port
     - samples during reset, before div_sync or during a resynchronization
     - ant_ready is low and no sample is taken (in a resynchronization, from
       its datapath reset on). From the edge that samples a disagreeing
       div_sync until the datapath reset (edges 0 to 3 of the
       specification's resynchronization steps), both ports still run in the
       old divider phase, so a sample or word can be taken at an edge that
       the neighbors no longer have. Such samples belong to images that the
       resynchronization drops.
   * - beam port
     - words during reset or a resynchronization
     - beam_valid is low (in a resynchronization, from its datapath reset
       on). Before that a word can still be taken in the old divider phase (see
       the antenna port above), so the image in flight can reach the
       detection block with a word missing or without its beam_first, and
       the detection block must discard words until the next beam_first.
       Words of images in flight are dropped, and the next image after the
       port opens starts with beam_first.
