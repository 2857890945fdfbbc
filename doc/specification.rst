Baghlan-BF specification
========================

Baghlan-BF forms tracked beams from the antenna voltages of a compact
low-frequency array. For every channel of every sample time it weights the
128 antenna samples, grids them onto a 16x16 aperture, takes a two-dimensional
16-point FFT to get the complex sky field, and reads that field at up to 128
moving sky positions by bilinear interpolation. The block is one flat level,
``baghlan_bf``, in IHP SG13G2. The chip carries two instances, one per
polarization, and nothing in the block depends on which one it is.

This document is the plan of the block. The ports and registers, and the
outcome wherever two requests meet, are specified in the interface
specification (``interface.rst``). The findings of the plan's review and the
tests that cover them are in the design review table.

Rates
-----

36 channels of 15.625 kHz give 562.5 k images per second, one image every
256 cycles of the 144 MHz core clock. At 128 antennas the input carries one
sample in every clk_half cycle, so the antenna port has no idle cycle to give.
Every stage after the input is built for 256 core cycles per image.

.. list-table::
   :header-rows: 1

   * - stage
     - work per image
     - core cycles used of 256
   * - gridder
     - 128 lookups and grid updates
     - 256 (one sample per two cycles)
   * - row FFT pass
     - 16 rows of 16 points
     - 256
   * - column FFT pass
     - 16 columns of 16 points
     - 256
   * - interpolator
     - BEAMS beams, one per cycle
     - BEAMS
   * - beam output
     - BEAMS / 2 words on clk_quarter
     - 2 x BEAMS

BEAMS is the number of beam slots per image. It is an even number from 96 to
128 and is set from the first synthesis (see Size). At BEAMS = 128 the beam
port is fully used.

Data formats
------------

All fixed-point values are two's complement unless called unsigned. A complex
word keeps the real part in the low half and the imaginary part in the high
half. "Round" always means adding half an LSB of the result and shifting right
arithmetically (round half up). ``sat(n, v)`` clamps v to the n-bit signed
range.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - bits
   * - antenna sample s
     - 8+8 signed integer
     - ant_data[7:0] real, ant_data[15:8] imaginary
   * - calibration gain g
     - 12+12 signed, 11 fraction bits (Q1.11)
     - cal word [11:0] real, [23:12] imaginary
   * - grid cell of an antenna
     - column u and row v, 4 bits each
     - cal word [27:24] u, [31:28] v
   * - grid, transpose and image words
     - 16+16 signed
     - [15:0] real, [31:16] imaginary
   * - beam base position
     - unsigned 4.12 pixels, x and y
     - beam word [15:0] x, [31:16] y
   * - beam drift rate
     - 16-bit signed, LSB 2^-32 pixel per sample time
     - beam word [47:32] x, [63:48] y
   * - beam value
     - 8+8 signed
     - [7:0] real, [15:8] imaginary

Gridding
~~~~~~~~

For antenna a the gridder reads the calibration word at table address
``{set, a[6:0]}`` and forms the 21-bit complex product

.. code-block:: text

   pr = sr*gr - si*gi
   pi = sr*gi + si*gr

which it rounds to the grid contribution ``q = (p + 128) >> 8``. The product
is at most 2^19 in magnitude, so q fits in 13 bits and needs no saturation.
A cell holds ``G = q`` after its first hit in an image and
``G = sat(16, G + q)`` after every later hit, in the order in which the
samples arrived. A cell without a hit is zero. Cell (u, v) lies at grid buffer address
{v, u}, which is the calibration word's bits [31:24].

Row and column FFT
~~~~~~~~~~~~~~~~~~

Both passes use the same 16-point transform, a forward DFT
(W = exp(-j 2 pi / 16)) computed as radix-2 squared decimation in frequency.
Exactly these steps are computed, on integers, with n = 8 n1 + 4 n2 + n3 and
the result index k = k1 + 2 k2 + 4 l1 + 8 l2:

1. First butterfly, exact (17 bits):
   ``b1[k1][n2][n3] = x[4 n2 + n3] + (-1)^k1 x[8 + 4 n2 + n3]``.
2. Second butterfly with the trivial rotation, exact (18 bits):
   ``b2[k1][k2][n3] = b1[k1][0][n3] + (-j)^k1 (-1)^k2 b1[k1][1][n3]``.
3. Twiddle, exponent ``e = n3 (k1 + 2 k2)`` (0 to 9). The coefficient is
   ``c = round(16384 cos(2 pi e / 16))`` and ``s = round(16384 sin(2 pi e / 16))``
   (Python ``round``), and the product of b2 with ``c - j s`` is rounded by
   ``(v + 8192) >> 14`` on each part. For e = 0 this is exact. The result
   takes 19 bits.
4. Third butterfly on n3 = 2 m1 + m2, exact (20 bits):
   ``b3[m2][l1] = t[0 + m2] + (-1)^l1 t[2 + m2]``.
5. Fourth butterfly with the trivial rotation, exact (21 bits):
   ``X[l1][l2] = b3[0][l1] + (-j)^l1 (-1)^l2 b3[1][l1]``.
6. Output ``y[k] = sat(16, (X + 2) >> 2)`` on each part.

Each pass therefore scales by 1/4 and the two-dimensional transform by 1/16.
A single cell of value 2048 (one full-scale sample) gives 128 in every pixel,
and a fully coherent 128-antenna sum of 2048 each gives 16384 in one pixel, so
the saturation in step 6 is reached only by grids that already saturated.

The pipeline delivers the 16 results of a transform in bit-reversed order of
k. The row pass transforms each grid row v over u, giving ``R[v][k]``. The
column pass transforms each column k over v, giving the image pixel
``I[l][k]`` at sky row l and sky column k.

Image banks
~~~~~~~~~~~

Pixel (l, k) of the image in slot s (0 to 3) is held in bank
``{l[0], k[0]}`` at address ``{s[1:0], l[3:1], k[3:1]}``. A 2x2 neighborhood
has one pixel in each bank, including the neighborhoods that wrap from row or
column 15 to 0.

Tracking
~~~~~~~~

For sample time count n (24 bits, see Sample time) the position of a beam is,
in unsigned 4.32 pixels and modulo 16 pixels,

.. code-block:: text

   x = ((base_x << 20) + n * rate_x) mod 2^36
   y = ((base_y << 20) + n * rate_y) mod 2^36

where n * rate is the exact signed product. The interpolator takes the pixel
``x0 = x[35:32]`` and the fraction ``fx = x[31:24]`` (truncated), and the same
for y. Sidereal drift on this grid is below 4e-8 pixel per sample time, which
is 170 LSB of the rate, so a rate of a few hundred LSB is the normal case and
the full 16-bit range covers fast transients.

Interpolation
~~~~~~~~~~~~~

With ``x1 = (x0 + 1) mod 16`` and ``y1 = (y0 + 1) mod 16`` the beam is

.. code-block:: text

   B = ( (256-fx)(256-fy) I[y0][x0] + fx (256-fy) I[y0][x1]
       + (256-fx) fy I[y1][x0] + fx fy I[y1][x1] + 32768 ) >> 16

on each part. The weights are unsigned 17-bit and sum to 65536, so B always
fits in 16 bits.

Requantization
~~~~~~~~~~~~~~

With the shift ``r`` from the CONFIG register (0 to 8; larger values act as
8) the beam value is ``sat(8, B)`` for r = 0 and
``sat(8, (B + 2^(r-1)) >> r)`` otherwise, on each part. The reset value r = 4
puts the noise of a typical sky near 6 LSB.

