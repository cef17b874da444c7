Beamformer
----------

The beamformer turns the 32 channels into four beams, one output sample per
beam and slot, following `Delay interpolation`_ and `Beam sum`_ bit for bit.
The line buffers sit at the edges of the device, next to their links, with
one ring of 1,024 samples per channel. The delay tables and the address
generators, one set per beam, sit mid-device and send every channel's read
address out to the edges. The samples read come back to the apodization
multipliers and adder trees of each beam, also mid-device. Every route
between the two regions, in both directions, goes through plain register
hops, so that the floorplan can spread them along the way.

Everything runs on ``clk_dp`` and is folded over the F cycles of a slot. The
unit of folding is a channel group: F channels of one link that share, per
beam, one ring accumulator, one address bus, one read-data bus and one
multiplier, each serving one channel a cycle. At F = 3 each link has three
groups (lanes 0-2, 3-5 and 6-7, the last with one unused position), so a
beam has 12 groups and 36 multiply cycles per slot for 32 channels. At F = 2
each link has four groups of two, 16 per beam.

Ports
^^^^^

============================  =====  =========================================================
Port                          Dir    Use
============================  =====  =========================================================
``clk_dp``                    in     datapath clock
``rst_dp``                    in     datapath reset of the control
``rst_beam[3:0]``             in     datapath reset of beam b's generator, tag line and sum
``slot_first``                in     high in cycle 0 of every slot
``slot_phase[1:0]``           in     cycle of the slot, 0 to F - 1
``sample[31:0][11:0]``        in     channel samples, held for the slot, changed with ``slot_first``
``live[3:0]``                 in     link k's samples are valid; the line buffer zeroes them otherwise
``line_start``                in     high in the ``slot_first`` cycle of the slot with sample 0
``lag_d[9:0]``                in     D, stable from 4 cycles before ``line_start``
``samples_per_line[12:0]``    in     N, stable from 4 cycles before ``line_start``
``tbl_we``                    in     table write strobe
``tbl_write``                 in     ``rx_pkg::table_write_t`` (select, address, data)
``beam_valid``                out    one output sample, once per slot during a line
``beam_first``                out    with ``beam_valid``, k = 0
``beam_last``                 out    with ``beam_valid``, k = N - 1
``beam[3:0][16:0]``           out    beam b output k, signed, valid with ``beam_valid``
``clamp_event``               out    with ``beam_valid``, an offset of output k was clamped
``busy``                      out    a line is in the unit
============================  =====  =========================================================

Parameters are ``FOLD`` (2 or 3; the code elaborates for 2 to 4),
``HOPS_OUT`` and ``HOPS_BACK`` (register hops from mid-device to the edges
and back, 3 and 2 by default, with at least one hop out). Output data are
defined only in the cycle of ``beam_valid``. The five resets are copies of
one reset, each from a register of its own, so that each can sit by the
registers it clears. A testbench drives them all from one signal.

Operation
^^^^^^^^^

Let ``line_start`` be high in cycle t0. Sample i of channel c is presented in
slot i, cycles t0 + F*i to t0 + F*i + F - 1. In the cycle after
``line_start`` we latch D and N (N above 4,096 is taken as 4,096), and the
line buffers are written with samples 0 to N + D - 1 at ring address
i mod 1,024. The line figures derived from D and N are computed from the
inputs continuously, two register stages ahead, so both inputs must be
stable from four cycles before ``line_start``. They are frame registers that
only change while scanning is stopped.

Output k needs samples k to k + D. We compute it after sample k + D has been
written, in the same slot as that write when D is at least ``LAG_MIN``. For a
smaller lag the address generators cannot start early enough, because they
need a few slots of set-up after ``line_start``, so the unit then behaves as
if D were ``LAG_MIN`` for timing. The offsets are still clamped to the real
D. Output k appears in cycle

    t(k) = t0 + F*(k + max(D, LAG_MIN)) + L_OUT

with one ``beam_valid`` per slot from k = 0 to k = N - 1 and all four beams in
the same cycle.

