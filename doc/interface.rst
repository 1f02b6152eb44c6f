===================================
Leuser-PPI interface specification
===================================

Overview
========

Leuser-PPI receives radar spokes on the video stream, draws them into a
512 x 512 persistence image and sends that image to the display controller on
the pixel stream. Settings and status travel over the chip's register ring.
This specification gives what you see at the ports and registers, the
arithmetic that places each sample, the partition interface, and the outcome
wherever two requests meet on one address or resource. Names such as
RING_NODE, PORT_CREDITS and UPDATE_CREDITS are constants of the package ``ppi_pkg``.

This specification describes the RTL frozen at commit ``3eb566b``. A later
change to what it specifies comes as an ECO with its own sign-off.

Clocks and resets
=================

============  =========  =========  ===============================================
clock         frequency  period     source
============  =========  =========  ===============================================
``core_clk``  100 MHz    10.0 ns    chip clock pad
``vid_clk``   50 MHz     20.0 ns    sent with the video, asynchronous
``pix_clk``   65 MHz     15.384 ns  display controller's panel timing, asynchronous
``ring_clk``  10 MHz     100.0 ns   register ring, asynchronous
``scan_clk``  25 MHz     40.0 ns    tester, shift mode only
============  =========  =========  ===============================================

Each clock has its own active-low reset: ``core_rst_n``, ``vid_rst_n``,
``pix_rst_n`` and ``ring_rst_n``. A reset is asserted asynchronously and
released through a two-flop synchronizer in its own domain, and it is held
inactive while ``test_mode`` is high. Every clock must run while its reset is
asserted. What each reset does alone and its minimum length are given in
Reset of one domain.

Ports
=====

==================================================================  =======  =====  ================  =====================================================
port                                                                dir      width  clock             function
==================================================================  =======  =====  ================  =====================================================
``core_clk``, ``vid_clk``, ``pix_clk``, ``ring_clk``, ``scan_clk``  in       1                        clocks
``core_rst_n``, ``vid_rst_n``, ``pix_rst_n``, ``ring_rst_n``        in       1      asynchronous      resets of the four domains
``vid_tdata``                                                       in       8      vid_clk           one range sample or header byte a beat
``vid_tvalid``, ``vid_tlast``, ``vid_tuser``                        in       1      vid_clk           beat valid, last sample of a spoke, header beat
``vid_tready``                                                      out      1      vid_clk           high whenever the video receiver is out of reset
``pix_tdata``                                                       out      16     pix_clk           four screen pixels of one row
``pix_tvalid``, ``pix_tlast``, ``pix_tuser``                        out      1      pix_clk           beat valid, last beat of a row, first beat of a frame
``pix_tready``                                                      in       1      pix_clk           display takes the beat
``ring_rx_valid``, ``ring_rx_data``                                 in       1, 8   ring_clk          ring bytes from the previous node
``ring_tx_valid``, ``ring_tx_data``                                 out      1, 8   ring_clk          ring bytes to the next node
``test_mode``, ``scan_en``                                          in       1      static, scan_clk  scan mode and shift enable
``scan_in``, ``scan_out``                                           in, out  12     scan_clk          scan chains
==================================================================  =======  =====  ================  =====================================================

Video stream
============

A spoke is 4 header beats with ``vid_tuser`` high, followed by 2,048 sample
beats with ``vid_tuser`` low, the last of which has ``vid_tlast`` high. Angles
are 16-bit, 65,536 counts a revolution, clockwise from north. The azimuth is
relative to the bow and the heading is that of the bow from north.

=====================  ========================
beat                   ``vid_tdata``
=====================  ========================
0                      azimuth[7:0]
1                      azimuth[15:8]
2                      heading[7:0]
3                      heading[15:8]
4 + n, n = 0 to 2,047  range sample n, unsigned
=====================  ========================

``vid_tready`` is a register that is high whenever the video receiver is out
of reset, so the stream is never back-pressured. Sample n is written to word
n / 4 of the spoke buffer, bits [8 (n mod 4) + 7 : 8 (n mod 4)]. Spokes are
written into buffers 0, 1, 0, 1 and so on, starting with buffer 0 after a
core or vid reset, and the core releases them in the same order. A spoke that
the receiver drops takes no place in this order. A buffer is released when the
walker has read its last word, a few core cycles before the walk ends. The
receiver writes only a buffer that the core has released. A core reset
releases both buffers, and a vid reset releases them as given under
vid_rst_n.

The receiver is idle after reset and after each spoke. A beat with
``vid_tuser`` high begins a spoke as its header beat 0, unless the beat before
it had ``vid_tuser`` high and ``vid_tlast`` low. The header is the run of
consecutive beats with ``vid_tuser`` high. Beats with ``vid_tuser`` low that
arrive while the receiver is idle are discarded without a count. A spoke whose framing is wrong is dropped and counted once:

* A beat with ``vid_tuser`` high where a sample is expected drops the spoke in
  progress and begins a new spoke as its header beat 0.
* A header of other than 4 beats, a beat with ``vid_tlast`` high before sample
  2,047 (header beats included), or sample 2,047 without ``vid_tlast`` drops
  the spoke.

After a drop the receiver discards beats with ``vid_tuser`` low until a beat
with ``vid_tuser`` high begins a new spoke.

