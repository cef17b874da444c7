==========================================
Receive image design specification
==========================================

The receive image takes 32 channels of 12-bit echo data from four serial LVDS
converters, focuses four parallel receive beams for every transmit, and turns
each beam into a line of gray-level pixels. Lines are averaged frame to frame,
double-buffered in an external 1M x 36 synchronous SRAM and streamed to the
tablet over a 32-bit USB FIFO bridge. The target is the LFE5U-85F, grade 8,
CABGA554. A grade 7 build of the same source runs the datapath folded by two
at 80 MHz with every rate kept.

This document fixes every word width, rounding and saturation rule once. The
reference model in ``model/`` and the RTL implement exactly these rules, and
every test compares the two bit for bit. The unit chapters at the end hold the
detail of each unit. Ports and registers as seen from outside are in
the interface document, the pins in the pin and bank plan and the clocks in the
clock and reset plan.

The receive chain follows the processing of "FPGA-based high-frequency
ultrasound imaging experiment platform" (Zhou and Zheng), sections 1.3.1 to
1.3.3: bandpass filter, quadrature demodulation against stored sine and cosine,
low-pass filter and decimation, magnitude, log compression to 256 levels. The
frame averaging and the ping-pong interlock follow "FPGA and SRAM real-time
acquisition of B-mode ultrasound images", sections 3.2 and 3.3.

Rates and sizes
===============

=============================  ==========================  =====================================
Quantity                        Value                       Derivation
=============================  ==========================  =====================================
Transmit period                 125 us                      8,000 transmits/s
Beams per transmit              4                           line l = 4t + b
Frame                           256 lines, 64 transmits     64 x 125 us = 8 ms, 125 frames/s
Samples per line N              4,096 at 40 MS/s            102.4 us, 78.8 mm at 1,540 m/s
Lag D                           host register, D <= 1,023   line busy N + D slots
Output points per line          N/4 = 1,024                 decimation by 4, 10 MS/s
Pixels per frame                256 x 1,024 x 8 bit         256 KiB, 65,536 words of 32 bit
Sample slot                     3 cycles of 120 MHz         25 ns, one converter sample
=============================  ==========================  =====================================

N and the number of transmits per frame T are registers (``SAMPLES_PER_LINE``,
``TRANSMITS_PER_FRAME``). The product setting is N = 4,096 and T = 64. Short
settings exist for simulation only and change no hardware.

A line is busy for N + D slots of input plus at most P = 96 slots of pipeline
after the last sample is written. With N = 4,096 the period of 5,000 slots
holds any D up to 808, so D < 800 is the supported range at the product
setting. Larger D is accepted by the hardware, and the line sync that then
arrives while the previous line is busy is treated as early.

Clock domains
=============

=================  ===========  ===========================================  ===========================
Name               Frequency    Source                                       Logic
=================  ===========  ===========================================  ===========================
``clk_bit[k]``     240 MHz DDR  DCO pin of converter k, ECLKSYNCB             IDDRX2F
``clk_word[k]``    120 MHz      CLKDIVF /2 of ``clk_bit[k]``                  link FIFO write side
``clk_link``       120 MHz      PLL A CLKOP (VCO 480 MHz)                     link FIFO read side, alignment
``enc_ref``        40 MHz       PLL A CLKOS, 4.17 ns after CLKOP              sampled by ``clk_link``
``clk_dp``         120 MHz      same net as ``clk_link`` at grade 8           beamformer to pixels
``clk_sram``       133.33 MHz   PLL B CLKOP (VCO 666.67 MHz)                  SRAM controller, frame store
``clk_sram_fwd``   133.33 MHz   PLL B CLKOS, forwarded by ODDRX1F             SRAM CLK pin only
``clk_sram_cap``   133.33 MHz   PLL B CLKOS2                                  SRAM read data capture
``clk_bridge``     100 MHz      PLL C CLKOP from the bridge CLK pin           bridge interface
``clk_ctrl``       50 MHz       PLL D CLKOP (VCO 600 MHz)                     registers, SPI, status
=================  ===========  ===========================================  ===========================

At grade 7 ``clk_dp`` is PLL A CLKOS2 at 80 MHz and the fold factor is 2.

Each domain has its own active-high reset, asserted asynchronously and released
synchronously to its clock (``rst_link``, ``rst_dp``, ``rst_sram``,
``rst_bridge``, ``rst_ctrl``, and ``rst_word[k]`` per link).