=======================  ======  ======
Quantity                 F = 3   F = 2
=======================  ======  ======
``LAG_MIN``              13      15
``L_OUT``                26      24
=======================  ======  ======

``L_OUT`` is HOPS_OUT + HOPS_BACK + ceil(log2(groups per beam)) + 2F + 11,
the figures above being for the default hops. ``LAG_MIN`` is the smallest lag
for which the generator start, F*D + F*(fetch_slot - 16) - 2 cycles after
``line_start``, is at least 4 cycles after it. ``fetch_slot`` is
8 - ceil(8/F): 5 at F = 3, 4 at F = 2.

With the default hops, output k of a line with D >= 13 leaves the unit 26
cycles (8.7 slots) after sample k + D was presented. After the last sample
has been written this is at most 9 slots at D >= 13 and at most 22 slots at
D = 0, well inside the line pipeline allowance P of 96 slots.

``busy`` rises in the cycle after ``line_start`` and falls in the cycle after
``beam_last``. ``clamp_event`` is high in the ``beam_valid`` cycle of output k
when any of the 128 offsets r[b][c][k] exceeded D and was clamped.

Line buffer schedule
^^^^^^^^^^^^^^^^^^^^

Each channel has one true dual-port EBR per copy (1,024 x 18, 12 bits used).
It needs one write and four reads per slot. Its own slot of F port cycles
starts with the write on port A, and the reads follow on both ports:

============  ======================  ======================  ======================
Port cycle    F = 3, port A           F = 3, port B           F = 2, copy c, A / B
============  ======================  ======================  ======================
0             write sample i          idle                    write / idle
1             read beam 0             read beam 2             beam 2c / beam 2c + 1
2             read beam 1             read beam 3
============  ======================  ======================  ======================

At F = 2 two ports give only four cycles a slot, so a second copy of the 32
rings takes the same writes; copy 0 serves beams 0 and 1 and copy 1 beams 2
and 3.

The reads of output k come after the write of sample k + D and before the
write of sample k + D + 1. At D = 1,023 this is required, because the next
write overwrites sample k, which output k may still read (r = 0). With the
write in port cycle 0 and the reads in the cycles after it, no address is
read in the cycle it is written, so the rings are built with read-write
collisions declared don't-care (``bf_ram``).

The slot of a channel is rotated by its position p in its group. The port
cycle 0 of position p falls in cycle

    t0 + F*i + 3 + HOPS_OUT + p

for the write of sample i, so the F channels of a group are read in F
consecutive cycles and their addresses arrive one per cycle on the group's
bus. The read data of a beam come back one channel per cycle as well. Each
port output goes through two registers, the first placed beside the EBR
because the EBR output alone takes about 4 ns. A group's read-data bus of
beam b carries, in every cycle, the second register of the channel whose
read of beam b was three cycles earlier, and zero for an unused position.

The slot phase reaches the line buffers through HOPS_OUT - 1 shared hops.
The last hop is a register per EBR and per read-data bus, because a single
phase register steering the 8 EBRs and 12 buses of a link (16 EBRs and 16
buses at F = 2) could not sit beside them. Every copy carries the same value
as the shared hop would.

The write data need no delay line, because ``sample`` is held for its slot.
Each link has a short chain of registers, loaded once a slot in the cycle in
which the line buffer's copy of the slot phase (2 + HOPS_OUT cycles behind
``slot_phase``) is 0. Its last stage holds sample i from cycle
t0 + F*i + 3 + HOPS_OUT to cycle t0 + F*i + 2 + HOPS_OUT + F, which covers
the write cycles of all F positions. The chain has
floor((2 + HOPS_OUT)/F) + 1 stages, two at F = 3 and three at F = 2,
where a delay line would need 2 + HOPS_OUT stages and a write data register
per channel.

The line buffer gates the samples with each link's ``live`` itself. A gate
in the link, on the samples it presents, became one net clearing about 100
registers across the line buffer, so at FOLD 3 the link's ungated samples
(``sample_raw``) and ``live`` go to the line buffer, which registers both
and keeps one ``live`` copy per channel beside that channel's bits. At FOLD
2 the samples come from ``link_join`` already gated, and gating them again
changes nothing. That register stage is one cycle behind ``sample``, but the
chain loads in slot phase 2 + HOPS_OUT (mod F), which is never the first
cycle of a slot when 2 + HOPS_OUT is not a multiple of F, so it loads the
same value as before. The line buffer refuses to elaborate otherwise.

