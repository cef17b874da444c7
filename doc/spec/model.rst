Reference model and echo synthesizer
------------------------------------

The reference model in ``model/`` computes every stage of the receive image
from converter samples to frame packets, with the integer rules of this
specification and nothing else. It is written in Python with NumPy, holds
every value in 64-bit integers, and works on whole arrays of channels, beams
and lines at once. A second, slow model in ``tests/model`` is written
straight from the rules with plain Python integers, and the two are compared
on random inputs. Every testbench compares the RTL with files that the model
writes, so the model is the only place where expected values come from.

The echo synthesizer places point targets in speckle in front of a linear
array, computes the echoes that each channel receives for each transmit and
quantizes them to the 12-bit converter format. It also writes the host tables
that belong to that probe: delay knots, apodization, filters, mixer tables
and the log registers.

Modules
^^^^^^^

===================  ======================================================================
Module               Contents
===================  ======================================================================
``model.tables``     log mantissa table T, and ``--log-hex PATH`` to write it for ``$readmemh``
``model.chain``      one function per rule: delay interpolation, beam sum, bandpass,
                     demodulation, low-pass and decimation, envelope, log compression, pixel
                     mapping, averaging, pixel and I/Q word packing
``model.frame``      lines of a transmit, frames, averaging over a frame sequence, frame
                     header and packet, I/Q readback
``model.synth``      probe, scan geometry, host tables, phantom and echoes
``model.case``       reads a case file from ``tests/cases`` and builds the model inputs
``model.export``     ``python3 -m model.export CASE OUTDIR`` writes the testbench files
===================  ======================================================================

The model raises an error for any value outside its field (a knot above 18
bits, a sample outside 12 bits, a CORDIC register outside 21 bits), so a rule
that could overflow shows up as a failing run and never as a wrapped value.
The read offset r is kept at full width before the clamp, because
``(8*K0 + m*(K1 - K0) + 256) >> 9`` reaches 4,096 for knots of 262,112 and
above. A delay path that keeps only 12 bits of r would wrap such a delay to 0
and miss the clamp, which the ``clamp`` case checks.

Probe and scan
^^^^^^^^^^^^^^

===========================  ===============  ==========================================
Parameter                    Value            Note
===========================  ===============  ==========================================
Elements                     128              0.3 mm pitch, 0.27 mm wide, 38.4 mm array
Center frequency             5.0 MHz          wavelength 0.308 mm at 1,540 m/s
Bandwidth                    65% at -6 dB     Gaussian pulse, sigma 4.6 samples
Sample rate                  40 MS/s          19.25 um of depth per sample
Receive aperture             32 channels      centered on the transmit
Transmit focus               30 mm            fixed, same 32-element aperture
Receive f-number             2                expanding aperture, Hamming window
Lines                        256              0.15 mm apart, half the pitch
===========================  ===============  ==========================================

Transmit t is centered between elements 2t and 2t + 1, and its four beams
lie at -1.5, -0.5, +0.5 and +1.5 line spacings from that center, so line
l = 4t + b sits at x = -19.2 mm + (l + 0.5) x 0.15 mm. Channel c receives the
element at (c - 15.5) x 0.3 mm from the transmit center. We assume that the
probe multiplexer presents the aperture in this order for every transmit,
because each beam has one delay and one apodization table for all transmits.
Near the ends of the array part of the aperture falls off the probe, and
those channels carry zero. A case can start its frame at any transmit
(``first_transmit``), so short frames image the middle of the array.

Echoes
^^^^^^

The phantom is a set of scatterers in the scan plane: point targets with the
amplitudes given in the case, and speckle scatterers placed uniformly with
the given density (per square millimetre) and normally distributed
amplitudes. The transmit reaches depth z at time z/c everywhere in its beam,
with a Gaussian lateral profile whose width narrows to 0.96 mm at the focus
and grows linearly with the distance from it. The echo of a scatterer reaches
channel c after (z + d)/c, where d is its distance to the element, and is
weighted by the element's obliquity and width factor. There is no
attenuation and no spreading loss. We take these as compensated by the
analog gain of the converter front end.