Beam word
~~~~~~~~~

Beam words leave the block in beam order. Word w of an image holds beam 2w
in beam_data[15:0] and beam 2w+1 in beam_data[31:16]. beam_first marks word 0
of every image, and beam_sample_start marks word 0 of the first image of a
sample time (channel 0).

Framing and sample time
-----------------------

ant_first marks antenna 0 of channel 0 of a sample time. Antennas of one
image arrive in order, 0 to N-1, where N is the antenna count from CONFIG
(1 to 128; 0 and values above 128 act as 128). An image ends after N samples,
or early when a sample with ant_first arrives before antenna N-1. The next
sample starts a new image. The channel counter runs from 0 to 35 and wraps,
and a sample with ant_first sets it to 0. An image is a channel-0 image when
it starts with ant_first or when the count wrapped to 0, so a missing
ant_first is tolerated and counted.

An ant_first at antenna 1 to N-1 ends the open image short. The short image
keeps its channel number, is processed with the samples it has and counts in
IMAGE_COUNT and SHORT_COUNT, and the sample with ant_first is antenna 0 of a
new channel-0 image. The antenna count is taken at each image's first sample,
so a change of CONFIG in mid-image applies from the next image.
MISSING_FIRST_COUNT counts an image as it starts.

After any reset of the core, and after a div_sync that changes the phase, the
antenna input accepts and discards samples until the first one with
ant_first. The image count and the channel numbers therefore always start at
a sample-time boundary.

The channel-0 flag travels with the image through the block. The tracker
uses it as the sample-time boundary, and beam_output marks the image's first
word with beam_sample_start. A channelizer that restarts after channel 19
therefore starts a new sample time in the block and at the detection block
at once.

Sample time count
~~~~~~~~~~~~~~~~~

The tracker's count n is zero for the first sample time after a reset or a
beam-table swap, and increases by one at every later channel-0 image. The
host can also write n through SAMPLE_TIME, and the first channel-0 image after
a reset keeps the written value. An armed flag makes this work. rst_n clears
it, the first channel-0 image sets it (taking a pending beam swap if there is
one, which restarts n at zero even after a SAMPLE_TIME write), and from then
on each channel-0 image either takes a pending swap and restarts n at zero or
advances n. A write of SAMPLE_TIME leaves the flag as it is, and a
resynchronization keeps both n and the flag, so the first channel-0 image
after it advances n. The count saturates at 2^24 - 1 (268 s), so the host
must swap in a fresh table before then. The STATUS bit ``time_saturated`` is
high while n is 2^24 - 1, so a beam swap that restarts n, or a SAMPLE_TIME
write of a lower value, clears it.

Tables and swaps
----------------

Both tables hold two sets. Bit 7 of a table address selects the set and the
host addresses the table words directly (see the register map). STATUS shows
which set is active.

The gridder reads the calibration word of every sample from the active set.
A calibration swap request takes effect for the first image that the gridder
starts after the request, and STATUS ``cal_swap_pending`` stays set until
then.

The tracker reads each beam's word from the active set once per image. A beam
swap request takes effect at the next channel-0 image, where the count n
restarts at zero, so all images of a sample time use the same set and the
same n. STATUS ``beam_swap_pending`` stays set until then. A swap request
while one is pending adds nothing.

Units
-----

Every unit is its own module and file, and every SRAM, clock gate, clock mux
and synchronizer sits behind a wrapper (sram_2p_256x32, sram_1p_256x32,
sram_1p_256x64, clock_gate, clock_mux, synchronizer). Internal signals between
units are named for the transfer they carry.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - clock_reset
     - clk_core port
     - root muxes, dividers with the div_sync alignment, reset sequencing
   * - antenna_input
     - clk_half
     - port register, antenna and channel counters, framing
   * - gridder
     - clk_core
     - sample queue, lookup, complex multiply, grid update, written flags,
       buffer swap and grid-complete strobe
   * - fft16 (row_fft, column_fft)
     - clk_core, gated
     - radix-2 squared single-path delay feedback pipeline
   * - row_pass, column_pass
     - clk_core
     - address generation, zero substitution, transpose and bank addressing
   * - image_store
     - clk_core
     - four banks, slot bookkeeping, one 2x2 read per cycle
   * - tracker
     - clk_core
     - beam table sets, sample time count, positions
   * - interpolator
     - clk_core, gated
     - weights, four complex by real products, complex sum
   * - requantizer
     - clk_core
     - scale, round and saturate to 8+8 bits
   * - beam_output
     - clk_core write, clk_quarter read
     - output buffer of BEAMS entries and the beam port
   * - register_port
     - clk_reg
     - request/acknowledge port and its handshake with the core
   * - control_registers
     - clk_core
     - configuration, table access, swap requests, status and counters

Antenna input
~~~~~~~~~~~~~

antenna_input registers the port on clk_half. A sample is taken when
ant_valid and ant_ready are both high at a clk_half edge. The unit numbers it
(antenna index, first, last, channel-0 flag) and hands it to the gridder's
sample queue, a four-entry queue on clk_core. ant_ready is a register. It is
high when the port is open and the queue can take two more samples, because a
sample may already be on its way when ready falls. The queue holds samples
only while the gridder waits at an image boundary, so ant_ready falls only
while the gridder holds the first sample of an image, once the queue has taken
up to four samples of that image.

The port is open once the core is out of reset and a div_sync has been taken
(see Clocks). While it is closed ant_ready is low.

Gridder
~~~~~~~

The gridder takes one sample every second core cycle. It reads the
calibration table in the even cycles of a free-running slot toggle and leaves
the odd cycles to the host. The complex multiply is pipelined over two stages
behind the table's read register. The grid buffer being filled is read and
written on its port B only, reads and writes in alternate cycles.

The gridder always reads the cell, and it tests and sets the cell's written
flag in the add stage, the cycle before the write. A cleared flag selects q,
a set flag selects the sum. Two samples on one cell in a row are handled by a
bypass from the add stage, so the second sees the first one's sum whether or
not it has been written.

An image starts in the gridder when its first sample leaves the queue. The
gridder holds that sample until

* the grid buffer it will fill has been released by the row pass, which is
  when the row pass's last read and flag clear of the buffer comes before this
  sample's add stage, and
* the image store has a slot for it, counted as free slots less the images
  already between the gridder and the image store.

At the nominal rate both hold without a wait. The first condition is met
exactly: the first add stage of image n+2 falls in the cycle after the row
pass's last read and clear of image n, so the row pass must read the next
grid in the cycle after its last read of the previous one. The gridder raises
the grid-complete strobe, with the buffer number and the channel-0 flag, in
the cycle in which its last write is on the macro's pins, and swaps to the
other buffer. The row pass's first read of that buffer reaches the macro one
edge after the write.

Written flags
~~~~~~~~~~~~~

Each grid buffer has 256 written flags, in registers beside the gridder. A
reset clears all of them. The gridder sets a flag in its add stage. The row
pass clears a flag in the cycle in which it reads the cell on port A and gets
the flag's old value beside the read data, one cycle later, so that it
substitutes zero for an unwritten cell. The gridder never reads a flag that
the row pass still has to clear, because of the release rule above.

Row pass and column pass
~~~~~~~~~~~~~~~~~~~~~~~~