Delay generation
^^^^^^^^^^^^^^^^

For every channel the interpolated offset is a running sum. With
``d_j = K[j+1] - K[j]`` (``d_511 = 0`` since knot 511 is held) we have
8*K0 + m*d_j + 256 for sample k = 8j + m, and at m = 8 this equals
8*K[j+1] + 256, the start value of the next interval. So one accumulator per
channel that starts at 256 + 8*K[0] and adds ``d_j`` once per slot yields the
specification's value exactly, and r is its bits 21:9. No multiplier and no
reload are needed. Note that r needs 13 bits, not 12: with both knots at
262,143 it is (8 x 262,143 + 256) >> 9 = 4,096. Since it is clamped to D, no
address changes. We build up 8*K[0] by running the accumulator from
k = -8 with a start value of 256 and a difference K[0] - 0, as if knot -1
were 0. The accumulator is 22 bits, which holds 8 x 262,143 + 256.

Each group keeps its F accumulators in a ring of registers that shifts once
per cycle through one adder, so the adder serves one channel a cycle. The
differences of the current interval are held per channel and selected by the
cycle of the slot.

The knots stay in the table layout: table e of a beam (16 per beam) holds
channels 2e and 2e + 1 at address (c mod 2)*512 + j. Once every eight slots
the 16 tables of a beam read K[j], K[j+1] of the even channel and then of
the odd channel on port B, four reads in four cycles, and one subtractor per
table forms both differences. All 32 channels load their new difference in
the same cycle, cycle F - 2 of the slot with m = 7, which is the only cycle
that lies after the last use of the old difference and before the first use
of the new one for every position. The even channel's difference is formed
two cycles ahead and held. The odd channel's difference is formed in the
load cycle itself and goes from the subtractor straight into the step
registers, so it needs no register of its own. The generator runs from
k = -11 at F = 3 (-12 at F = 2) so that the first differences are loaded in
time.

From the accumulator we take r, compare it with D, form k + r and k + D
modulo 1,024 in parallel and choose one, in two register stages. Each beam
compares with its own copy of D, loaded while its rings are held before the
line, to keep the fanout of the lag register low. The address
then goes out through ``HOPS_OUT`` hops to the group's line buffers.

Apodization and sum
^^^^^^^^^^^^^^^^^^^

Each group multiplier (one MULT18X18D) takes one channel a cycle: the
sample, sign-extended to 18 bits, times the weight, zero-extended to 18
bits. Its weight comes from a 16 x 16 LUT RAM beside it, addressed by bank
and position. The operand, product and second product registers are the
DSP's own input, pipeline and output registers, three cycles from operands
to product. Synthesis maps ``*`` to a MULT18X18D without them, which leaves
the 3.07 ns of the multiplier between two fabric registers that the placer
rarely keeps beside the DSP, so ``bf_mult`` instantiates the primitive for
synthesis and models the three registers for simulation.

Bank 0 holds the zone 0 weights of the group's channels, banks 1 and 2
alternate for zones 1 to 31 (zone z uses bank 1 + (z mod 2)).

One fill engine per beam copies 32 weights from the apodization table (one
EBR, address z*32 + c) into the banks, one per cycle:

* During a line, when output k = 128z + 4 reaches the multipliers, it fills
  zone z + 1 into the bank that zone z does not use. The fill ends about 12
  slots later, far ahead of k = 128(z + 1). Zone 32 does not exist, and the
  fill at the last zone writes only a spare bank.
* Whenever no line runs, it fills zone 0 into bank 0, over and over, one pass
  every 32 cycles with no gap between passes.