Each echo is a Gaussian-modulated cosine at 5 MHz. To keep full-size runs
short, the echoes of one channel are summed as complex phasors on a grid four
times finer than the sample rate, each split linearly between its two
neighbouring grid points, then convolved with the Gaussian envelope and
mixed back to 5 MHz. The carrier phase is exact, and the envelope position
is good to a fraction of a sample. A point target of amplitude 1 gives
``target_level`` x 2,047 on a channel below it. Optional white noise
(``noise_lsb``) is added before the samples are rounded and saturated to
-2,048..2,047.

Every random number comes from a NumPy generator seeded with the case seed
and a fixed stream number, so a case always gives the same samples with the
same NumPy build. The expected outputs are computed from the written
samples, so a testbench never depends on the synthesizer's floating point.

Host tables
^^^^^^^^^^^

The delay knot of beam b, channel c and knot j is the read offset at output
sample k = 8j in 1/64 sample, rounded. Output sample k looks at depth
z = k x 19.25 um on the beam, and the channel's echo from there arrives at
(z + sqrt(dx^2 + z^2))/c, while the output sample stands for 2z/c. So ::

    r = (sqrt(dx^2 + z^2) - z) / c x 40 MHz,   dx = channel x - beam x

which is never negative and falls with depth. The largest offset belongs to
the outer channel of an outer beam at depth 0, dx = 15.5 x 0.3 + 0.225 =
4.875 mm, which gives 126.6 samples. The lag D is the smallest multiple of 8
above the largest rounded read offset, 128 for the standard probe.

=====================  ==================================================================
Table                  Design
=====================  ==================================================================
Apodization            Hamming window over a half width of z / (2 x f-number), at least two
                       pitches, at the middle depth of each zone (2.46 mm per zone). The
                       aperture is full from zone 8 (19.5 mm) on. Peak weight 65,535.
Bandpass h             24-tap Hamming-windowed band-pass, 3.375 to 6.625 MHz, gain 1 at
                       5 MHz. -4.2 dB at the band edges, -42 dB at DC, -48 dB at 10 MHz.
Cosine and sine        5.0 MHz, 64 whole cycles in 512 entries, amplitude 131,071, cos and
                       -sin. Another probe gets the nearest frequency with whole cycles.
Low-pass g             24-tap Hamming-windowed sinc, 2.5 MHz, DC gain 1 (sum 131,074).
                       -36 dB at 5 MHz and below -64 dB from 8.25 to 11.75 MHz, the band
                       that decimation folds onto DC.
LOG_SCALE              ``round(255 x 4096 x 0.0235 / R)``, 409 for R = 60 dB.
LOG_OFFSET             chosen so that an echo of ``target_level`` on every channel of the
                       deepest zone in use maps to pixel 245.
=====================  ==================================================================

Coefficients are quantized as ``round(value x 2^17)`` and saturated to 18
bits. Three options make the tables harder to get right, for the review
findings on coefficient storage and on the last delay knot:

* ``apodization: random`` scales every weight by its own random factor
  between 0.6 and 1.0 and keeps every weight above zero, so each beam, zone
  and channel holds a different value.
* ``distinct_beam_filters`` moves every bandpass, low-pass, cosine and sine
  entry of every beam by up to 64 LSB, so the four beams load different
  tables and none is broadcast.
* ``last_knots: n`` replaces the last n knots of every beam and channel by
  random values below 64 x D. Knots 510 and 511 then differ in almost every
  channel, and samples 4,088 to 4,095 show whether knot 511 is held.
* ``forced_knots`` sets the listed knots to 262,143, and a ``lag`` below the
  geometry's makes the shallow delays clamp.

Frame sequence
^^^^^^^^^^^^^^

A case lists its frames. Each frame receives ``transmits`` transmits (T by
default). A frame with fewer was cut short by a frame sync: its lines update
the average and the I/Q capture, it is not published, and it leaves the
first-frame flag set. ``restart`` marks a frame that follows a scan enable or
an unfreeze, which sets the first-frame flag again. ``blank`` lists
(transmit, converter, first sample) entries. The model zeroes channels 8k to
8k + 7 from that sample on and flags converter k in the header, while the
exported samples stay unblanked, since the testbench stops the converter
instead. ``AVG_WEIGHT``, ``LOG_OFFSET`` and ``LOG_SCALE`` can change per frame.