The row pass starts in the cycle after a grid-complete strobe when it has
issued its last read of the previous grid and the transpose buffer that it
will write has been released by the column pass, else as soon as both hold.
Waiting for the column pass to read the whole buffer would take two images
513 cycles, one more than the ping-pong period, so the release comes earlier.
The row pass writes address {k, v} 25 + 16 v + bitreverse(k) cycles after its
first read, never sooner than 25 cycles, and the column pass reads address a
in its a-th cycle. The column pass therefore releases the buffer when it
issues its read 208, after which no write of the row pass can reach an
address before the column pass has read it.
It does not wait for its FFT to drain, so at the nominal rate it reads the
two grid buffers back to back without an idle cycle. It reads the 256 cells of the grid buffer on
port A, row by row (v, then u), one per cycle, and feeds row_fft. Each result
``R[v][k]`` is written to the transpose buffer on port A at address
``{k, v}``.

The column pass starts in the cycle after the row pass's last transpose write
when it is idle, else as soon as it is. It reads the transpose buffer on
port B at addresses 0 to 255, which is column by column, and feeds
column_fft. Each result ``I[l][k]`` is written to its image bank on port A.
The image store's slot for the image was taken when the gridder started it.
The column pass ends with an image-complete strobe carrying the slot and the
channel-0 flag.

The FFT clocks are gated. Each gate opens in the cycle before its pass starts
and closes once the pipeline has drained.

Image store
~~~~~~~~~~~

image_store holds four images in four slots. It gives the column pass the
slot of each image in order, reads one 2x2 neighborhood per cycle for the
interpolator on port B of all four banks, and frees a slot after the
interpolator's last read of it.

Tracker
~~~~~~~

At each image-complete strobe the tracker first applies the sample-time rule
(for a channel-0 image: take a pending beam swap and restart n, else advance
n) and then streams the image's beams in order, one per cycle. For each beam
it reads the active set of the beam table, multiplies n by both rates over
two pipeline stages, adds the bases and passes pixel and fraction to the
interpolator. A beam is issued only when its output buffer entry has been
read by the beam port, so the stream pauses under backpressure. The host
takes the beam table in every cycle in which the tracker does not read it.

Interpolator, requantizer and beam output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator reads the 2x2 neighborhood, forms the four weights, the four
complex by real products over two pipeline stages, and their sum. The
requantizer scales, rounds and saturates the result, and beam_output writes
it into the entry of its beam.

beam_output holds BEAMS entries of 16 bits. An entry is written on clk_core
and read on clk_quarter. Word w of an image is offered on the port once its
two beams are written, and an entry is free for the next image once its word
has been taken. beam_valid, beam_first, beam_sample_start and beam_data are
registers on clk_quarter.

Register port and control registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

register_port samples the request/acknowledge port on clk_reg and passes
each access to the core by a four-phase handshake with held address and data.
The request level crosses to clk_core, and the done level crosses back,
through two-stage synchronizers. control_registers performs the access in one
core cycle, or waits for a free table cycle, and returns read data that
register_port holds until the host drops its request. The register map is in
the interface specification.

The port returns its synchronized done level to the core as the done echo,
through a third synchronizer, and the core counts the request as absent while
it sees the echo high or saw it high a cycle before. The echo rises a clk_reg
cycle before the port can take the read data, so the core writes the read
data only while the port cannot take it. The port drops its request level at
the edge where the echo falls after a core reset, and the extra cycle keeps
the core from taking that request as a new one when the two synchronizers
resolve the edge a cycle apart. The held address,
write flag and write data have no reset and change only where the port raises
a new request level.

Backpressure
------------

The antenna port is lossless. Each pass starts at the later of its input
being complete and the pass being free, and the gridder starts an image only
when the image store can take every image already between the gridder and the
interpolator, so no pass ever waits in mid-image. When beam_ready stays low,
the output buffer fills, the tracker's stream pauses, the image store fills,
and the gridder holds the first sample of the next image. The queue then
fills and ant_ready falls, after the queue has taken up to four samples of
that image.

Images that arrive closer than 256 core cycles apart (short images, or fewer
antennas sent back to back) are held back by the release rule of the grid
buffers in the same way.

Latency
-------

From the last antenna sample of an image to the last beam word of that image
the block takes at most 900 core cycles without backpressure. The passes and
the beam port each need a full image time, so 768 cycles are fixed.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (core cycles)
   * - last sample to grid complete (port register, queue, lookup, multiply,
       read, add, write)
     - 12
   * - row pass, first grid read to last transpose write
     - 256 + 30
   * - column pass, first transpose read to last bank write
     - 256 + 30
   * - image complete to first beam into the output buffer
     - 16
   * - output, first beam in to last word accepted at the port
     - 256 + 12
   * - total
     - 868, leaving 32

The workload run of the testbench measures the latency (FIGURE
latency_cycles) as the largest number of core cycles from the clk_half edge
that takes an image's last sample to the clk_quarter edge that delivers its
last word.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - interface
   * - clk_core
     - port clk_core, southwest corner
     - 6.944 ns
     - none (div_sync is sampled on it)
   * - clk_half
     - divide by 2 of clk_core, on-block
     - 13.888 ns
     - antenna input, north edge
   * - clk_quarter
     - divide by 4 of clk_core, on-block
     - 27.776 ns
     - beam output, east edge
   * - clk_reg
     - port clk_reg, south edge
     - 40 ns, asynchronous
     - register port, south edge
   * - test_clk
     - port test_clk, southwest corner
     - 40 ns, scan shift only
     - scan ports

The dividers are a two-bit phase counter clocked from the clk_core port,
ahead of the root muxes, and are not scanned. clk_half is high in phases 0
and 2 and clk_quarter in phases 0 and 1, so both rise as the phase becomes 0.
Each functional root passes through one clock mux that selects test_clk
while test_mode is high.

Neighboring blocks divide the same chip clock and are aligned by the same
div_sync pulse. Their rule is that the core clock edge after the one that
samples div_sync high is a rising edge of both divided clocks. The block
keeps a second phase counter, the reference phase, that follows this rule
exactly. It is set to 3 by every edge that samples div_sync high and counts
like the divider otherwise.

* When a div_sync agrees with the divider (the divider's phase equals the
  reference phase) and no resynchronization is running, nothing happens.
* When it does not agree, the block starts a resynchronization. The tables
  are quieted, the datapath is reset, the divider is loaded from the
  reference phase while the datapath is held, and the datapath is released
  once the new phase has run for two full clk_quarter periods. A shortened
  divided period therefore only reaches registers that are held in reset.
  The ports reopen once the block has cleared in the new phase, and the
  antenna input then waits for ant_first.
* A div_sync that is sampled while a resynchronization runs restarts it if
  it comes before the divider load (edges 1 to 3 below), whatever its
  phase, because the divider still runs in the old phase then. After the
  load the divider follows the last phase-setting pulse, so a pulse that
  agrees with it changes nothing and one that disagrees restarts the
  resynchronization. A restart holds the datapath from the next edge, or
  keeps it held, and the divider is loaded again from the reference phase
  that the new pulse set.

The divider's phase is therefore that of the neighbors from the first
divided edge after the datapath release, and the release always follows the
pulse that set the phase by the same 12 core cycles, so the datapath starts
in the same divider phase whatever the spacing of the pulses. After a reset
the ports stay closed until a div_sync has been taken, and the integration
notes ask the chip to send div_sync after every release of rst_n.

The steps of a resynchronization, counted in core edges from the edge that
samples the pulse that started or last restarted it (edge 0), and what a
further div_sync does when it is sampled at each of them:

.. list-table::
   :header-rows: 1

   * - edge
     - step
     - a div_sync sampled at this edge
   * - 1 and 2
     - tables quiet; the datapath runs, unless a restart holds it
     - restarts the count and holds the datapath from the next edge
   * - 3
     - datapath reset asserted
     - restarts the count, the datapath stays held, and the load at edge 4
       already uses the reference phase that this pulse set
   * - 4
     - divider loaded from the reference phase
     - an agreeing pulse changes nothing; a disagreeing one restarts the
       count and the datapath stays held
   * - 5 to 11
     - datapath held while the new phase runs
     - as at edge 4
   * - 12
     - core datapath released and tables enabled; the divided domains leave
       reset at their next own edge
     - none can disagree here, since the divider is in the phase of the
       last pulse, so it changes nothing

From edge 13 the block is outside the resynchronization, and a disagreeing
pulse starts a new one. Pulses closer than 4 core cycles keep restarting the
count, so the block stays held, with the tables quiet, until 12 cycles after
the last of them. A train of agreeing pulses 4 or 8 cycles apart changes
nothing once the divider is loaded.

Release 1.0 did not restart the count. A pulse sampled at edge 1 or 2 left
it running, and a disagreeing pulse at edges 3 to 11 took it back to edge 3,
so a second pulse could release the datapath 10 or 11 edges after it, in
divider phase 1 or 2 (see the design review, R-16).

Paths between clk_core and the divided clocks are timed at one core period in
both directions, with no multicycle paths. Every signal that crosses is
launched and captured by registers. A clk_core register that feeds a divided
domain changes only at core edges that are not rising edges of that divided
clock. Its value is then captured one core period after it was launched, and
a zero-delay simulation, in which the divided clock rises after the core
registers have already taken their new values, sees the same value as the
silicon. Handshakes between clk_reg and clk_core
use two-stage synchronizers with held data, bounded by one core period.

Resets
------

rst_n resets the clk_core domain and the two divided domains, and reg_rst_n
resets the clk_reg domain. A resynchronization resets the datapath only.

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - keeps
   * - rst_n
     - everything on clk_core, clk_half and clk_quarter, the dividers (held in
       phase 3), the written flags, pending swaps and the active table sets
       (both return to set 0), counters and configuration
     - table contents, the clk_reg side
   * - resynchronization
     - the datapath: antenna input, gridder, flags, passes, image store,
       tracker stream, interpolator, beam output
     - control_registers, the active table sets, pending swaps, the sample
       time count, the core side of the register handshake
   * - reg_rst_n
     - register_port on clk_reg except the held access
     - the held access (address, write flag and data) and everything on
       clk_core

In functional mode rst_n is sampled by a two-stage synchronizer on clk_core
for assertion and release, because the tables must keep their contents. The
cycle after the synchronizer shows the reset, the enables of both table
macros are forced low by registers that have no reset of their own. One cycle
later the rest of the core is reset asynchronously from a register. A table
access in progress therefore either finishes or is never started, and the
macros see no pin change inside their setup and hold window. The divided
domains are reset by the same register and released on the first divided
edge after the core's release. reg_rst_n asserts asynchronously and releases
through a two-stage synchronizer on clk_reg. The port's done synchronizer
resets high, so that after its release the port also waits until it has seen
the core's done level low through its two stages. It therefore takes no
request before the fifth clk_reg edge after reg_rst_n rises. While test_mode is high every
synchronizer is bypassed and each domain takes its reset straight from its
port.

What a reset of one domain does to the other:

* rst_n alone. The clk_reg side keeps its state. A request that is waiting
  for the core stays waiting and is served once the core is out of reset. The
  core's echo synchronizer resets high, so the core starts no access until it
  has seen the echo low, and by then the port can no longer take a done level
  from before the reset. Either the port took that done level, with the read
  data of the access before the reset, or it still waits, and the core
  performs the access again on the freshly reset registers. A read in flight
  therefore returns one value that the register held, before or after the
  reset. A table write in flight is in effect after the reset, since rst_n
  keeps the tables. A register write in flight may or may not be in effect:
  the reset undoes it when the port took the done level first, and it is
  performed again otherwise. reg_ack does not tell which, so the host writes
  its registers again after a core reset. Performing an access twice is
  harmless, because every register write sets a state rather than toggling
  it.
* reg_rst_n alone. reg_ack falls and the request level to the core falls. The
  core finishes an access that it has started and drops its done level. A
  table access that is still waiting for its table cycle when the core sees
  the request level low is performed without a done level, so it never
  answers a later request. The held address, write flag and write data keep
  their values through the reset, so an access that the core still starts on
  the cut request is performed as the host gave it. The port takes no new
  request until the core's done level has been seen low. An access cut by
  reg_rst_n is thus performed once or not at all, and the host gets no
  reg_ack for it.
* Resynchronization alone. Register accesses go on. Table accesses wait while
  the tables are quieted.

Minimum lengths:

* rst_n must stay low for at least 8 core cycles (55.6 ns): two for the
  synchronizer, one to quiet the tables, one to reset the core, and four for
  one full clk_quarter period, so that the dividers reach their reset phase
  and each divided domain is held across at least one of its own edges. The
  clk_reg side needs nothing from rst_n.
* reg_rst_n must stay low for at least 3 clk_reg cycles (120 ns): two for the
  release synchronizer and one for the core's request synchronizer to see the
  request level low.
* In test mode rst_n must stay low across at least 8 rising edges of
  test_clk, the functional minimum counted in test_clk cycles. A pulse that
  spans a single edge during a register read can make the core perform the
  read twice, and the port then answers the next two accesses with the data
  of the one before (found by a probe of the bench's test_mode run, see the
  design review, R-14).
* A resynchronization holds the datapath for 12 core cycles, counted from the
  edge that samples the pulse: the tables are quieted at the first edge, the
  datapath is reset at the third and the divider loaded at the fourth, and
  eight more cycles give two full clk_quarter periods in the new phase. The
  core datapath is released at the twelfth edge and the divided domains at
  their next own edge. A restart moves the release to 12 core cycles after
  the restarting pulse, and the datapath is held from the second or third
  edge after the first pulse of a burst.
* div_sync must not be sampled before the fifth clk_core edge after rst_n
  rises. Until then the registers that take it are still in reset, so an
  earlier pulse is lost. The bench waits at least ten core cycles.

No port accepts a transfer while the logic behind it is in reset. ant_ready
and beam_valid are low, and reg_ack does not rise.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - case analysis
     - clocks
   * - func
     - constraints/func.sdc
     - test_mode = 0, scan_en = 0
     - clk_core, clk_half, clk_quarter, clk_reg
   * - shift
     - constraints/shift.sdc
     - test_mode = 1, rst_n = 1, reg_rst_n = 1
     - test_clk on every tree

Full scan covers every flop but the two divider flops, 6,430 of 6,432. The
flops become scan flops (sg13g2_sdfrbpq_1) ahead of the floorplan, and the
eight chains are stitched by location once global placement has put the
flops in place. Each chain takes the flops of its share in serpentine order,
in 40 um bands from south to north, alternately west to east and back, so
that neighbours in a chain are neighbours on the die. Chains 0 to 6 hold 804
flops of the clk_core tree each. Chain 7 holds the clk_reg tree (83 flops),
the clk_half tree (51), the clk_quarter tree (45) and the last 623 flops of
the clk_core tree, 802 in all (closing run, 6,430 scan flops), with a lockup latch (sg13g2_dllrq_1, RESET_B
tied high) at each of its three changes of tree. The latch is transparent
while the clock of the tree being left is low, so the next tree captures a
bit that has been stable for half a test_clk period whatever the skew
between the trees. No chain ends on a synchronizer's first stage, since
scan_out would then be a second load on it. The scan ports scan_in[7:0],
scan_out[7:0], scan_en and test_mode stand in the RTL, with scan_out tied
low until the chains are stitched. The clock gates take test_mode on their
scan enable, so every gated register shifts.

