Receive chain
-------------

Each beam has its own ``rx_chain``, so the top level instantiates four with
``BEAM`` = 0 to 3. A chain takes the beam sum one sample per slot and turns it
into 1,024 I/Q points and 1,024 pixels per line, following the formats of
the specification from `Bandpass filter`_ to log compression bit for bit. It
is a row of five stages, each a module of its own with a valid/first/last
stream in and out: ``chain_bandpass``, ``chain_demod``, ``chain_lowpass``,
``chain_envelope`` and ``chain_log``. Every stage has a fixed latency, so the chain has no flow
control and never stalls.

We fold every multiplier over the F cycles of a slot. A slot's work is 12
bandpass products, 2 mixer products and, averaged over the four slots of one
output point, 12 low-pass products. That gives 4 + 1 + 4 = 9 multipliers at
F = 3 and 6 + 1 + 6 = 13 at F = 2. Every multiplier needs a new coefficient in
every cycle, so no coefficient is read from block RAM during a line except
the mixer table, which one block RAM serves at one read per cycle.

Ports
^^^^^

==================  =====  ==========================================================
Port                Dir    Use
==================  =====  ==========================================================
``clk_dp``          in     datapath clock
``rst_dp``          in     datapath reset
``in_valid``        in     one beam sample, at most one every F cycles
``in_first``        in     with ``in_valid``, sample k = 0
``in_last``         in     with ``in_valid``, sample k = N - 1
``in_data[16:0]``   in     beam sample, signed
``decim_phase``     in     ``DECIM_PHASE``, sampled with the first sample
``log_offset``      in     ``LOG_OFFSET`` of the frame, sampled with the first sample
``log_scale``       in     ``LOG_SCALE`` of the frame, sampled with the first sample
``tbl_we``          in     table write strobe
``tbl_write``       in     ``rx_pkg::table_write_t`` (select, address, data)
``iq_valid``        out    one I/Q point
``iq_index[9:0]``   out    point m
``iq_i``, ``iq_q``  out    I[m] and Q[m], 18-bit signed
``iq_last``         out    with ``iq_valid``, m = N/4 - 1
``pix_valid``       out    one pixel
``pix_index[9:0]``  out    point m
``pix[7:0]``        out    pixel of point m
``pix_last``        out    with ``pix_valid``, m = N/4 - 1
``busy``            out    a line is in the chain
==================  =====  ==========================================================

Parameters are ``FOLD`` (2 or 3) and ``BEAM`` (0 to 3). Output data are
defined only in the cycle of their valid. ``busy`` rises in the cycle after
the first sample is accepted and falls in the cycle after ``pix_last``.

Lines and tables
^^^^^^^^^^^^^^^^

A sample is accepted when ``in_valid`` is high together with ``in_first``, or
between an accepted first sample and an accepted last one. Samples outside a
line, for example after a reset that cut a line short, are ignored. The three
line registers are latched from their inputs in the cycle of the accepted
first sample, so a change in the middle of a line takes effect at the next
line. The top level feeds ``log_offset`` and ``log_scale`` from a copy that
it loads at ``frame_start``, beside the packer's copy of ``AVG_WEIGHT``, so
they change only between frames.

Table writes are registered once and decoded, and the decoded write enables
are registered again together with the entry, so a write reaches its table
two cycles after ``tbl_we``. The second register keeps the decode away from
the coefficients' clock enables and the LUT RAMs' write enables. A write is
taken when select bits 3:0 equal ``BEAM`` or 15, and bits 7:4 and the address
fall in one of these rows. Any other write is ignored, including an address past the
end of its table.

========  ================  ===========  ==================================
Kind      Table             Address      Storage
========  ================  ===========  ==================================
``0x3``   bandpass h        0 to 11      12 registers
``0x4``   cosine            0 to 511     block RAM, lower half
``0x5``   sine              0 to 511     block RAM, upper half
``0x6``   low-pass g        0 to 23      one 16 x 18 LUT RAM per multiplier pair
========  ================  ===========  ==================================