The entries are the outcomes that the link chapter derives for the case's
link events ("Outcomes on the real pins"), because the model has no clocks to
derive them itself. On the simulated board a bit clock that stops at sample i
gives an entry from i - 4 in that line and from 0 in every line up to the line
start at which the link rejoins, a frame that moves at sample i gives one from
i - 2, and a link in window error gives one from 0 in every line. The test
compares each line's blanking with these entries before it compares the
frames.

The frame header follows the bridge packet rules. The model fills in what it
can know and takes the rest from the case:

=====  ==============================  ============================================================
Word   Field                           Source in the model
=====  ==============================  ============================================================
1      frame number                    completed frames since reset, this one included (first is 1)
2      dropped-frame count             case (``dropped``), because it depends on the host
3      blanked converters              converters blanked from a sample below N + D in this frame's
                                       transmits
4      error flags                     bit 1 after a frame cut short by a frame sync, bit 2 when any
                                       read offset clamps, bits 0 and 3 from the case
5      ``{T[6:0], N[12:0]}``           registers
6      weight and first-frame flag     w (1 to 16) in bits 4:0, first-frame flag in bit 8
7      reserved                        0
=====  ==============================  ============================================================

Words are numbered as in the specification's frame header table. The layout
is kept in one function (``model.frame.header_words``).

Link events
^^^^^^^^^^^

A case's ``link`` section sets up the converters and their events for the
top-level testbench. The model does not read it, and the export copies it
into ``manifest.json``, where ``tests/top/make_plan.py`` turns it into plan
commands.

====================  ==========================================================================
Key                   Contents
====================  ==========================================================================
``converters``        per converter: ``delay_ps`` (every output, DCO included), ``shift_ps`` (data
                      and FCO against the DCO), ``lane_skew_ps`` (nine lanes, FCO last),
                      ``drift_limit_ps`` and ``drift_slope_fs`` (a drift ramp per encode cycle
                      that turns at the limit)
``power_ups``         lists of converter settings, of which ``--power-up N`` takes one
``train``             mask of the links to train, 15 by default
``events``            ``frame``, ``transmit``, ``sample``, ``converter`` and one of
                      ``stop_cycles`` (DCO off for that many conversions from the sample),
                      ``move_ps`` (frames from the sample on move against the DCO) or
                      ``power_down_us`` with ``settle_us`` (ADC_PDWN between scans, before
                      the frame)
``clear_errors``      ERROR_FLAGS bits cleared once the frames are done
``hold_us``           time the case then waits before the reads
``registers``         ``[address, value, mask]`` read at the end of the case
====================  ==========================================================================

Test cases
^^^^^^^^^^

====================  =====  ===  ====  ======  ==========================================================
Case                  N      T    D     Frames  Purpose
====================  =====  ===  ====  ======  ==========================================================
``ci_short``          512    2    128   3       top-level test in CI. The first frame is cut after one
                                                transmit, the second is still a first frame, the third
                                                is averaged with w = 4
``unit_small``        256    1    128   1       unit testbenches of the beamformer and the chain
``full_frame``        4,096  64   128   1       product size, twelve targets from 5 to 70 mm
``review_weights``    4,096  2    128   1       random apodization, per-beam filters, all 32 zones
``review_lastknots``  4,096  2    128   1       random knots 508 to 511
``clamp``             1,024  2    48    1       D below the geometry's 128 and five knots at 262,143,
                                                with full apodization so clamped reads are weighted
``link_drop``         512    2    128   3       converter 2 blanked for a whole line, converter 0 from
                                                sample 300 (no top-level test runs it)
``link_power_down``   512    2    128   2       converter powered down and up between two scans
``link_dco_stop``     512    6    128   3       bit clock stops and returns within a frame, then twice
``link_slip``         512    2    128   3       frame moves by one bit, then by one word
``link_powerup``      512    2    128   1       four sets of converter delays over the link budget
``link_window``       512    2    128   2       two converters outside the acceptance window
``link_drift``        512    2    128   3       every converter's output drifts over +-0.5 ns
====================  =====  ===  ====  ======  ==========================================================