Slot timing
-----------

``clk_dp`` cycles are grouped in slots of F cycles (F = 3 at grade 8). The slot
timer in ``clk_link`` samples ``enc_ref`` to find the encode phase and drives
``slot_phase`` (0 to F-1) and ``slot_first`` (high when ``slot_phase`` = 0).
``slot_count`` is a free-running 32-bit count of slots, one per encode edge.
Every unit after the link receivers advances by one sample per slot.

Number formats
==============

All arithmetic is two's complement integer arithmetic. ``>>>`` is an arithmetic
(floor) right shift. ``sat_W(x)`` clamps x to the W-bit signed range
[-2^(W-1), 2^(W-1) - 1]. ``rnd_S(x)`` is ``(x + 2^(S-1)) >>> S``, rounding half
up. No other rounding exists in the chain.

Samples
-------

A converter sample ``x[c][i]`` is 12-bit signed. Channel c = 8k + d is lane d
of converter k. A blanked converter delivers 0 on its eight channels. Index i
counts slots from the start of the line: sample 0 is the conversion taken at
the encode edge that launched the line sync (see `Line and frame timing`_).

Delay interpolation
-------------------

Each beam b has a delay table of 32 channels x 512 knots. A knot ``K`` is 18-bit
unsigned in units of 1/64 sample, so it spans 0 to 4,095.984 samples. Knot j
belongs to output sample 8j. For output sample k, with ``j = k >> 3`` and
``m = k & 7``::

    K0 = K[b][c][j]
    K1 = K[b][c][j + 1]      if j < 511
    K1 = K[b][c][511]        if j = 511      (knot 511 held for k = 4,088..4,095)
    r  = (8*K0 + m*(K1 - K0) + 256) >> 9     (13-bit unsigned read offset)
    if r > D:  r = D, and the delay clamp flag is set

The difference ``K1 - K0`` is signed. The value ``8*K0 + m*(K1 - K0)`` is never
negative because it lies between ``8*K0`` and ``8*K1``. Note that r reaches
4,096 for knots of 262,112 and above, so it needs 13 bits before the clamp; a
12-bit r would wrap to 0 and miss the clamp. The clamp flag is set whatever
the channel's weight.

Beam sum
--------

Beam b reads ``x[c][k + r[b][c][k]]`` for output sample k. This index is never
more than D ahead of k and the line buffer ring holds 1,024 samples, so every
read falls inside the ring for any D <= 1,023. At D = 1,023 the write of
sample k + 1,024 lands on the ring address of sample k, so the beamformer
must read sample k before that write, which its port schedule does.

The apodization table of beam b holds ``A[b][z][c]``, 32 zones x 32 channels,
16-bit unsigned (weight = A / 65,536). Zone ``z = k >> 7``. ::

    acc[b][k]  = sum over c of A[b][z][c] * x[c][k + r[b][c][k]]     (33-bit signed)
    beam[b][k] = rnd_17(acc[b][k])                                    (17-bit signed)

The beam never saturates: ``|acc| < 32 x 2,048 x 65,535``, so
``|beam| <= 32,767``.

Bandpass filter
---------------

A symmetric 24-tap FIR with twelve 18-bit signed coefficients ``h[0..11]``
(value h / 2^17) per beam. Inputs before sample 0 of the line are zero. ::

    s[i]   = x[n - i] + x[n - 23 + i]          (18-bit signed, i = 0..11)
    bp[n]  = sat_18(rnd_17(sum over i of h[i] * s[i]))

where x is the beam output. Filters shorter than 24 taps set the outer
coefficients to zero.

Quadrature demodulation
-----------------------

The cosine and sine tables hold 512 entries each, 18-bit signed (value / 2^17).
The index is ``n & 511``, so the line always starts at entry 0. The host loads
whatever sign convention it wants, typically cos and -sin. ::

    mi[n] = sat_18(rnd_17(bp[n] * cos[n & 511]))
    mq[n] = sat_18(rnd_17(bp[n] * sin[n & 511]))

Low-pass filter and decimation
------------------------------

A 24-tap FIR with 18-bit signed coefficients ``g[0..23]`` (value g / 2^17),
applied to I and Q alike, keeping one output in four. The decimation phase
``PHI`` (0 to 3, register ``DECIM_PHASE``) selects which input sample ends each
output. Inputs before sample 0 are zero. ::

    I[m] = sat_18(rnd_17(sum over i of g[i] * mi[4m + PHI - i]))     m = 0 .. N/4 - 1
    Q[m] = sat_18(rnd_17(sum over i of g[i] * mq[4m + PHI - i]))