shift.sdc leaves scan_en free, so that both the shift paths and the capture
paths between the trees are timed on test_clk, setup and hold.

With test_mode high and scan_en low the block captures on test_clk in every
domain. Each register then changes only after a rising edge of test_clk, and
a reset pin acts at once, without a clock, because its synchronizer is
bypassed. The register port keeps working, since both sides of its handshake
run on test_clk.

A scan load leaves the registers of clock_reset in any state, a
resynchronization count among them. To return to the functional mode, rst_n
must be held low while test_mode falls and for its functional minimum
afterwards, and a div_sync must follow its release.

Floorplan
---------

The macros set the floorplan. The kit's macros have every signal pin on one
long edge, so they sit in horizontal rows with that edge facing a band of
logic.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 96,267
     - 8
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 49,488
     - 1
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 93,181
     - 1

The macros take 0.913 mm2. The plan expected 0.55 to 0.70 mm2 of standard
cells, which at a utilization of 52% (cells and macros over the core) and
about 1.5:1 would give a core near 2100 by 1400 um, and the first placement
used that outline. The trial netlist came out larger. At BEAMS = 96 it has
0.787 mm2 of cells after synthesis and 0.940 mm2 once the flops are scan flops
and placement has repaired it, which put the 2100 by 1400 um core at 63.1%
(run 2026-12-24-trial-placement). The core is therefore

.. code-block:: text

   area   = (0.940 + 0.913) mm2 / 0.52 = 3.56 mm2
   width  = sqrt(1.5 x 3.56 mm2) = 2310 um
   height = 3.56 mm2 / 2310 um = 1540 um

which the flow snaps to the site and row grid, 2310.24 by 1538.46 um. The
placed design then reads 52.1%.

The outline is frozen with the RTL. The core is 2310.24 by 1538.46 um
(3.554 mm2, aspect 1.50:1) at (25.44, 26.46) um, and the die adds the 25 um
ring margin rounded up to whole sites and rows, 2361.12 by 1591.38 um
(3.757 mm2). The RTL at freeze places at 52.1%, cells and macros over the
core (run 2026-12-24-scan-and-tree). The die area is a goal of the sign-off
configuration, so that a later change which grows the outline fails.

Rows. A row holds two 2P macros side by side, 1405.7 um, with a gap of 60 to
80 um between them, through which the column pass output crosses from band A
to band B in rows 2 and 3. With the gap at 70 um and a 40 um halo on the west
side of the row facing the column's logic, a row needs 1515.7 um, and the east
macro sits flush with the core's east edge. Four rows take 548 um of the
core's height. Rows 1 and 4 sit flush with the north and south edges, rows 2
and 3 back to back in the middle, so the two logic bands each get
(1538.5 - 547.9) / 2 = 495.3 um.

.. list-table::
   :header-rows: 1

   * - row, from north
     - macros
     - orientation
     - pins face
   * - 1, north edge
     - u_grid_buffer0, u_grid_buffer1
     - R0
     - south, band A
   * - 2
     - u_transpose0, u_transpose1
     - MX
     - north, band A
   * - 3
     - u_image_bank0, u_image_bank1
     - R0
     - south, band B
   * - 4, south edge
     - u_image_bank2, u_image_bank3
     - MX
     - north, band B

Seam of rows 2 and 3. The kit's SRAMs draw NWell up to their top edge and
Metal2 to within 0.03 um of it, so two of them must not touch there. In
releases 1.0 to 1.3, and in the derivative's releases 2.0 and 2.1, rows 2 and
3 meet with no gap, and NWell notches and Metal2 shapes across the seam break
NW.b (0.62 um) and M2.b (0.21 um). Releases 1.4 and 2.2 move the image banks
of row 3 0.68 um south, with the Metal5 straps and vias of their macro grid.
That is the largest step that keeps their 40 um halo clear of the row below,
whose top lies 0.69 um under the halo's edge on both outlines, so no other
cell moves.