Testbench files
^^^^^^^^^^^^^^^

``python3 -m model.export CASE OUTDIR`` writes plain hex text, one value per
line, in two's complement at the field width and with ceil(width/4) digits,
so ``$readmemh`` reads every file into a vector of that width.
``manifest.json`` gives every file's count, width, signedness and order, the
registers, the table loads and, for each frame, its transmits, first-frame
flag, blanking, error flags and header.

==============================  =====  ================================================================
File                            Width  Order
==============================  =====  ================================================================
``registers.hex``               32     LAG_D, SAMPLES_PER_LINE, TRANSMITS_PER_FRAME, DECIM_PHASE,
                                       CONV_LATENCY, LOG_OFFSET, LOG_SCALE, AVG_WEIGHT
``tables/load.hex``             48     one record an entry: select in 47:40, address in 39:24, data in
                                       17:0, loads in bridge order (kinds 1 to 6, beams 0 to 3, or
                                       beam 15 when all four beams hold the same table)
``tables/packets.hex``          32     the same loads as host table-load packets: header, select,
                                       start address 0, data words with the entry in bits 17:0
``tables/KIND_bB.hex``          table  one table of one beam in address order (delay, apodization,
                                       bandpass, cosine, sine, lowpass)
``tables/log_table.hex``        8      T[0] to T[255]
``tables/offset_bB.hex``        10     read offset r after the clamp, c x N + k
``tables/clamp_bB.hex``         1      clamp flag, c x N + k
``frame_FF/samples.hex``        12     (t x (N + D) + i) x 32 + c, before blanking
``frame_FF/beam.hex``           17     l x N + k, with l = 4t + b; also ``bp``, ``mi``, ``mq`` (18)
``frame_FF/i.hex``              18     l x N/4 + m; also ``q`` (18), ``env`` (20), ``log`` (13),
                                       ``pix`` (8)
``frame_FF/pixel_words.hex``    32     l x N/16 + w, pixels before averaging
``frame_FF/average_words.hex``  32     l x N/16 + w, the average after this frame, received lines
``frame_FF/iq_words.hex``       36     l x N/4 + m
``frame_FF/header.hex``         32     the seven header words, completed frames only
``frame_FF/packet.hex``         32     the frame packet: packet header, seven header words, pixel words
``readback/iq_bridge.hex``      32     last complete frame, (l x N/4 + m) x 2, I then Q
==============================  =====  ================================================================

A stage file holds only the received lines of its frame, and line l of a
frame is always 4t + b with t counted from the frame's first transmit.

What the model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^

The model has no clocks. It does not model link timing, converter latency,
slot folding, the pipeline delay P, the line and frame sync timing (so no
early or extra line syncs of its own), SRAM timing, the ownership of the
frame buffers or the host's pace. Where these change what the host sees, the
case supplies the result: the number of transmits a frame received, the
dropped-frame count, the timing error flags and the blanked converters. An
I/Q readback outside the captured lines or beyond N/4 points of a line reads
SRAM words that no frame wrote, and the model refuses it.

Tests
^^^^^

``python3 -m pytest tests/model`` runs the model tests in under a minute, most of
it for building the full-size case. They hold hand-worked answers for every
rule (knot interpolation with its rounding, knot 511, the clamp, rounding and
saturation corners, the CORDIC on both axes, the log of powers of two, pixel
clamping, averaging and the first frame), the comparison with the scalar
model on seven random setups that reach the clamp and the saturation of
every stage, the synthesizer's image, which must show each point target
within a line and two pixels of its place, and the exported files read back
as ``$readmemh`` would read them.

``python3 tests/model/mutate.py`` breaks one rule at a time in a copy of the
model (58 breaks, from rounding half down to a wrong header bit) and runs the
tests on each copy. It fails if a break goes unnoticed or if a test never
fails.

=================================  ===========
Run                                Time
=================================  ===========
``full_frame`` synthesis           27 s
``full_frame`` model, 256 lines    3.5 s
``full_frame`` export, 78 MB       13 s
peak memory                        1.1 GB
=================================  ===========