Tables are written only while no line is in the chain (the host loads them
with scanning stopped). ``rst_dp`` does not clear them. While ``rst_dp`` is
high writes are ignored, and a write in the first cycle after it is taken.

Bandpass
^^^^^^^^

The last 24 samples sit in a shift register. An accepted first sample is
shifted in with the other 23 places cleared, which gives the zero history of
the line start. Each sample starts F compute cycles. In phase p (0 to F-1)
multiplier j (0 to 12/F - 1) takes tap i = jF + p, so it adds the pair
``x[n-i] + x[n-23+i]`` and multiplies it by ``h[i]``. At F = 3 multiplier 0
takes taps 0, 1, 2 and multiplier 3 takes taps 9, 10, 11. The 36-bit products
go through a pipelined adder tree into a 40-bit accumulator that restarts in
phase 0. Rounding by 17 bits and saturation to 18 take two more register
stages. The stage registers its input once, and each group of four taps
takes its own copy of the shift and clear, so no enable net spans the chain.
Every multiplier also takes its own copy of the compute-cycle registers
(active and phase) for its operand selects, and a simulation check compares
every copy with the stage's own pair in every cycle.
The pair sum and the coefficient are registered in the fabric beside the
pre-add, and the product register is the MULT18X18D's output register
(``chain_mult`` with REGS "OUTPUT", 2.64 ns of A setup at grade 8).
Synthesis maps ``*`` to the DSP without registers, which left the route in,
the 3.07 ns of the multiplier and the route out in one cycle, and with the
DSP's input registers instead the pre-add's carry chain and the route to
the DSP missed by up to 0.73 ns (runs/pnr-g8-15.md). The low-pass keeps its
operand and coefficient registers in the DSP (REGS "INPUT"). Its operands
are a select and a LUT RAM read with no adder in front, and no run has
shown them late.
The bandpass output for sample n is valid F + 6 + ceil(log2(12/F)) cycles
after the sample, which is 11 cycles at both folds.

Demodulation
^^^^^^^^^^^^

Cosine and sine fill exactly one 1,024 x 18 block RAM, cosine at address n and
sine at 512 + n. The table index is a 9-bit count that restarts at the first
sample, so it is ``n & 511``. The cosine is read in the cycle the sample
arrives and the sine in the next, and the one multiplier forms both products
in consecutive cycles. Both go through the same two-stage rounding. I and Q
leave together, 6 cycles after the sample.

The sample and coefficient registers sit in the fabric and the product
register is the MULT18X18D's output register (``chain_mult`` with REGS
"OUTPUT"). The coefficient comes straight from the block RAM, 4.26 ns after
the clock, so with the DSP's input registers in its place the table read was
the chain's worst path and reached only 140.63 and 146.91 MHz out of context
(runs/dp-margin-1.md). This holds at FOLD 3. At FOLD 2 the product
register stays in the fabric, where synthesis puts the DSP without
registers, and at 80 MHz the cycle has room for the multiplier and both
routes. With it in the DSP no grade 7 seed legalised, and undoing it alone
let two seeds legalise (runs/pnr-spread-g7-1.md). The stall was later
traced to a floorplan LUT held in one region and paired with a flip-flop
held in another (runs/pnr-spread-g7-2.md), which the undo had changed by
chance, so the DSP form was never at fault; it was not placed at FOLD 2
again.

Low-pass filter and decimation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An output point is accumulated over the four input slots that end it, while
the history of mixed samples keeps shifting by one per slot. We number these
slots s = 0 to 3, so sample n falls in slot s = (n - PHI) mod 4 and point m
is accumulated in the slots of samples 4m + PHI to 4m + PHI + 3. In slot s a
history position a holds the sample that tap a - s needs. Each multiplier
therefore reads only F fixed positions, a = 4(qF + p) + 3 for multiplier pair
q in phase p, and meets a new tap in every slot. The I and Q multipliers of a
pair share the coefficient, read from a 16-entry LUT RAM at address
``{s, p}``. At F = 3 the pairs use these taps:

======  ==================  ==================  ==================
Slot    Phase 0             Phase 1             Phase 2
======  ==================  ==================  ==================
0       g3, g15             g7, g19             g11, g23
1       g2, g14             g6, g18             g10, g22
2       g1, g13             g5, g17             g9, g21
3       g0, g12             g4, g16             g8, g20
======  ==================  ==================  ==================

The first value of each cell is pair 0 (positions 3, 7, 11) and the second
pair 1 (positions 15, 19, 23). A coefficient g[i] is written to pair
floor(floor(i/4)/F) at address ``{3 - (i mod 4), floor(i/4) mod F}``.

The accumulators restart in slot 0, phase 0 and close in slot 3, phase F-1.
A first sample clears the history and sets s = -PHI mod 4. With PHI > 0 the
first PHI samples therefore close a point before point 0, which is computed
and not sent. After the last sample the stage inserts 3 - s empty slots,
every F cycles, that shift in zeros. No tap reads them, and the last of them
closes point N/4 - 1. This assumes N is a multiple of 4, as the product
setting N = 4,096 is. As in the bandpass, the input is registered once and
each pair of taps takes its own copy of the history's load and clear, which
are registered from their next-cycle values (a simulation check compares
every copy with the stage's own enable in every cycle but the first edges of
a reset, in which the copies, having no reset, still hold the cycle before). The empty-slot part
of the next load is itself registered a cycle ahead (``flush_due``): with no
sample the gap counter only counts up, so an empty slot is due in the cycle
after the one whose gap is F - 2. A copy's input is then one gate on the
input valid and ``flush_due``, both registers. Each multiplier pair
selects its operands and coefficient with its own copy of active and phase,
checked in the same way. Point m is valid
F + 6 + ceil(log2(6/F)) = 10 cycles (both folds) after the sample or empty
slot that closes it.

Envelope
^^^^^^^^

Iteration 0 of the CORDIC always sees ``y = |Q| >= 0``, so it is a fixed add and
subtract after the magnitude stage. Iterations 1 to 11 share barrel shifters
and adders. A loop that shifts and adds in one cycle reached only 132 MHz,
so each iteration unit is split into a shift stage and an add stage, and
UNITS such units (one at F = 3, two at F = 2) form a ring of 2 x UNITS
places. Each point in the ring carries its next shift amount. In the shift
stage the operands are shifted, zeroed once the amount passes 11, and
inverted when the step subtracts, so the add stage is a plain add with carry
in. The add stage also registers whether the amount it passes on is live
(below 12) and whether its point is finished, so the shifters and the entry
select see registers only. A new point enters with amount 1, so we shift it
by wiring and choose between it and the ring's shifted data after the barrel
shifters. A point needs 11 iterations, 22 cycles at F = 3 and 6 turns of 4
cycles at F = 2, and points come at least 4F cycles apart, so the ring never
holds more points than places.

A new point enters the ring when the place passing the entry is empty or
holds a finished point. It can wait up to MAX_WAIT = 2 x UNITS - 1 cycles for
that, and its result is held for MAX_WAIT minus the wait, so the envelope
latency is fixed at 26 cycles (F = 3) or 30 cycles (F = 2) and the output
keeps the input spacing.

Log compression
^^^^^^^^^^^^^^^

The stage finds the leading one e, shifts the 8 bits below it into the
fraction f, reads T[f] from a block RAM initialized from
``rtl/chain/log_rom.svh`` and forms ``L = {e, T[f]}``, or 0 for a zero
envelope. The table file is generated by ``scripts/gen_log_rom.py`` from
``model/tables.py``. Then ``d = L - LOG_OFFSET`` is formed as a 14-bit signed
value. A negative d always gives pixel 0, because
``(d * LOG_SCALE + 2048) >>> 12`` is then at most 0, so the multiply only
sees the 13-bit non-negative d. It runs two bits per cycle, most significant
first, with the partial products 0, S, 2S and 3S (3S is registered from the
latched scale), and takes 7 cycles. A point needs 8 cycles in all, which fits
the 4F cycles between points at both folds. The pixel leaves 13 cycles after
the envelope.

Latency
^^^^^^^