West column. The column takes the core width that the rows leave, 2310.2 -
1515.7 = 794.6 um (584 um at the first outline), and it moves with the
outline (the review's DR-7). It holds the clock, reset and test logic at the southwest
corner, the register port and control registers along the south edge,
u_beam_table turned on its side against the west edge with its pins facing
east (118.78 um wide), the tracker beside it, and u_cal_table along the north
edge with its pins facing south, next to the antenna pins and the gridder.
Every clock trunk leaves the southwest corner up this column, so no tree has
to cross a macro row to reach a logic band.

Bands. Band A, between rows 1 and 2, holds the gridder, both FFTs and the row
and column pass logic. Band B, between rows 3 and 4, holds the image store
logic, the interpolator, the requantizer and, at its east end, beam_output
next to the beam pins.

Pins. The antenna pins sit on the north edge of the west column, the beam
pins on the east edge of band B, the register and scan pins on the south edge
of the west column, and the clock, reset and test pins at the southwest
corner.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - target
     - budget
   * - insertion delay from the port, every clock
     - 3.0 ns
   * - skew within a domain, SRAM clock pins included
     - 0.6 ns
   * - skew between clk_core and each divided clock at crossing registers
     - 0.6 ns

The longest trunk runs from the southwest corner up the west column and east
along band A to the far end of the FFTs, about 1400 + 1500 um. At roughly
0.5 ns per millimetre of buffered Metal4 and Metal5 trunk and 1 ns for the
leaf levels and the root mux, insertion comes to about 2.5 ns, which leaves
0.5 ns of the budget.

The tree is built in these steps, all in the clock tree stage at the slow
corner:

1. The four root muxes and the two divider flops are placed and fixed beside
   their clock ports before global placement, so no unbuffered wire runs from
   a port to its root.
2. The tree builder makes the trees from the ports, with buf_16 trunk
   buffers every 400 um and leaf clusters of at most eight sinks (the kit's
   fanout limit). It takes the trunk wires at Metal4's resistance, because
   the global router keeps every clock net that drives no register on Metal4
   and Metal5.
3. The builder starts each tree at the centre of its sinks, about a
   millimetre from the corner, so a buf_16 beside each root mux drives that
   wire in place of the mux.
4. The builder balances the two divider flops against the whole core tree
   with a chain of delay buffers. The chain is cut back until the later of
   the two divided clocks meets clk_core at its registers, and the earlier
   one gets buffers at its root until it does too.
5. The release registers of the divided domains sit at the corner, far from
   their trees. Each moves to its root buffer's net and gets delay cells of
   its own up to its tree's mean arrival.
6. The builder's tree ignores the macro rows, so some leaf clusters come out
   well ahead of the latest sink. Every leaf buffer whose earliest sink is
   more than 0.45 ns ahead of its tree's latest sink gets buffers of about
   0.1 ns at its input.
7. An SRAM read takes 5.8 ns of the 6.9 ns period at the slow corner, so
   each SRAM's clock pins move to a net of the same tree, up to the nearest
   clock gate, about 0.3 ns ahead of their own arrival and within 400 um.

8. In shift mode every root mux passes test_clk, and the divider flops and
   the chain ahead of them are bypassed. The divided trees then arrive about
   1.2 ns before the core tree, and the clk_reg tree, which has nothing in
   front of its mux, about 1.5 ns before it. A second session in shift mode
   puts buf_4 delay buffers on the test_clk input of the clk_half,
   clk_quarter and clk_reg root muxes until each tree's mean arrival is within
   about 0.1 ns of the core tree's. These buffers lie off every functional clock
   path.

The divided roots start about one flop delay after the core root, because the
divider registers are clocked from the clk_core port ahead of the root mux,
and steps 4 and 5 balance that out at the crossing registers. Step 8 does the
same for shift mode, where the port budgets count from one mean over all four
trees. The clk_reg tree needs no delay in the functional mode, since its
crossings are synchronized and its port budgets count from its own mean.
Trunks run on Metal4 and Metal5 at double width and spacing.

Power grid
----------

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, horizontal
Metal5 straps that cross the Metal4 supply stripes of every SRAM in the rows,
vertical TopMetal1 straps, and a ring on TopMetal1 and Metal5. The Metal5
straps lie over the row SRAMs only, at a 20 um pitch, because core-wide
Metal5 straps block the via stacks from the Metal1 rails to TopMetal1. The
TopMetal1 straps are 2.2 um wide at a 75.6 um pitch, and their offset puts a
VDD strap along u_beam_table's supply stripes next to its pins. u_beam_table
lies on its side, so its stripes run east to west, parallel to Metal5, and
over it the TopMetal1 straps drop through Metal5 to the stripes at every
crossing (the review's DR-8). The block's supply pins are on TopMetal1, and
the layout has no TopMetal2.

Static drop must stay within 3% of 1.2 V, 36 mV, on VDD and on VSS. The drop
analysis feeds the grid where the chip's TopMetal2 straps will cross the
TopMetal1 straps, at the pitch that the integration notes state.

Antennas
--------

check_antennas reads an SRAM input from the SRAM's LEF, so it does not see
the SRAM's own wire and gates, and a net whose driver joins it only on a
higher layer can break the antenna rule inside the SRAM. In releases 1.4
and 2.2 each net that logic drives into an SRAM carries an sg13g2_antennanp
for each SRAM that it enters, in the first row outside the halo across from
the middle of its pins there, or where that row is full at the nearest free
site (up to 255 um away in release 1.4 and 260 um in release 2.2). A net that already has the Liberty fanout limit of 8 loads
takes none. Tied pins and clock pins take none either, since their tie cell
or leaf buffer joins the net at Metal1. Neither do the gates that the SRAM
outputs drive, which stand in the first row outside the halo on short nets
that the SRAM's own output drives. The kit's antenna deck, in a copy that counts a driver or diode
only from the layer at which it joins the net, checks the whole GDS, SRAMs
included.

Size
----

The plan estimated about 31,000 cells, counted in the synthesized netlist
without buffers and ties. BEAMS sets the size of the tracker's stream and of
the output buffer and was to be chosen within 96 to 128 after the first
synthesis to come nearest that figure. The first synthesis gave 61,770 cells
at BEAMS = 128, so BEAMS is 96, the value nearest the estimate, and the
netlist has 59,232 cells. The planned size of the block is corrected to that
figure, about 59,000 cells and 0.79 mm2 of synthesized cell area.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - interpolator
     - 15,983
     - 415
   * - gridder
     - 9,106
     - 1,105
   * - column_fft
     - 8,644
     - 977
   * - row_fft
     - 8,588
     - 977
   * - beam_output
     - 7,226
     - 1,591
   * - tracker
     - 5,924
     - 426
   * - control_registers
     - 1,614
     - 290
   * - the other units
     - 2,147
     - 602
   * - total
     - 59,232
     - 6,383

The estimate fell short mainly in the arithmetic. The interpolator's eight
16 by 17 bit products and weights, the two FFTs with their 980 pipeline and
delay-line flops each, and the gridder's 512 written flags with their
multiplexers together make up two thirds of the block.

Derivative at 124 beam slots
----------------------------

Releases 1.0 to 1.2 carry 96 beam slots. The derivative, level
``baghlan_bf124``, carries 124 and is otherwise release 1.1's design: the same
RTL with BEAMS = 124 and release 1.1's resynchronization fix, laid out afresh
on an outline of its own. Its top module is still ``baghlan_bf``, and it is
released as 2.0. Every rule of the sections above holds for it with
BEAMS = 124. The figures above that depend on BEAMS or on the outline are
those of releases 1.x: the table of Size, the outline and the column and band
widths of Floorplan, the flop and chain counts of Modes and scan, and the
trunk length of Clock trees. The derivative's own follow here.

Why 124
~~~~~~~

An image lasts 64 clk_quarter cycles, and the beam port carries one word of
two beams per cycle, so BEAMS / 2 of the 64 cycles carry words and the rest
are idle. At 128 antennas the antenna port has no idle cycle at all, so the
idle port cycles are the only time in which the block can catch up after the
detection block has held beam_ready low.

At BEAMS = 128 there are none. The port is busy in every clk_quarter cycle,
and with the antenna port also at full rate a lapse of beam_ready is never
made up. Every later image stays late by the lapse and further lapses add to
it. For example, a lapse of 14 cycles makes every later image take
846 + 4 x 14 = 902 core cycles, where at 96 beams the same lapse is made up
in the idle cycles of one image. Once the lapses add up to more than 42
cycles the gridder waits for image store slots, from 44 ant_ready falls at
image boundaries (see Backpressure at 124 beams), and the channelizer is left
with a backlog that the block can never take (the design review, DR-9).

BEAMS = 124 is the largest even value that leaves the port two idle cycles
per image. At 126 there would be one, so a lapse would take twice as many
images to make up and the detection block would have to take 63 of every 64
cycles.

Rates and latency
~~~~~~~~~~~~~~~~~

The interpolator uses 124 of the 256 core cycles of an image and the beam
port 62 of its 64 clk_quarter cycles, so the block still takes an image every
256 core cycles at the full input rate.

.. list-table::
   :header-rows: 1

   * - BEAMS
     - words per image, of 64 clk_quarter cycles
     - idle port cycles per image
     - a lapse of L clk_quarter cycles is made up after
     - latency without backpressure (core cycles)
   * - 96, releases 1.x
     - 48
     - 16
     - L / 16 images
     - 782, measured
   * - 124, derivative
     - 62
     - 2
     - L / 2 images
     - 838, measured
   * - 128
     - 64
     - 0
     - never, while the input runs at full rate
     - about 846

The port sets the pace of an image's output. The first word of an image is
offered at the first clk_quarter edge at least 594 core cycles after the
clk_half edge that takes its last sample. That word holds beams 0 and 1, so
the time does not depend on BEAMS. The tracker then writes a word every 2
core cycles and the port takes one every 4, so each word beyond the 48 of
release 1.x adds 4 core cycles to the 782 that the workload run measured for
releases 1.0 to 1.2 (run G last):

.. code-block:: text

   BEAMS = 124:  782 + 4 x (62 - 48) = 782 + 56 = 838 core cycles
   BEAMS = 128:  782 + 4 x (64 - 48) = 782 + 64 = 846 core cycles

In the workload run the last sample of each image is taken at a clk_half edge
that is not a clk_quarter edge, so the first word comes exactly 594 cycles
later. When the last sample falls on a clk_quarter edge (the other phase
below), the first word waits 2 cycles more for the next one, and each figure
is 2 higher (784, 840 and 848). The trial bench run at BEAMS = 128 (run
record "Bench and mutants, 2026-12-24") measured 844 on the RTL as it stood
before the launch-rule change to beam_output.

The derivative's workload run measures 838 core cycles, the expected figure
(``signoff run signoff/baghlan_bf124.toml --only lock,design,bench``, FIGURE
latency_cycles 838, with image_cycles 256.00 and beams_per_image 124).

Backpressure at 124 beams
~~~~~~~~~~~~~~~~~~~~~~~~~

The detection block must take words in 62 of every 64 clk_quarter cycles on
average, against 48 at 96 beams. We call the lag the number of clk_quarter
cycles by which the port's words are behind their time without
backpressure. Every clk_quarter cycle in which a word waits with beam_ready
low adds one, and the two idle cycles of each image take off up to two. A
lapse of L cycles therefore leaves a lag of at most L (less when part of it
falls in idle cycles), the k-th image after the one it delays takes
838 + 4 (L - 2k) core cycles, and the lag is gone after L / 2 images, rounded
up. Lapses that come before it is gone add to it, and the limits below hold
for the total lag.

.. list-table::
   :header-rows: 1

   * - lag L (clk_quarter cycles)
     - effect, antenna port at full rate
   * - 1 to 15
     - Every image stays within 900 core cycles, since 838 + 4 L <= 900 up
       to L = 15 (898, and 840 + 60 = 900 in the other phase). After a lag
       of 45 the limit is 14 until the input pauses (see below).
   * - 16 to 44
     - The images are late by 4 L core cycles and exceed 900 until the lag
       is back to 15. The antenna port is not affected, and once the lag is
       made up the latency is back to 838.
   * - 45
     - In the workload's phase ant_ready stays high, but the gridder keeps
       one sample more in its queue, and every later image takes 842 core
       cycles until the input pauses or the datapath is reset. In the other
       phase ant_ready falls at an image boundary.
   * - 46 and more
     - ant_ready falls at an image boundary.

A long lag first fills the output buffer, so the tracker issues the next
image's beams only as the port takes words, and the image store then keeps
each image's slot for as long as the tracker needs it. The limit for
ant_ready follows from the slot that image n+4 takes over from image n.
Counted in core cycles from the clk_half edge T that takes image n's last
sample:

* The port takes the last word of image n-1 at T + 838 - 256 = T + 582
  without backpressure, and at T + 582 + 4 L with a lag of L.
* Beams 122 and 123 of image n need that word's two entries. Its credits
  are counted 3 cycles after the word is taken (the take toggle is captured
  and decoded on clk_core, then added), so beam 122 is issued then and beam
  123 in the next cycle, 4 cycles after the take.
* The tracker frees image n's slot when beam 123's position leaves its
  pipeline, 6 cycles after the issue.
* Image n+4's first sample is taken at T + 3 x 256 + 2 = T + 770. The gridder
  starts the image in the next cycle and needs the freed slot by then.

.. code-block:: text

   582 + 4 L + 4 + 6 <= 770
   4 L <= 178, so L <= 44

The same sum gives 770 - (782 - 256 + 10) = 234 core cycles, a lag of 58, at
96 beams, and 170, a lag of 42, at 128 beams. In the other phase the port
runs 2 cycles later from the start, which leaves 176 core cycles at 124
beams, still 44 whole clk_quarter cycles.

So 44 is the longest lag that leaves the block as it was. ant_ready stays
high, and once the lag is made up every image takes 838 core cycles again.

At a lag of 45 the slot comes 2 cycles late in the workload's phase, and the
gridder holds image n+4's first sample for one lookup cycle. The sample queue
takes the sample that arrives meanwhile, and ant_ready, which falls only when
fewer than two of the queue's four entries are free, stays high. The queue
keeps that extra sample for as long as the input runs at full rate. Every
later image therefore reaches the port 2 core cycles later, its first word
waits for the next clk_quarter edge, and the latency stays at 842 core cycles
after the lag is made up (the design review, R124-1). Only a pause of the
input, which lets the queue drain, or a reset of the datapath brings it back
to 838. Until then a later lag keeps every image within 900 core cycles only
up to 14 (842 + 4 x 14 = 898, where 15 gives 902), and any further wait of
the gridder lowers ant_ready. For example, a lapse of 45 cycles followed,
once it is made up, by a lapse of 14 gives 842 core cycles between the two
and at most 898 after the second.

In the other phase the slot comes 4 cycles late at a lag of 45, the gridder
waits two lookup cycles and ant_ready falls. From 46 on it falls in either
phase at the start of image n+4, at its first samples, as in releases 1.x once the
output buffer and the image store are full.

The backpressure run of the derivative's bench checks both phases. It sends
its 62 full-rate images first in the workload's phase, then resets the core
and sends them again with each image's last sample on a clk_quarter edge, so
both passes are compared with the same model words. In the second pass the
latency without backpressure is 840 core cycles. A lag of 44 gives a worst
latency of 1016 (840 + 4 x 44) with ant_ready high and 840 again once the lag
is made up, and a lag of 15 gives 900. A lag of 45 gives a worst latency of
1020 and lowers ant_ready at two clk_half edges after the fourth sample of
image n+4, so that image and every later one take their last sample 4 core
cycles later. Their latency is therefore 4 below 840 + 4 (45 - 2k), and it is
back at 840 once the lag is made up (``signoff run signoff/baghlan_bf124.toml --only lock,design,bench``,
run test=backpressure,seed=3).

Size at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

BEAMS sets the size of the output buffer and the length of the tracker's
stream. The buffer holds 124 entries of 16 bits, 28 x 16 = 448 flops more
than at 96 beams, and its word multiplexer grows with it. The tracker's beam
index and credit count, the buffer's word pointers and the beam table
addresses are as wide at 124 as at 96.

The derivative's first synthesis (``make d124-synth``, run record
"Derivative first synthesis and trial placement, 2026-12-26") gives 61,208
cells without buffers and ties, against release 1.1's 59,781 with the same
script, the plan's estimate of about 61,500 and the limit of 124,000. Only
beam_output grows beyond the noise of the mapper.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 96 beams
     - cells at 124 beams
     - flops at 96 beams
     - flops at 124 beams
   * - interpolator
     - 15,586
     - 15,586
     - 415
     - 415
   * - beam_output
     - 8,035
     - 9,423
     - 1,631
     - 2,079
   * - gridder
     - 9,143
     - 9,137
     - 1,105
     - 1,105
   * - column_fft
     - 8,644
     - 8,644
     - 977
     - 977
   * - row_fft
     - 8,652
     - 8,643
     - 977
     - 977
   * - tracker
     - 5,895
     - 5,897
     - 426
     - 426
   * - control_registers
     - 1,683
     - 1,735
     - 299
     - 299
   * - the other units
     - 2,143
     - 2,143
     - 602
     - 602
   * - total
     - 59,781
     - 61,208
     - 6,432
     - 6,880

Synthesis also keeps 4,666 buffers and ties, which the scan stage takes out
before placement.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of Floorplan. The placed cell area after scan
conversion and repair at BEAMS = 124, from the derivative's trial placement,
plus the 0.913 mm2 of macros, is taken at 52% and shaped at 1.5:1:

.. code-block:: text

   area   = (placed cell area + 0.913 mm2) / 0.52
   width  = sqrt(1.5 x area)
   height = area / width

The flow snaps the result to the site and row grid, and the die adds the
25 um ring margin rounded up to whole sites and rows. The outline is then
fixed and its die area joins the derivative's limits as a goal, so that a
later change which grows it fails.

Before that placement the placed cell area is estimated from synthesis,
grown by release 1.0's 0.940 / 0.787 from synthesis to placement. The two
trial syntheses (run record "Trial netlist placement, 2026-12-24", runs a and
b) put the cells at 0.787 mm2 at 96 beams and 0.829 mm2 at 128, so 124 beams
comes to about 0.824 mm2, and that gives 0.984 mm2 placed. The derivative's
own first synthesis has 0.822 mm2 of cells, which gives 0.982 mm2 placed.
The trial outline was drawn from the second figure,
(0.982 + 0.913) / 0.52 = 3.644 mm2, snapped to 2338.08 by 1557.36 um.

The trial placement on that outline, with the SRAM read registers fixed as
described below, put 1.000 mm2 of cells in the core, 1,000,428 um2 after
scan conversion and repair, so

.. code-block:: text

   area   = (1.000 + 0.913) mm2 / 0.52 = 3.679 mm2
   width  = sqrt(1.5 x 3.679 mm2) = 2349.0 um
   height = 3.679 mm2 / 2349.0 um = 1566.0 um

which the flow snaps to 2349.12 by 1564.92 um (3.676 mm2, 1.50:1) at
(25.44, 26.46) um. The die is 2400.00 by 1617.84 um (3.883 mm2). The west
column is 833.46 um wide and each band 508.52 um tall. The same netlist placed
on that outline reads 52.0% in check_floorplan, with +0.31 ns of clk_core
setup slack at the slow corner with ideal clocks (run record "Derivative
first synthesis and trial placement, 2026-12-26").

The floorplan keeps the structure of Floorplan: the west column, the four
macro rows in the same order and orientations, bands A and B, and the pins
on the same edges in the same order. The scripts derive every coordinate
from the outline, so the west column takes the core width less the rows'
1515.7 um, and each band takes half of the core height less the rows'
547.9 um. The 28 added output buffer entries sit with the rest of
beam_output at the east end of band B, beside the beam pins.

The derivative's floorplan also fixes every SRAM read register before global
placement. Each used data output of the ten macros drives exactly one
register, 416 in all, and each is placed in the first free row outside the
macro's 40 um halo, across from its pin. Releases 1.x leave these registers
to the placer, and on their floorplan the image bank reads meet clk_core
with about 0.4 ns to spare. On the derivative the added entries push the
interpolator about 100 um west, and the placer pulls the image bank read
registers after it, the worst of them four wire buffers from its pin. Without
the rule the trial placement missed clk_core setup by 0.124 ns on 13 image
bank read registers, and with it the same outline met setup by +0.181 ns
(run record "Derivative first synthesis and trial placement, 2026-12-26",
runs a and b).

Clock trees and scan
~~~~~~~~~~~~~~~~~~~~

The targets of Clock trees stand. The tree stage builds the trees in the
same steps and then sizes each clk_core leaf for its load, which release 1.2
did as an ECO, so the derivative needs no power ECO. The fixed core is
38.9 um wider and 26.5 um taller than release 1.x's (2349.12 by 1564.92 um
against 2310.24 by 1538.46 um). The longest trunk runs up the west column and
east along band A, so it is about 65 um longer, some 0.033 ns at 0.5 ns per
millimetre.

Full scan covers every flop but the two divider flops, 6,878 of 6,880. The
chains are stitched by location as in Modes and scan. Chains 0 to 6 hold 860
flops each, and chain 7 holds 858 with its three lockup latches (run record
"Derivative first synthesis and trial placement, 2026-12-26").

Power goal
~~~~~~~~~~

The power goal is set before the derivative's first full run (the design
review, DR-10). It starts from release 1.2's breakdown by unit and group
(``make power-breakdown BREAKDOWN_OF=baghlan_bf_power``, run record "Release
1.2 power ECO, 2026-12-26"), because the derivative's leaves are sized for
their loads as release 1.2's are. Whatever runs once per beam runs 124 times
an image instead of 96, so that work is scaled by 124 / 96 = 1.292. The
registers that the derivative adds come on top, and everything else does the
same work per image as in release 1.2.

Sign-off's power is the workload's energy over the workload's length, and
the derivative's workload is longer. It sends the same 72 images, but the
beam table takes 248 register writes ahead of the samples instead of 192, so
the derivative's workload run (the one that measures 838 core cycles of
latency above) lasts 40,402 core cycles against 37,441 in release 1.2's
(run G). Every term that follows the activity is therefore scaled by
37,441 / 40,402 = 0.927. The clock pins of registers on the always-on
clocks, the always-on clock trees and the leakage toggle or draw at the same
rate however long the run is, so they keep their figure.