==========================================================================  ============
cause of a drop                                                             DROP_COUNT
==========================================================================  ============
no free spoke buffer at header beat 0 (the whole spoke is discarded)        +1
wrong framing as above                                                      +1
CONTROL.convert_enable low when the spoke's setup would start               +1
vid reset, for each spoke the core holds whose last word the walker has     +1 each
not read
spoke partly received when ``vid_rst_n`` asserts                            not counted
spoke begun while the receiver sees the core in reset                       not counted
framing drops still held by the receiver when ``vid_rst_n`` asserts         not counted
==========================================================================  ============

The receiver passes at most one drop every 8 vid_clk cycles to the core and
holds up to 15 more. Drops that come faster than that for longer are lost
from DROP_COUNT, which needs a stream of malformed one-beat spokes.

Pixel stream
============

A beat carries four screen pixels of one row. Pixel column 4j + i of the row
is in ``pix_tdata[4i+3:4i]`` of beat j. A row is 128 beats and a frame is 512
rows in raster order, row 0 at the top of the screen. ``pix_tlast`` is high on
the last beat of each row and ``pix_tuser`` on the first beat of each frame.
Frames follow each other. Once ``pix_tvalid`` is high, the beat is held until
``pix_tready`` takes it. Cycles with ``pix_tvalid`` low may fall between any
two beats. With ``pix_tready`` held high and pix_clk at most 98% of core_clk,
none falls inside a frame. Between frames the stream pauses while the last
reads of the frame return and the first words of the next frame cross the
pixel FIFO, since a frame starts only when the previous frame's reads have all
returned (below). This pause is not bounded here: at the display rate the
readout's I/O unit bench saw none, and a probe of the whole design with pix_clk
at the core rate and update traffic saw 11 to 14 cycles; no bench run checks a
figure. A faster pix_clk is allowed, and the stream then also pauses inside a
frame.

The display controller of the 1024 x 768 panel takes the window once a frame.
Its pix_clk runs at 65 MHz with 1,344 x 806 clocks a frame (60 Hz), and
``pix_tready`` is high for 128 consecutive clocks, one row of the window, in
each of the first 512 panel lines and low for the rest of each line and for
the last 294 lines. This display pattern is the readout's load in both power
workloads, standby and full load.

Screen pixel (c, r) of a frame shows memory pixel ((ox + c) mod 512,
(oy + r) mod 512), where (ox, oy) is the applied origin that the frame took at
its start. A frame starts when the reads of the previous frame have all
returned, or at once if the readout is stopped, provided that
CONTROL.readout_enable is high, no clear or recenter holds the readout, and
neither side of the pixel FIFO is in reset. While CONTROL.readout_enable is
low, the readout finishes the frame it is reading and starts no other. The
readout is held before a frame after core reset until the full clear is
finished, and during a recenter (see Recentering).

Register ring
=============

Bytes move one a ring_clk cycle with ``ring_rx_valid`` and ``ring_tx_valid``
high. A frame is 7 bytes on consecutive cycles. A frame starts with a valid
byte that follows a cycle with ``ring_rx_valid`` low, or directly after the
seventh byte of the previous frame.