Every group takes the bank write (address, data and enable) from its own
register beside its LUT RAM, because one register for all 12 groups of a
beam could not reach them all in a cycle. A weight therefore reaches its
bank four cycles after its table read. The bank read address (bank and
position of the cycle's tag) is registered per group in the same way. The
tag line of a beam ends one stage short in front of ``bf_sum``, which holds
the last stage and the group copies, so the tag reaches the multipliers in
the same cycle as before. The read address copies are cleared by the beam's
reset, which they do not need for function. Without a reset, synthesis takes
the register into the LUT RAM's read port and then merges the address
registers that it rebuilds, so one register of each beam addressed all 12
banks and the other 11 copies were left without loads (runs/dp-margin-1.md).

Bank 0 is never written during a line, so zone 0 is in place for k = 0 of
the next line at any D, including a line that starts in the cycle after
``busy`` falls. A weight written to the apodization table, or the whole bank
after a reset, is in bank 0 at most 40 cycles after the write (or the end of
the reset). The bound is the 32-cycle pass plus the register stages from
``tbl_we`` to the table and from the table read to the bank. Since tables
load only while scanning is stopped, the first line always sees them.


The 12 products of a cycle (16 at F = 2) go through a pipelined adder tree,
one register per level, 32 bits wide, with the cycle's tag beside it in LUT
RAM (``u_sum_tags``). An accumulator adds the F tree sums of a slot into the
33-bit acc, and the output stage computes beam = ((acc >>> 16) + 1) >>> 1,
which equals rnd_17(acc). Beams 1 and 3 run one cycle behind beams 0 and 2
at F = 3 (they read in port cycle 2), so the others wait one cycle before
the common output register.

Tables
^^^^^^

A write is taken when ``tbl_we`` is high and the kind (select bits 7:4) is
1 (delay knots) or 2 (apodization) and the beam (select bits 3:0) is 0 to 3
or 15 for all four. Other kinds and beams 4 to 14 are ignored, and so are
apodization writes with an address of 1,024 or more. A write may come in
every cycle. It reaches the table three cycles later. A delay write accepted
up to the ``line_start`` cycle is used by that line.

Tables load only while scanning is stopped, so no write should arrive during
a line. If one does, nothing outside the table entry and the current line is
affected:

===============================  ====================================================
Write during a line              Outcome
===============================  ====================================================
delay knot K[b][c][j]            The table holds the new value. The line may use the
                                 old or the new value, or an undefined one if the knot
                                 is read in the same cycle. Because the offset is a
                                 running sum, r[b][c] of the rest of the line may be
                                 off by up to the change. Every offset is still clamped
                                 to D, so reads stay in the ring. The next line is exact.
apodization weight A[b][z][c]    The table holds the new value. Zone z of this line
                                 uses the old value if its fill ran before the write,
                                 the new one if after, and an undefined one if the fill
                                 read it in the same cycle. A zone 0 change reaches
                                 bank 0 within 40 cycles after ``busy`` falls.
===============================  ====================================================

Special cases
^^^^^^^^^^^^^

A ``line_start`` with N = 0 is ignored. A ``line_start`` while ``busy`` is
high restarts the unit: outputs of the old line may still appear in the
``line_start`` cycle and the cycle after it, then the new line follows with
its own k = 0 and the old one never gives ``beam_last``. ``busy`` stays high.
The restart (``go``) is registered from ``line_start`` and N != 0, and each
beam takes its own kept copy to clear its generator, tag line and sum, so no
gate drives the flush of all four beams.

``rst_dp`` clears the line control, the valid bits of the tag pipelines and
the output flags, so no ``beam_valid`` comes out of a line cut by a reset.
The tag fields, the clamp flags that travel in the tag and ``beam_first``
are read only with a valid bit and have no reset. The tables and the
weight banks keep their contents, so no reload is needed after a reset. A
table write still in the table FIFO or the write registers is lost, and
one in the cycle that the reset asserts can leave its entry with a mix of
old and new bits, so the host repeats a load that the reset may have
overlapped (interface document, Resets). The first ``line_start`` may come in the
first cycle after the reset, and zone 0 is complete 40 cycles after it.

Register stages
^^^^^^^^^^^^^^^

The long routes are plain register chains with no logic, named for the
floorplan's region constraints. ``hop[0]`` of an outbound chain sits at the
generators and the last hop at the line buffers, and the other way round for
the read data.

=====================================  ======================  ==========  ==========================
Instance                               Direction               Bits        Region
=====================================  ======================  ==========  ==========================
``g_link[k].u_addr_hops``              mid-device to edge      4 x 3 x 10  along the route
``g_link[k].u_write_hops``             mid-device to edge      13          along the route
``g_link[k].u_data_hops``              edge to mid-device      4 x 3 x 12  along the route
``g_link[k].u_linebuf``                (line buffers)                      EBR rows at link k's edge
``g_beam[b].u_delay``, ``u_sum``       (generators, sums)                  mid-device
=====================================  ======================  ==========  ==========================

Bits are per link at F = 3 (beams x groups x width). Per cycle that is
480 address bits out and 576 read-data bits back, of which 512 carry
samples. Links 0 and 1 are on the left and 2 and 3 on the right. The
samples enter the input stage and hold registers of ``g_link[k].u_linebuf``
at the edge.

The tags that go with a beam's addresses and read data
(``g_beam[b].u_tag_hops``, 3 + HOPS_OUT + HOPS_BACK stages) stay
mid-device, because the generators and the sums both sit there. That
delay line, and every other tag line of five stages or more, is a LUT RAM
of 16 entries read STAGES - 1 cycles behind a free-running write counter
into an output register. Only the valid bits stay in flip-flops, because a
reset and a line restart clear them.

Resources
^^^^^^^^^

The line buffers take 32 EBR per copy, the knot tables 64 (16 per beam, 2
channels x 512 knots each) and the apodization tables 4, so 100 EBR at F = 3
and 132 at F = 2. The multipliers are one per group, 48 at F = 3 and 64 at
F = 2, and the weight banks 4 DPR16X4 per group. Synthesis at F = 3
(``synth_ecp5 -nowidelut``, commit 702ecba) gives the figures below. LUT
counts LUT4 cells and both halves of every CCU2C, and LUT RAM counts DPR16X4
cells (192 weight banks and 19 for the tag lines).

==========================================  ======  ======  =======  ===  ====
Part                                        LUT     FF      LUT RAM  EBR  MULT
==========================================  ======  ======  =======  ===  ====
Line buffers and edge multiplexers, x32     1,948   3,536   0        32   0
Register hops, both directions              0       2,744   0        0    0
Delay tables and address generation, x4     6,719   13,789  0        64   0
Apodization, multipliers, sums, tags, x4    1,877   2,280   211      4    48
Line control and table decode               244     338     0        0    0
Total                                       10,788  22,687  211      100  48
==========================================  ======  ======  =======  ===  ====

The requirements estimate 1,500, 7,200 and 8,800 LUTs for the line
buffers, the delay tables and the apodization and sums. The edge
multiplexers that put four beams of reads on the group buses are counted
with the line buffers here, which is why that part is above its estimate
while the sums are well below theirs.

Most of the registers are state of the delay generators, about 3,450 per
beam: the ring accumulators (792), the current differences and the selected
one (836), the knot reads and the held even differences (880), the table
write copies (464) and the address stages (240). The register hops take
2,744 more. The operands and products of the multipliers sit in the DSP
registers, the samples wait in two registers per lane rather than a delay
line, and the long tag lines are in LUT RAM, which together took the unit
from 29,831 to 22,687 flip-flops (runs/ooc-beamformer-10.md to
runs/ooc-beamformer-12.md). At F = 2 the same commit synthesizes to 11,460
LUTs, 26,925 FF, 275 DPR16X4, 132 EBR and 64 multipliers (35,029 FF at
commit 73e5568).

The line buffer input stages (96 flip-flops per link) and the group copies
of the bank write (21 per group) came later and add 1,392 flip-flops at
F = 3, which gives 10,778 LUTs and 24,079 FF in all
(runs/ooc-beamformer-13.md). The group copies of the bank read address and
the line buffer phase copies add 394 more, 24,473 FF at commit 8e04322
(runs/ooc-beamformer-14.md). The ``go`` copies take the unit to 24,609 FF
placed at commit ac223bd (runs/dp-margin-1.md). The table above is of
commit 702ecba.

Timing
^^^^^^

Out of context the unit is placed and routed on its own by
``tests/unit/beamformer/smoke/ooc.sh NAME FOLD SEED MHZ`` (``synth_ecp5
-nowidelut``, ``nextpnr-ecp5 --out-of-context --placer static``, grade 8),
asking for 160 MHz, a third above ``clk_dp``:

==============================  =======  ==========  ==========  ==========  ==========
Run record                      Commit   Seed 1      Seed 2      Seed 3      Seed 4
==============================  =======  ==========  ==========  ==========  ==========
runs/ooc-beamformer-10.md       73e5568  167.22 MHz  156.99 MHz
runs/ooc-beamformer-11.md       9d07c09  172.68 MHz  171.53 MHz  181.13 MHz  172.03 MHz
runs/ooc-beamformer-12.md       702ecba  181.55 MHz  167.79 MHz  175.99 MHz  181.72 MHz
runs/ooc-beamformer-13.md       8988526  180.18 MHz  186.85 MHz
runs/ooc-beamformer-14.md       8e04322  186.50 MHz  165.23 MHz  155.64 MHz
runs/dp-margin-1.md             5860b22  174.40 MHz  176.65 MHz
runs/dp-margin-1.md             ac223bd  186.22 MHz  174.61 MHz
==============================  =======  ==========  ==========  ==========  ==========

The first row is the design before the flip-flop changes, whose worst paths
were the group multipliers. Since the multipliers use their DSP registers,
seven of the eight seeds end on a block RAM read. The DP16KD is inferred
without its output register and needs 4.26 ns from the clock, so the route
to the first register (1.3 to 1.7 ns) decides the margin. The eighth ends on
the route from a DSP output register to its beam's adder tree. In run 13
seed 1 ends on a knot table read and seed 2 on the fetch logic of a
generator (``phase_ahead`` through ``fire`` to the enable of
``fetch_addr_ahead``). In run 14 seed 1 ends on a knot table read and
seed 2 on the line control, ``nsamp_zero`` through ``go`` into a write
counter enable with 5.12 ns of route. Seed 3 (commit 37e5712, the same
beamformer) misses the aim on a multiplier output routed 4.32 ns to its
beam's adder tree across the region. The two rows of runs/dp-margin-1.md
are before and after the registered ``go`` with its beam copies and the
separate bank read address copies. All four end on a block RAM read (a
knot table or an apodization table), so the difference between them is
placement. At F = 2 and grade 7 the unit
was last placed in runs/ooc-beamformer-6.md (125.25 MHz against 107 MHz),
before the changes of runs 7 to 12.

Smoke testbench
^^^^^^^^^^^^^^^

``tests/unit/beamformer/smoke/run.sh [FOLD] [--short]`` drives the unit with
tables and samples from the model (``model.chain.delay_offsets`` and
``beam_sum``) and checks every output, ``clamp_event``, ``beam_first``,
``beam_last``, ``busy`` and the output cycle t(k) above. The long case has
lines of 4,096 samples at D = 1,023, 0 and 777 (knots 500 to 511 random, so
the held knot 511 is exercised), a short line at D = 5, a line abandoned by a
new ``line_start``, a line cut by ``rst_dp`` and followed by a line in the
first cycle after the reset, table changes 40 cycles before a line (zone 0
and zone 3 weights, beam 15 writes, knots) and table changes during a line
that is then not checked, followed by a checked line.

Bank refill test
^^^^^^^^^^^^^^^^

``tests/unit/beamformer/bank/run.sh [FOLD ...]`` writes one zone 0 weight
to all beams 70 times, 101 cycles apart so that the writes meet every cycle
of the fill pass, and times each write from its ``tbl_we`` cycle to the cycle in which bank 0 of beams
0 and 3 holds it. At F = 3 and 2 this takes 9 to 40 cycles. With the gap
cycle between passes put back, the worst case is 41 cycles and the test
fails.