=====================  ============================  ============================
Stage                  F = 3 (cycles)                F = 2 (cycles)
=====================  ============================  ============================
Bandpass               11                            11
Demodulation           6                             6
Low-pass, decimation   10 after the closing slot     10 after the closing slot
Envelope               26                            30
Log compression        13                            13
=====================  ============================  ============================

So I/Q point m is valid 27 cycles after the chain accepts sample
4m + PHI + 3 (or after the empty slot that takes its place), and pixel m is
valid 39 (F = 3) or 43 (F = 2) cycles after I/Q point m. From the cycle of
``in_last`` to the cycle of ``pix_last`` this gives 66 + 3 PHI cycles at
F = 3 (22 to 25 slots) and 70 + 2 PHI cycles at F = 2 (35 to 38 slots). The
specification allows P = 96 slots, so at least 58 slots remain. The smoke
testbench measures these figures for every phase at both folds.

Reset
^^^^^

``rst_dp`` clears every valid, count and line flag and drops a line in
flight. No output comes from that line after the reset, and the chain waits
for the next first sample. The history registers and their load copies, the
line registers (decimation phase, log offset and scale), the first and last
marks and the tables are not reset, because each is written before it is
read.

Stage modules
^^^^^^^^^^^^^

Every stage takes ``clk``, ``rst`` and ``FOLD``, and has ``in_valid``,
``in_first``, ``in_last`` and ``out_valid``, ``out_first``, ``out_last``
beside the data below. The first and last flags travel with their sample or
point. A stage can be tested alone with inputs at the spacing given.

====================  =================================  ==========================  ===========================
Module                Other inputs                       Data in, data out           Input spacing
====================  =================================  ==========================  ===========================
``chain_bandpass``    ``coef_we``, ``coef_addr[3:0]``,   ``in_data[16:0]``,          at least F cycles
                      ``coef_data``                      ``out_data[17:0]``
``chain_demod``       ``table_we``, ``table_sine``,      ``in_data[17:0]``,          at least F cycles
                      ``table_addr[8:0]``,               ``out_i``, ``out_q``
                      ``table_data``
``chain_lowpass``     ``coef_we``, ``coef_addr[4:0]``,   ``in_i``, ``in_q``,         at least F cycles, one
                      ``coef_data``, ``decim_phase``     ``out_i``, ``out_q``        line at a time
                      (sampled with ``in_first``)
``chain_envelope``    none                               ``in_i``, ``in_q``,         at least 4F cycles
                                                         ``out_data[19:0]``
``chain_log``         ``log_offset``, ``log_scale``      ``in_data[19:0]``,          at least 8 cycles
                      (stable during the line)           ``out_data[7:0]``
====================  =================================  ==========================  ===========================

Resources
^^^^^^^^^

Figures per beam from yosys (``synth_ecp5 -nowidelut``) and an out-of-context
place and route (see ``runs/``). A LUT here counts a LUT4 or half a CCU2C.

=====================  =========  ========  =====  =====  ============
Stage, F = 3           LUT        FF        EBR    MULT   LUT RAM
=====================  =========  ========  =====  =====  ============
Bandpass               751        1,141     0      4      0
Demodulation           100        214       1      1      0
Low-pass, decimation   515        1,392     0      4      10 x 16x4
Envelope               514        261       0      0      0
Log compression        284        166       1      0      0
Whole chain, placed    2,420      3,268     2      9      10 x 16x4
=====================  =========  ========  =====  =====  ============

With the operand registers of the bandpass and low-pass inside their
multipliers the chain took 3,165 FF at F = 3 instead of 3,416
(runs/ooc-chain-8.md, commit 21c07f5); the table above is from before, and
the bandpass's operand registers are back in the fabric since.

At F = 2 the placed chain takes 2,743 LUTs, 3,960 FF, 2 EBR, 13 multipliers
and 15 LUT RAMs. Four chains at F = 3 take about 9,700 LUTs, 8 EBR and 36
multipliers, against the estimates of 15,600 LUTs, 12 EBR and 36 multipliers
for the filters, demodulation, envelope and log compression.