Envelope
--------

A 12-iteration CORDIC in vectoring mode on ``(|I|, |Q|)``, with 21-bit signed
working registers and floor shifts::

    x = |I|, y = |Q|
    for i = 0 .. 11:
        if y >= 0:  x, y = x + (y >>> i), y - (x >>> i)
        else:       x, y = x - (y >>> i), y + (x >>> i)
    env[m] = x                                             (20-bit unsigned)

The CORDIC gain of 1.64676 stays in ``env`` and is absorbed by the log offset.
``env`` is at most 1.64676 x 131,072 x sqrt(2) < 2^19.

Log compression
---------------

A leading-one detector and a 256-entry mantissa table. For ``env`` = 0 the log
value is 0. Otherwise, with e the position of the leading one (0 to 19)::

    u    = env << (19 - e)                    (bit 19 set)
    f    = (u >> 11) & 255
    L[m] = 256*e + T[f]                       (13-bit unsigned, 0 .. 5,119)
    T[f] = floor(256 * log2(1 + f/256) + 0.5)       T[0] = 0, T[255] = 255

L is in units of 1/256 of an octave (0.0235 dB). The gain and dynamic range are
set by ``LOG_OFFSET`` (13-bit unsigned) and ``LOG_SCALE`` (16-bit unsigned)::

    pix[m] = clamp((((L - LOG_OFFSET) * LOG_SCALE) + 2048) >>> 12, 0, 255)

For a dynamic range of R dB the host sets ``LOG_SCALE = round(255 x 4096 x 0.0235 / R)``
(60 dB gives 409). ``T`` is a fixed table generated by ``model/tables.py``.

Frame averaging
---------------

Pixels are averaged per position with the weight ``AVG_WEIGHT`` = w (1 to 16,
0 is read as 16). ::

    a_new = p                                      first frame
    a_new = (a_old * (16 - w) + p * w + 8) >> 4    otherwise

The first frame is the first frame after power-up, after scanning is enabled
and after unfreeze, and it stays first until a frame completes, so the lines of
a frame that was cut short are also written unmodified. If scanning is enabled
again while a complete frame is still finishing, that frame's completion ends
the first frame, and the next frame is averaged. ``a_new`` is written
back to the average and to the ping-pong buffer, and the host receives
``a_new``. With w = 16 averaging is off.

Data words
----------

==================  ==========================================================================
Word                Layout
==================  ==========================================================================
Pixel word (32)     ``p0 | p1 << 8 | p2 << 16 | p3 << 24``, p0 the shallowest of four points
SRAM pixel word     the pixel word in bits 31:0, bits 35:32 zero
I/Q word (36)       ``I[17:0]`` in bits 17:0, ``Q[17:0]`` in bits 35:18
I/Q on the bridge   two 32-bit words per point, I then Q, each sign-extended
==================  ==========================================================================

Line and frame timing
=====================

The transmit controller launches ``LINE_SYNC`` and ``FRAME_SYNC`` on a rising
edge of the encode clock, each high for at least one encode period. A line
sync with ``FRAME_SYNC`` high starts transmit 0 of a frame. Sample 0 of the
line is the conversion taken at the launching encode edge. The converter's
pipeline latency in encode cycles is the register ``CONV_LATENCY`` (default
16), and the link receivers subtract it, so all 32 channels and the line sync
meet at one slot.

The sequencer in ``clk_dp`` accepts or rejects each line sync:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - line sync with frame sync, idle or after T transmits
     - frame starts, transmit 0
   * - line sync, transmit t < T - 1 done, previous line idle
     - transmit t + 1
   * - line sync while the previous line is busy
     - ignored, ``EARLY_LINE`` flag
   * - line sync after T transmits without frame sync
     - ignored, ``EXTRA_LINE`` flag (missing frame sync)
   * - frame sync before T transmits are done
     - frame in progress cut short and not published, ``SHORT_FRAME`` flag,
       new frame starts at t = 0
   * - line sync while not scanning, frozen or not yet waiting for the first
       frame sync
     - ignored, no flag

A frame completes when the last line of transmit T - 1 has been written to
the SRAM. Only a completed frame is published to the host and swaps the I/Q
buffers. A frame that was cut short still updated the average for its
received lines.

SRAM memory map
===============