.. list-table::
   :header-rows: 1

   * - part of release 1.2's breakdown
     - factor
   * - u_beam_table, one read per beam
     - (124 / 96 x 0.927) squared on the read term
   * - u_image_bank0 to u_image_bank3, one neighborhood read per beam on
       port B
     - (124 / 96 x 0.927) squared on the read term
   * - the other SRAM accesses: the banks' 64 pixel writes per image on port
       A, the transpose and grid buffers and the calibration table
     - 0.927 squared on the access terms
   * - u_tracker, the rate products and position sums (combinational cells
       and register switching)
     - 124 / 96 x 0.927
   * - u_interpolator, whose gated clock opens for each beam
     - 124 / 96 x 0.927
   * - u_requantizer (combinational cells and register switching)
     - 124 / 96 x 0.927
   * - u_beam_output, the buffer writes and the port words (combinational
       cells, register switching and the beam port's outputs)
     - 124 / 96 x 0.927
   * - the other units' logic and register switching, and the FFTs on their
       gated clocks with their trees
     - 0.927
   * - clock pins of the registers on the always-on clocks, the always-on
       clock trees, leakage
     - 1
   * - 448 added output buffer registers
     - release 1.2's mean power of a u_beam_output register and the clk_core
       tree's power per sink, each times 448

Most of a register's power is the internal power of its clock pin, which
toggles in every core cycle whatever BEAMS is, so only the registers on
gated clocks (the interpolator's and the FFTs') follow the activity as a
whole.

The SRAM terms are squared because of the way the tool reads the SRAM views.
Each view puts the access energy on the clock pin under a condition such as
``B_MEN & !B_WEN & B_REN``, and the tool multiplies the duties of the enable
and the read enable as if they were independent, although they are the same
net. An access term therefore goes as the square of the enable's duty. An
image bank's port B enable, for example, is high for 96 core cycles in 520
in release 1.2 (18.5%) and for 124 in 561 on the derivative (22.1%), so its
read term grows by (124 / 96 x 0.927) squared = 1.43 where a count of reads
would give 1.20.

Release 1.2's breakdown reads 65.99 mW in the breakdown session, against
sign-off's 66.33 mW, and 34.63 mW of it does not follow the activity. Scaled
as above the derivative comes to 68.97 mW, or 69.33 mW on sign-off's scale.
The goal adds 1.0 mW for the new layout on its larger outline and 1.0 mW for
the derivative's own workload activity on its own netlist, and rounds up to
71.5 mW (run record "Power goal of the 124-beam derivative, 2026-12-26",
section Correction for the workload's length).

Unchanged from releases 1.x
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function is release 1.1's, the resynchronization restart rule included.
Ports, port budgets, clocks, modes, resets, the tables and the register map
are those of the sections above and of the interface specification, and ID
reads 124 in its BEAMS field. The floorplan's structure and the clock tree
targets are unchanged. The derivative's limits are those of ``baghlan_bf``
with beams_per_image at least 124 and a cell ceiling of twice the 62,000
cells expected at 124 beams, and its outline joins them once it is fixed.