======  ========================================  ========================================================================
byte    request                                   response from this node
======  ========================================  ========================================================================
0       node address                              RING_NODE | RING_RESPONSE (8'hD0)
1       {write, register[6:0]}                    as received
2       RING_STATUS_REQUEST (8'h00), not checked  RING_STATUS_OK (8'h01) or RING_STATUS_ERROR (8'h02)
3 to 6  write data, most significant byte first   register value after the access, most significant byte first, 0 on error
======  ========================================  ========================================================================

This node's address is RING_NODE (8'h50). A frame whose byte 0 differs is
forwarded unchanged, each byte one ring_clk cycle after it arrives. A frame
whose byte 0 equals RING_NODE is consumed and not forwarded. When the access
is complete, the node sends its response frame, starting within 12 ring_clk
cycles after the last byte of the request and only after a cycle with
``ring_rx_valid`` low. Reads and writes alike return the register's value
after the access. The response has RING_STATUS_ERROR and data 0 when the
register is not in the map or the core is in reset.

A frame that breaks off before its seventh byte is dropped if it was
addressed to this node. A frame to this node that arrives while the node
still owes a response is consumed without an answer. The ring master keeps at
most one request to this node outstanding and sends no other frame until the
response has passed, because bytes that arrive while the node sends its
response are neither forwarded nor answered.

Registers
=========

All registers are 32 bits. Shadow registers are written over the ring and
take effect through COMMIT.

====  ============  =============  =====================================================================================================  =============
addr  name          access         fields                                                                                                 reset
====  ============  =============  =====================================================================================================  =============
0x00  ID            RO             identification                                                                                         32'h5050_4901
0x01  CONTROL       RW, immediate  [0] convert_enable, [1] readout_enable                                                                 3
0x02  COMMIT        WO, reads 0    any write commits or stages the whole shadow set (see Settings commit)
0x03  ORIGIN        RW, shadow     [8:0] ox, [24:16] oy, the memory pixel at screen (0, 0)                                                0
0x04  OFFSET        RW, shadow     [15:0] x, [31:16] y, off-center offset from screen (256, 256), signed pixels with 4 fraction bits      0
0x05  TRANSLATION   RW, shadow     [15:0] x, [31:16] y, own-ship translation since the last recenter, signed pixels with 4 fraction bits  0
0x06  RANGE_STEP    RW, shadow     [15:0] screen pixels a sample, unsigned with 16 fraction bits, [16] north_up (bearing adds heading)    32'h0000_4000
0x07  GAP           RW, shadow     [10:0] first sample index that also gets a gap-fill update                                             1024
0x08  INTENSITY     RW, shadow     [7:0] threshold                                                                                        16
0x09  DECAY         RW, shadow     [15:0] interval in units of 65,536 core cycles (0 = no decay), [19:16] step                            0
0x0A  STATUS        RO             [0] walker busy, [1] clear running, [2] all partitions idle, [3] recenter pending
0x0B  SPOKE_COUNT   RO             spokes converted since core reset                                                                      0
0x0C  DROP_COUNT    RO             spokes dropped since core reset                                                                        0
0x0D  SPOKE_CYCLES  RO             [15:0] conversion cycles of the last spoke, [31:16] largest since core reset                           0
====  ============  =============  =====================================================================================================  =============

The committed set resets to the same values as the shadow set. A read of a
shadow register returns the shadow value. Bits outside the fields are not
stored and read as 0. A write to a read-only register changes nothing and is
answered with RING_STATUS_OK and the register's value. Addresses 0x0E to 0x7F
are answered with RING_STATUS_ERROR. SPOKE_COUNT and DROP_COUNT wrap, and the
fields of SPOKE_CYCLES saturate at 65,535.

==========  ===============================================================================================================
STATUS bit  high while
==========  ===============================================================================================================
0           a spoke is set up and waits for the walker, or is being walked
1           sweep control is busy: the full clear after core reset, a full clear before a spoke, or a recenter from step 2
2           every partition's ``bank_idle`` is high and the update switch is empty
3           a recenter is pending, from the cycle after its commit until the cycle after its step 4
==========  ===============================================================================================================

SPOKE_COUNT counts a spoke when its buffer is released. DROP_COUNT counts the
causes listed under Video stream.

The conversion cycles of a spoke are counted from the cycle in which the
walker issues its first spoke RAM read to the cycle in which the update
switch takes its last update, both included. A spoke that sends no update
counts to the cycle in which its sample 2,047 leaves the walker. A spoke that
is never stalled and sends an update for sample 2,047 takes 2,052 cycles, and
back-to-back spokes start 2,053 cycles apart. SPOKE_CYCLES[15:0] takes every
spoke. SPOKE_CYCLES[31:16] leaves out a spoke that, once set up, waited for a
clear: the full clear after core reset, a recenter's band clear, or the full
clear that its own set requires.

Settings commit
===============

Ring writes to ORIGIN, OFFSET, TRANSLATION, RANGE_STEP, GAP, INTENSITY and
DECAY change the shadow set only. A write to COMMIT copies the whole shadow
set into the committed set in one core cycle, unless its ORIGIN differs from
the committed origin. Such a commit stages the set instead and starts a
recenter, and the staged set becomes the committed set at step 3 of that
recenter (see Recentering).

===============================================  ==================================================================
settings                                         take effect
===============================================  ==================================================================
CONTROL                                          in the core cycle of the write
DECAY                                            at every commit, staged or not
OFFSET, TRANSLATION, RANGE_STEP, GAP, INTENSITY  with the first spoke whose setup starts after the commit
the same, from a commit that moves ORIGIN        with the first spoke whose setup starts after the recenter
ORIGIN                                           at step 4 of the recenter, for the walker and the readout together
===============================================  ==================================================================

The setup of a spoke starts when the spoke has been handed to the core and
the walker has taken the previous spoke, or at once if the walker is idle,
unless a recenter holds the setup. At that moment the setup latches one
complete committed set, which travels with the spoke to the walker. A spoke
therefore never sees part of a commit. When two commits come before a
spoke's setup, the later one wins. The testbench knows the time of a commit
only between the last byte of the COMMIT request and the first byte of its
response. A spoke whose setup starts inside that window may get the old set
or the new one, and in either case gets it whole.

A spoke whose set differs from the previous spoke's in RANGE_STEP[15:0] or
north_up requires a full clear, which runs just before that spoke is walked.
The previous spoke is the last one the walker took. After core reset the
previous set is taken to be the reset values, and a vid reset does not change
it.

Conversion
==========

The arithmetic below is exact. The reference model and the RTL follow it bit
for bit. ``>>>`` is an arithmetic shift (floor), and products are signed.
sin and cos are TRIG_BITS = 18 bits with 16 fraction bits.

Seed or recursion
-----------------

The bearing is b = (azimuth + (north_up ? heading : 0)) mod 2^16 and
d = b - b_prev as a signed 16-bit difference, b_prev being the bearing of the
last spoke the walker took. The walker numbers the spokes it takes from 0
after each core or vid reset, and dropped spokes get no number. The CORDIC
seeds (c, s) for a spoke when one of these holds:

* its number mod 64 is 0, which includes the first spoke after a core or vid
  reset,
* the core has held no spoke for 65,536 consecutive core cycles since the
  walker took the previous spoke (standby), so a spoke dropped at its setup
  does not end standby,
* \|d\| > 32.

The core holds a spoke from about 10 core cycles after its last beat until
its buffer is released, about 10 core cycles before its walk ends. A
testbench that needs a known outcome keeps an idle gap at least 100 core
cycles away from the standby limit.

::

    CORDIC seed
      q = b[15:14]
      x = 39797    y = 0    z = b[13:0] << 8            angle units of 2^-24 revolution
      for i = 0 to 15
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
      (c, s) = (x, y) for q = 0, (-y, x) for q = 1, (-x, -y) for q = 2, (y, -x) for q = 3

    ATAN[i] = round(atan(2^-i) / (2 pi) * 2^24)
            = 2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
              10430, 5215, 2608, 1304, 652, 326, 163, 81

    recursion, |d| <= 32
      C[k] = round(cos(2 pi k / 65536) * 2^16)    S[k] = round(sin(2 pi k / 65536) * 2^16)    k = -32 to 32
      c' = (c * C[d] - s * S[d]) >>> 16
      s' = (s * C[d] + c * S[d]) >>> 16

Rounding is to the nearest integer, halves up. C[k] = 65536 for every k in
the table and S[0] = 0, so a step with d = 0 leaves (c, s) unchanged. Each
sum is floored once, after the full-width addition.

Error bound
-----------

The error of c and s against the exact cosine and sine is at most 165 LSB of
2^-16 (2.5 x 10^-3). The seed is within 29 LSB, because the angle left
after 16 iterations is at most ATAN[15] (2.0 LSB), the floors of 16
iterations add at most 26.5 LSB through a gain below 1.17, and the start
value adds 0.3 LSB. A recursion step with truncating arithmetic adds at most
2.12 LSB to the error vector (1.41 LSB from the two floors and 0.71 LSB from
the rounded table), and the rotation keeps the earlier error. A seed is
followed by at most 63 steps and the gap vector takes one more, so the bound
is 29 + 64 x 2.12, with a small allowance for the gain of the table entries.
The reference model checks the bound over full revolutions at several step
sizes and across bearing jumps and dropped spokes. Its worst case is
94.6 LSB, and the seed alone is within 11.2 LSB over all 65,536 bearings. At
the reset range step of 0.25 pixels a sample, the bound moves the last sample
by at most 1.3 pixels.

Gap, step vectors and origin
----------------------------

::

    g   = d >>> 1                     g = 0 after a seed, so the gap lane is off for that spoke
    cg  = (c * C[-g] - s * S[-g]) >>> 16
    sg  = (s * C[-g] + c * S[-g]) >>> 16

    step = RANGE_STEP[15:0], unsigned
    dx  = (step * s) >>> 16           dy  = -((step * c) >>> 16)
    gdx = (step * sg) >>> 16          gdy = -((step * cg) >>> 16)

    X0  = (256 << 16) + (OFFSET.x << 12) + (TRANSLATION.x << 12)
    Y0  = (256 << 16) + (OFFSET.y << 12) + (TRANSLATION.y << 12)

Screen x runs right and y runs down. OFFSET and TRANSLATION are sign-extended.
dx, dy, gdx, gdy, X0, Y0 and the accumulators are ACC_BITS = 28-bit two's
complement values with 16 fraction bits, and every sum wraps modulo 2^28. The
host must keep OFFSET plus TRANSLATION within 1,750 pixels of zero on each
axis. Inside that range no wrapped position falls inside the window, and
outside it the spoke origin is not specified. The gap lane is enabled when
g is not 0. Note that d = 1 gives g = 0 and no gap lane, while d = -1 gives
g = -1 and a gap lane on the previous spoke's bearing.

Walk
----

::

    for n = 0 to 2047
      X  = X0 + n * dx     Y  = Y0 + n * dy        by accumulation, modulo 2^28
      GX = X0 + n * gdx    GY = Y0 + n * gdy
      primary lane at (X >>> 16, Y >>> 16)
      gap lane at (GX >>> 16, GY >>> 16), only when the gap lane is enabled and n >= GAP
      a lane at screen pixel (sx, sy) counts only if 0 <= sx <= 511 and 0 <= sy <= 511
      its memory pixel is ((sx + ox) mod 512, (sy + oy) mod 512)
      v = 0 if sample[n] < threshold, else max(1, sample[n] >> 4)
      each counting lane sends (memory pixel, v) when v is not 0

(ox, oy) is the applied origin, which does not change while a spoke is
walked. When both lanes name one memory pixel, the gap lane's update is
dropped. Both lanes carry the same sample, so nothing is lost. Updates of one
spoke reach the switch in sample order.

Addressing
==========

======================  =============================================
quantity                rule
======================  =============================================
partition               p = 2 (y mod 2) + (x mod 2)
local coordinates       u = x >> 1, v = y >> 1, each 0 to 255
word column and nibble  k = u >> 4, nibble = u mod 16
macro                   m = (k + v) mod 4
macro address           4 v + (k >> 2), 10 bits
word tag                {m[1:0], address[9:0]}, TAG_BITS = 12
nibble in a word        nibble i is bits [4i+3:4i] of the 64-bit word
======================  =============================================

The mapping is one-to-one, and horizontally or vertically neighbouring words
of one partition lie in different macros.

Partition interface
===================

============================  =======  ====================  ===========================================================================
port                          dir      width                 meaning
============================  =======  ====================  ===========================================================================
``core_clk``, ``core_rst_n``  in       1                     clock, and the top's synchronized core reset
``test_mode``, ``scan_en``    in       1                     scan control, ``scan_en`` drives the clock gates' test enable
                                                             and holds the macro enables low
``scan_in``, ``scan_out``     in, out  BANK_SCAN_CHAINS = 2  scan chains, ``scan_out`` tied low in RTL
``upd_valid``                 in       1                     update present
``upd_word``                  in       12                    word tag
``upd_nibble``                in       4                     nibble in the word
``upd_value``                 in       4                     pixel value, merged by max-hold
``upd_credit``                out      1                     one update FIFO entry freed
``swp_valid``                 in       1                     sweep operation present
``swp_op``                    in       2                     SWP_DECAY (0), SWP_CLEAR_NIBBLES (1), SWP_CLEAR_WORDS (2)
``swp_word``                  in       12                    word tag, of which CLEAR_WORDS uses only the address [9:0]
``swp_arg``                   in       16                    DECAY [3:0] step, CLEAR_NIBBLES nibble mask, CLEAR_WORDS [3:0] macro mask
``swp_credit``                out      1                     one sweep FIFO entry freed
``rd_valid``                  in       1                     readout read request
``rd_word``                   in       12                    word tag
``rd_credit``                 out      1                     one read FIFO entry freed
``rd_resp_valid``             out      1                     read data returned, in request order
``rd_resp_data``              out      64                    the word as the macro holds it, held until the next response
``bank_idle``                 out      1                     no update or sweep work in the previous cycle (see below)
============================  =======  ====================  ===========================================================================

Every input is registered inside the partition before use, and every output
leaves from a register. The top registers the other end of each port in the
spine. CLEAR_WORDS clears the given address in every macro whose bit is set in
the mask, and CLEAR_NIBBLES zeroes the masked nibbles of one word. An
operation with ``swp_op`` = 3 is accepted and has no effect.

``bank_idle`` is high when, in the previous cycle, the ``upd_`` and ``swp_``
input registers and FIFOs and the operation register were empty, no fill was
in flight, no entry was dirty and no zero write was queued. Readout reads
change no word and do not count, so a clear can finish under full readout
traffic.

The top gates each partition's ``core_clk`` and stops it while the partition
has no work. The clock has an edge at the end of every cycle in which a
``*_valid``, a ``*_credit`` or ``rd_resp_valid`` is high, ``bank_idle`` is
low, or a credit or read response of the partition is owed, and at the end of
each of the 4 cycles that follow. It runs throughout core reset and while
``scan_en`` is high. A stopped partition therefore sees no valid and holds
its credits and ``rd_resp_valid`` low and ``bank_idle`` high. The top's RTL
checks this at every core root edge in simulation, and a dropped edge that a
port needed is reported as an error whose text begins with
``partition gate:``.

Credits
-------

Each of ``upd_``, ``swp_`` and ``rd_`` has an input FIFO in the partition, and
the top holds one credit for each free entry. The ``upd_`` FIFO has
UPDATE_CREDITS = 8 entries, because a credit takes about six cycles to come
back and a burst of updates to one partition must run at one a cycle. The
``swp_`` and ``rd_`` FIFOs have PORT_CREDITS = 4 entries. The rules are the
same for all three ports:

* After core reset the top holds one credit for each entry and the FIFO is
  empty.
* The top sends an operation by holding ``*_valid`` high for one cycle with its
  fields, which spends one credit. It never sends without a credit. There is
  no ready signal, and the partition takes every valid cycle.
* The partition pulses ``*_credit`` for one cycle each time it removes an entry
  from that FIFO, at most once a cycle. Each pulse returns one credit, and the
  count never exceeds the FIFO's depth.
* All credits home means that the FIFO is empty and nothing is in flight on
  that port.
* The readout sends a read only when it holds a credit and has room for one
  more response. Responses come in request order, one a cycle at most, with
  no back-pressure.

A send without a credit, a credit pulse with nothing to return, and a
response that finds no room are protocol errors.

``bank_idle`` passes through the partition's output register and the spine's
register, so a sample can predate the last operations sent. Sweep control
counts a ``bank_idle`` sample only if the spine register holds it in the
second cycle after the last ``swp_credit`` pulse at the partition pin or
later, which is the first cycle in which its count shows every credit home.
An earlier sample can show the partition idle while a clear is still in its
input register.

Partition behaviour
===================

The partition moves one operation a cycle from the head of its update or
sweep FIFO into its operation register. That move is the acceptance, and the
partition's memory behaves as if every accepted operation were applied to a
flat image in the order of acceptance. An update is taken before a waiting
sweep operation, but a sweep operation is taken at the latest after 15
updates have passed it. Acceptance stalls only while the combining buffer
cannot take the head operation, for example when a word that misses finds no
free entry.

The combining buffer holds up to COMBINE_ENTRIES words, a parameter of
``ppi_bank`` that is fixed in the design plan. It reads a word that misses,
merges accepted operations into the words it holds and writes dirty words
back. Readout reads see the macros only, so an operation becomes visible to
the readout once its word has been written back. After a core reset, dirty
words not yet written back are lost, and a macro write already launched
completes.

===================================================  ==========================================================================
event                                                timing
===================================================  ==========================================================================
``*_valid`` at the pin to the ``*_credit`` pulse     3 cycles when the FIFO is empty and the operation is accepted at once
``rd_valid`` at the pin to ``rd_resp_valid``         6 cycles when the macro port is free
readout read at the head of its FIFO                 waits at most 3 cycles for its macro port and is granted by its fourth
merge of an update that hits an open word, to the    2 cycles when the macro port is free
macro write
merge of an operation that misses, to the macro      6 cycles when the macro port is free
write
first merge into a dirty word, to the macro write    at most 8 cycles, apart from cycles in which its macro port serves a fill,
                                                     a zero write or an urgent readout read, or another word takes the single
                                                     write-back slot
CLEAR_WORDS on words the buffer does not hold        one operation a cycle, so a full clear writes four words a cycle
===================================================  ==========================================================================

While a dirty word waits for the write-back slot, no other word takes the
slot more than twice, so a stream of updates to one word cannot hold back the
write-back of another.

An operation merges in the cycle after its acceptance, which is 3 cycles
after ``*_valid`` at the pin when the FIFO is empty. The macro write is the
cycle in which the macro's enable and write inputs are high.

The partition RTL checks the write-back bound with an assertion in every
simulation that includes it, the top's testbench too. It counts from the merge
that makes a clean word dirty, that cycle included, to the macro write. A
cycle is left out only while the word is open and dirty and either its macro
port serves a fill, a zero write or an urgent readout read, or another word
takes the write-back slot. The cycles in which a missed word waits for its
fill all count. A count above 8 is reported as an error whose text begins
with ``write-back bound:``, and the run fails.

Fills, zero writes and write-backs go before readout reads on a macro port.
A readout read that has lost its macro port twice at the head of its FIFO
blocks new misses, zero writes and write-backs on its macro, which gives the
bound in the table.

Readout responses come in the order of the reads, at most one a cycle, and
never sooner than 6 cycles after ``rd_valid``. The next read reaches the head
of the FIFO in the cycle after the one ahead of it is granted, so a response
comes at most 3 cycles after the later of 6 cycles from its read and the
cycle after the previous response.

Words being read or cleared
---------------------------

A word that misses is read from its macro, and the buffer holds it in FILL
until the read data returns. Operations that meet such a word, or a word
whose zero write is still queued, follow these rules:

* A CLEAR_WORDS that misses a word queues a zero write to its macro. No fill
  read and no write-back of that word reaches the macro between the
  acceptance of the clear and the zero write, so every later operation on the
  word starts from zero.
* A CLEAR_WORDS that hits a held word queues no zero write. The word is
  zeroed in the buffer and reaches its macro by its write-back, so a clear
  writes each of its words exactly once.
* A CLEAR_WORDS that hits a word in FILL makes it open, zero and dirty in the
  same cycle. The updates already merged into it are discarded, because they
  are older than the clear, and the read data is dropped when it returns. The
  entry goes to another word no earlier than the cycle in which that data
  returns.
* A decay or CLEAR_NIBBLES that hits a word in FILL waits in the operation
  register until the read data has merged, and no other operation is accepted
  meanwhile. One that misses is applied to the word read from the macro,
  ahead of the updates accepted after it.
* An update that hits a word in FILL merges into it, and each nibble ends as
  the larger of the read nibble and the merged one.

Decay and clear
===============

Decay
-----

When DECAY.interval is N > 0, a decay sweep starts every N x 65,536 core
cycles. The timer runs only while the interval is not 0, starts at the commit
that sets a new interval, and restarts at each expiry. A commit that leaves
the interval as it was does not restart it. The timer counts every core
cycle, also in standby while the conversion clock is stopped, and core reset
sets the interval to 0 and clears the timer. An expiry that comes while a
sweep or a clear is still running starts its sweep when they have ended, and
expiries that wait together start one sweep. A commit that changes the
interval, or sets it to 0, restarts or stops the timer but leaves an expiry
that is already waiting in place, so its sweep still runs, and a sweep that
has started always runs to its end. An expiry inside the ring access of such
a commit may fall on either side of it. With no other traffic a sweep takes
about two core cycles a word, about 8,200 core cycles in all, and shows at
the ports only as STATUS bit 2 low while bits 0 and 1 are low. A sweep sends
SWP_DECAY with the DECAY.step that is committed when the sweep starts, for
each of the 4,096 words of every partition. Each pixel p becomes
max(0, p - step). Every partition is swept in tag order, from tag 0 to tag
4,095, so a sweep begins with address 0 of macro 0.

Clears
------

A full clear sets every pixel to 0, as SWP_CLEAR_WORDS with macro mask 4'hF
for addresses 0 to 1023 in every partition. At the top a full clear takes
about 1,600 core cycles, set by the ``swp_`` credits. It runs after core reset
before the first spoke and the first frame, before a spoke that requires it
(see Settings commit), and at a recenter that shifts an axis by 256. A full
clear before a spoke does not hold the readout.

A band clear sets to 0 the memory pixels that a recenter brings into the
window, and nothing else. With the applied origin (ox, oy) and the new one
(ox', oy'), the shift on each axis is Dx = ((ox' - ox + 256) mod 512) - 256
and Dy likewise, each from -256 to 255. A shift of -256 on either axis gives
a full clear instead. Otherwise the band is

* memory columns ox to ox + Dx - 1 (mod 512) in every row when Dx > 0, or
  ox' to ox - 1 when Dx < 0,
* memory rows oy to oy + Dy - 1 (mod 512) in every column when Dy > 0, or
  oy' to oy - 1 when Dy < 0.

In each partition, sweep control sends CLEAR_NIBBLES with a nibble mask for
every row of each word column that the column band touches, then
CLEAR_WORDS with macro mask 4'hF for addresses 4v to 4v + 3 of each local
row v in the row band. A shift of 255 on both axes takes up to 2,816
operations a partition.

A clear never overtakes an update that was queued before it. Every clear runs
this sequence:

1. The walker is held at a spoke boundary.
2. Clears are sent only when both lanes are idle, the switch queues and
   boundary registers are empty and all ``upd_`` credits are home.
3. The clear is finished when all its operations have been sent, all ``swp_``
   credits are home and every partition has then shown ``bank_idle`` high,
   with samples counted as under Credits.
4. The walker is released.

Recentering
===========

A commit whose ORIGIN differs from the committed origin stages the whole
shadow set and starts a recenter. Until step 3 below, spokes are set up with
the set in force before that commit, and the walker and readout keep the old
origin. A later commit that also differs replaces the staged set, so the last
one before step 3 is loaded. A later commit whose ORIGIN equals the committed
origin cancels the recenter and takes effect like any other commit.

1. The readout stops at the end of its frame, or at once if it is already
   stopped, and all its reads return. It holds there.
2. The setup starts no new spoke. The walker finishes the spokes already set
   up, with the full clear first if one requires it, and stops at the next
   spoke boundary with the update switch empty.
3. The staged set becomes the committed set, and the band between the
   applied origin and the staged origin is cleared as above.
4. The staged origin becomes the applied origin of both the walker and the
   readout in one cycle.
5. The readout and the setup are released. The next frame and the next spoke
   both use the new origin, and that spoke takes the loaded set or a later
   commit.

In standby the walker is already at a spoke boundary, so the new origin is
applied at the end of the current frame. A commit that comes after step 3 has
begun is not part of this recenter. If it changes ORIGIN again, STATUS bit 3
stays high after step 4, the readout may start one more frame, and a further
recenter follows at the end of that frame.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - both lanes of one sample on one pixel
     - one update, the gap lane's is dropped
   * - both lanes on one partition, different pixels
     - both queued and applied, the walker stalls only when the queue is
       full, order free
   * - updates on one word
     - max-hold per nibble, order free
   * - update and decay on one word
     - order free, the pixel ends at max(p, v) - s or max(p - s, v), floored
       at 0
   * - update and a waiting sweep operation in one partition
     - the update first, the sweep operation after at most 15 updates
   * - update and clear on one word
     - cannot meet, updates queued before the clear are applied first and
       updates of later spokes after it. At the partition pins they apply in
       acceptance order, and an update sent after a clear that waits at the
       head of its FIFO is accepted first, which is why clears follow the
       sequence under Clears.
   * - decay and clear on one word
     - in the order sent on ``swp_``, a cleared nibble ends at 0 either way
   * - decay sweep and a clear
     - the sweep pauses from the request of the clear until the clear is
       finished, then resumes. The wait of a recenter in its steps 1 and 2
       does not pause it.
   * - decay timer expiring during a decay sweep
     - the next sweep starts when that one ends, at most one expiry is held
   * - write-back, fill or zero write against a readout read on one macro
       port
     - the write-back, fill or zero write first, within the readout's bound
       on waiting
   * - readout read and an update not yet written back
     - the beat shows the value before or after the update
   * - readout and a full clear for a range or orientation change
     - each pixel of the frame shows its value before or after the clear
   * - readout and a decay sweep
     - each word of a frame shows its value before or after its decay, so a
       frame that starts while a sweep runs, or less than a frame's reads
       ahead of it, can show both. A frame that starts after the sweep's
       last write-back shows every pixel decayed.
   * - commit that changes DECAY.interval and a waiting expiry
     - the expiry stays and its sweep runs, see Decay
   * - ring write to a shadow register during a spoke
     - no effect until COMMIT
   * - CONTROL.convert_enable cleared during a spoke
     - the spoke being walked or set up completes, later spokes are dropped
       and counted
   * - COMMIT while a spoke is walked
     - the spoke keeps its set, the next spoke set up takes the new one
   * - COMMIT during a spoke's setup
     - the spoke gets the set latched when its setup started, whole, and a
       clear it requires runs just before its walk
   * - COMMIT during a frame
     - the frame is unaffected, a new origin waits for the frame's end
   * - COMMIT while a recenter is pending
     - the staged set is replaced, or the recenter is cancelled when ORIGIN
       equals the committed origin
   * - recenter
     - both origins switch between frames and between spokes, after the
       band clear
   * - spoke arriving with both buffers busy
     - dropped whole and counted
   * - ring request while the core is in reset
     - RING_STATUS_ERROR with data 0
   * - request to this node while a response is owed
     - consumed, no answer

Reset of one domain
===================

No port accepts a transfer while the logic behind it is in reset. Each
crossing carries a synchronized in-reset flag in each direction through two
stages. A received toggle or Gray pointer passes through two more
destination stages than the flag, so the flag always blocks it first. While
one side sees the other side's flag, it ignores the toggles and pointers it
receives, and the crossing returns to its empty state. The spoke buffers
are the one exception, given under vid_rst_n.

core_rst_n
----------

Every core_clk register of the top and of the four partitions that holds
state is reset. The shadow and committed sets, CONTROL and the counters
return to their reset values, the combining buffers lose their entries and
the credits return to 4. The macros keep their contents until the full clear,
and their enables fall at the first core_clk edge. Across the crossings, the
video receiver frees both spoke buffers and discards the spoke it is
receiving, both pixel FIFO pointers are held at zero, and the ring node
answers every request with RING_STATUS_ERROR. From the fourth pix_clk edge
after ``core_rst_n`` falls, no beat is added to the pixel stream. The beat
then on the port stays until it is taken, and ``pix_tvalid`` then stays low
until the first frame after the full clear. After release the sweep control
runs the full clear, and the first spoke is seeded.

vid_rst_n
---------

``vid_tready`` is low and beats are ignored. The spoke being received is lost.
The core drops every spoke it holds whose last word the walker has not read,
counting each. A full clear that such a spoke's set requires runs whole or not
at all. A walk in progress runs to its end on its own samples, so all
its updates reach the image, but it is counted as dropped and not as
converted. The walk is in progress if the walker took its spoke by the third
core_clk edge after ``vid_rst_n`` falls.

After the reset the receiver writes a spoke buffer only once the core has
released it:

* Buffer 0 is released at once, unless the walk in progress reads it. It is
  then released within 8 vid_clk cycles after the walker has read its last
  word.
* Buffer 1 is released within 32 vid_clk cycles after ``vid_rst_n`` rises
  or after buffer 0 is released, whichever is later. If the walk in
  progress reads it, it is released within 8 vid_clk cycles after the walker
  has read its last word instead. Buffer 1 is never released before
  buffer 0.

The first spoke after the reset goes to buffer 0. If its header beat 0 comes
while buffer 0 is not released, the spoke is dropped whole and counted as a
spoke without a free buffer. The spoke numbering restarts, so the next spoke
is number 0 and is seeded.

pix_rst_n
---------

``pix_tvalid``, ``pix_tlast`` and ``pix_tuser`` are low and ``pix_tready`` is
ignored. The core side holds both FIFO pointers at zero and continues the
frame it was reading, whose beats are discarded. After the reset, the pixel
side discards every beat until the first beat of the next frame, which is
the first beat offered. That frame starts at the end of the interrupted one,
or once both sides of the FIFO are out of reset if that is later. The end of
the interrupted frame is a frame boundary for a pending recenter.

ring_rst_n
----------

``ring_tx_valid`` is low, and bytes arriving on ``ring_rx_data`` are neither
forwarded nor answered. A request whose toggle reached the core before the
flag may be carried out, but no response is sent for it. Registers keep their
values.

Minimum lengths
---------------

A flag reaches the destination within 3 of its cycles, a toggle or Gray
pointer within 5, and the destination acts one cycle later. A reset is held
for at least 8 cycles of the slowest clock of the domains it must clear,
which covers those 6 destination cycles and the 2-cycle release in its own
domain.

==============  ====================  ========  ===============================================
reset           clocks it must clear  minimum   in cycles
==============  ====================  ========  ===============================================
``core_rst_n``  core, vid, pix, ring  800 ns    80 core_clk, 40 vid_clk, 52 pix_clk, 8 ring_clk
``vid_rst_n``   vid, core             160 ns    8 vid_clk, 16 core_clk
``pix_rst_n``   pix, core             123.1 ns  8 pix_clk, 13 core_clk
``ring_rst_n``  ring, core            800 ns    8 ring_clk, 80 core_clk
==============  ====================  ========  ===============================================

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - first access and its outcome
   * - ``core_rst_n``
     - a ring request starting 4 or more ring_clk cycles after the reset
       rises gets a normal response, an earlier one may get RING_STATUS_ERROR
   * - ``core_rst_n``
     - a spoke whose header beat 0 comes 5 or more vid_clk cycles after the
       reset rises is converted after the full clear
   * - ``vid_rst_n``
     - ``vid_tready`` rises within 4 vid_clk cycles after the reset rises,
       and a spoke whose header beat 0 is the first beat taken is received,
       unless the walk in progress at the reset reads buffer 0
   * - ``pix_rst_n``
     - the first beat offered after the reset carries ``pix_tuser``
   * - ``ring_rst_n``
     - a frame is received when ``ring_rx_valid`` is low at the fourth
       ring_clk edge after the reset rises and its first byte comes at the
       fifth edge or later

Scan
====

In the func mode ``test_mode`` and ``scan_en`` are low. In the shift mode both
are high, the clock mux at the root of every domain selects ``scan_clk``, and
the resets are held inactive. The top has TOP_SCAN_CHAINS = 12 chains.

================================  =============================================
``scan_in`` / ``scan_out`` index  chain
================================  =============================================
0 to 3                            the top's own chains
4 + 2b + i                        chain i (0 or 1) of ``u_bank<b>``, b = 0 to 3
================================  =============================================

The chains are stitched by location and ordered by clock tree, with a lockup
latch where a chain crosses trees. ``scan_out`` is tied low in RTL and
connected by scan insertion. The launch registers of the bank and spoke RAMs
are on the chains and the macro clocks run in shift, so every macro chip
enable (``A_MEN`` of the 16 bank RAMs, ``A_MEN`` and ``B_MEN`` of the 2 spoke
RAMs) is held low while ``scan_en`` is high, whatever the launch registers
hold. Shift therefore neither reads nor writes a RAM, and each RAM keeps its
contents through a scan test. The registers do not, so assert every reset
after a scan test. The full clear after core reset then restores a blank
image.