The SRAM holds 36-bit words at 20-bit addresses. Every line has a fixed stride
of 256 pixel words or 1,024 I/Q words, whatever N is.

================  ==================  ============  ==========================================
Region            Address             Words         Contents
================  ==================  ============  ==========================================
Average           0x00000 - 0x0FFFF   64K           running average, line l word w at l*256 + w
Frame buffer 0    0x10000 - 0x1FFFF   64K           ping-pong frame
Frame buffer 1    0x20000 - 0x2FFFF   64K           ping-pong frame
Unused            0x30000 - 0x3FFFF   64K
I/Q buffer 0      0x40000 - 0x7FFFF   256K          line l point m at l*1,024 + m
I/Q buffer 1      0x80000 - 0xBFFFF   256K
Unused            0xC0000 - 0xFFFFF   256K
================  ==================  ============  ==========================================

Two I/Q buffers are needed because one cannot keep the last complete frame
while a frame that is later cut short overwrites it. Capture alternates
between them and they swap only when a frame completes.

SRAM bandwidth
--------------

The SRAM's peak is 133.33 M words/s and the limit is 70%, 93.3 M words/s. The
receive window is the busy case, because every stream but the bridge read runs
only then (102.4 us of each 125 us). A read and a write never take adjacent
SRAM cycles. Each change of bus direction leaves one deselected cycle, because
the SRAM's assumed tCHZ and tCLZ would otherwise overlap our own drive (SRAM
interface budget in the frame store chapter). The store groups its reads into
one run per pixel burst, which makes two turnarounds every 400 ns, and we
count those cycles as load.

================================================  ===============  ======================
Stream                                            Average words/s  Receive window words/s
================================================  ===============  ======================
Averaging read, averaging write, ping-pong write  24.6 M           30.0 M
I/Q capture                                       32.8 M           40.0 M
Turnaround cycles, two per 400 ns                 4.1 M            5.0 M
Bridge read, capped                               8.2 M (demand)   16.0 M (cap)
Total                                             69.7 M (52.3%)   91.0 M (68.3%)
================================================  ===============  ======================

The bridge read cap is 16 M words/s, not the 8.2 M average demand, so that a
65,544-word frame packet is read in 4.1 ms. The ping-pong buffers then absorb
a host pause of up to about 3.9 ms in each 8 ms frame without a dropped
frame. Acquisition and its turnarounds leave at most 18.3 M words/s of the
limit to the bridge, and the cap keeps below that (frame store chapter). At
full size ``make full-pause`` measured a worst receive window of 68.3% over
192 windows and 50.2% on average, with no frame dropped
(``runs/ooc-sram-5.md``). That average is below the table's 52.3% because
the bridge read only two of the three frames between the first window and
the last.

Frame buffer ownership
======================

Two frame buffers, each FREE, WRITING, FULL or READING. The rules, which the
Murphi models check (see the frame store chapter):

* At frame start the writer takes a buffer that is not READING, preferring a
  FREE one. If only a FULL one is left, that unread frame is dropped and the
  dropped-frame count increments.
* A completed frame makes its buffer FULL. A frame cut short makes it FREE.
* The reader takes the newest FULL buffer when it starts a frame packet. The
  buffer becomes FREE once the bridge has put the packet's last word on its
  pins. A bridge reset before that returns it to FULL, and the frame is
  offered again.
* Freeze takes effect at the next frame boundary. Acquisition stops, the last
  complete I/Q buffer is kept, FULL frames stay readable and I/Q readback is
  allowed. Unfreeze restarts acquisition at the next frame sync, and that
  frame is a first frame.

Bridge packets
==============

Every packet starts with a header word ``{sync[7:0], type[3:0], length[19:0]}``
where length counts the words after the header. Host commands use sync 0x5A,
image packets 0xA5.

Host to image
-------------

========  =================  ========================================================
Type      Command            Words after the header
========  =================  ========================================================
0x1       register write     address (bits 15:0), data
0x2       register read      address
0x3       table load         table select (bits 7:0), start address, n data words
0x4       I/Q readback       first point (l*1,024 + m, 18 bits), point count (18 bits)
========  =================  ========================================================

Image to host
-------------

========  ==================  ========================================================
Type      Packet              Words after the header
========  ==================  ========================================================
0x1       frame               7 header words, then 4T lines of N/16 pixel words
0x2       response            ``{status[7:0], type[3:0], 4'b0, address[15:0]}``, data
0x3       I/Q readback        status word, then 2 words per point
========  ==================  ========================================================

Every command gets exactly one response or readback packet, in command order.
Status 0 is done, 1 refused while scanning, 2 bad address or select, 3 bad
packet, 4 refused while not frozen. Packets are never interleaved. At a packet
boundary a waiting response goes out before the next frame packet.

The seven frame header words are:

=====  =====================================================================
Word   Contents
=====  =====================================================================
1      frame number, the count of completed frames since reset, from 1
2      dropped-frame count
3      converters blanked while a line of the frame took samples, bits 3:0
4      error flags of the frame (host chapter): bit 0 early line sync, bit 1
       the frame cut the previous one short, bit 2 delay clamp, bit 3 extra
       line sync before the frame
5      ``{T[6:0], N[12:0]}``
6      ``{first-frame flag, 3'b0, weight[4:0]}``, weight 1 to 16
7      0
=====  =====================================================================

The header fields are wide enough for values that the registers refuse (T up
to 127, N up to 8,191). The register map limits T to 64 and N to 4,096, which
the average region and the delay tables hold.

Tables
======

Tables load only while ``STATUS.SCANNING`` is 0. A load during a scan is
refused whole. Table select bits 7:4 give the kind and bits 3:0 the beam; beam
15 writes all four beams.

=====  ==================  ================  =============  ============
Kind   Table               Entries per beam  Address        Data bits
=====  ==================  ================  =============  ============
0x1    delay knots         16,384            c*512 + j      17:0 unsigned
0x2    apodization         1,024             z*32 + c       15:0 unsigned
0x3    bandpass h          12                i              17:0 signed
0x4    cosine              512               n              17:0 signed
0x5    sine                512               n              17:0 signed
0x6    low-pass g          24                i              17:0 signed
=====  ==================  ================  =============  ============

Registers
=========

The register map, access rules and reset values are in the interface document.
Registers that shape a frame (``LAG_D``, ``SAMPLES_PER_LINE``,
``TRANSMITS_PER_FRAME``, ``DECIM_PHASE``, ``CONV_LATENCY``) are refused while
scanning. ``LOG_OFFSET``, ``LOG_SCALE`` and ``AVG_WEIGHT`` may be written at
any time and take effect at the next frame start.

The datapath copies these three registers at the frame start, the line start
of transmit 0, which comes L slots after the encode edge that launched the
frame sync (host chapter, Capture and delay), and every line of the frame is
computed with that copy. A write is in force for the first frame that starts
after it has crossed into ``clk_dp``. The crossing (``cfg_cdc``) holds the
whole register set steady in ``clk_ctrl`` while it crosses, captures every
bit at one ``clk_dp`` edge and loads its output at one edge only after two
successive captures agree. At any ``clk_dp`` edge each register is therefore
wholly old or wholly new, and a frame start during the crossing takes one of
the two values, never a mix. The crossing time counts from the ``clk_ctrl``
edge at which the register file applies the write. A write waits at most one
handshake round trip (4 ``clk_ctrl`` and 4 ``clk_dp`` periods, with one extra
cycle at each synchronizer for a late sample) to be taken, needs one more
round trip for the second capture, and the capture, compare and load take
6 ``clk_dp`` periods.

=====  ==================================  ===================================
Grade  Bound, 8 ``clk_ctrl`` and 14         Simulated (``common_cfg_cdc_latency``)
       ``clk_dp`` periods
=====  ==================================  ===================================
8      277 ns                              113 to 201 ns
7      335 ns                              150 to 222 ns
=====  ==================================  ===================================

So a write applied more than 277 ns (grade 7 335 ns) before a frame start is
in force for that frame, and a write applied after the frame start shows
first in the next frame. In between, the frame takes the old or the new
value whole. At the default latency of 16 the frame start comes about
600 ns after the frame sync's encode edge (625 ns at grade 7). A write of
LOG_SCALE applied 2.5 us after that edge, with T = 2, leaves both transmits
of that frame at the old value, and the next frame is the first with the new
one.

Unit chapters
=============

.. include:: spec/partition.rst
.. include:: spec/link.rst
.. include:: spec/beamformer.rst
.. include:: spec/chain.rst
.. include:: spec/framestore.rst
.. include:: spec/ownership.rst
.. include:: spec/host.rst
.. include:: spec/clocks_resets.rst
.. include:: spec/fold.rst
.. include:: spec/model.rst
