=========
Floorplan
=========

The pins fix the frame of the floorplan. The four converters enter on the
left (banks 7 and 6) and right (banks 2 and 3) edges, the SRAM occupies most
of the top edge (banks 0 and 1) with four address bits on bank 8 at the
bottom, and the bridge bus is split over the top and bottom edges. Inside
that frame we hold the multipliers and block RAM of each receive chain and of
the beamformer in regions, and the logic of each unit gathers around them.
The run records in ``runs/pnr-g8-*.md`` each carry a picture of the placement.

What the placer does with that frame, over the runs so far:

* Each link receiver sits against its own edge, beside its converter's pins,
  with its IDDRX2F, DELAYF and edge clock in the I/O ring.
* The beamformer is the largest unit (about 11,000 LUTs and 28,000 flip-flops)
  and spreads over the middle and lower half of the die. Its line buffers use
  the EBR rows nearest their links, and its register hops (three out, two
  back) carry addresses and samples between the line buffers and the beam
  sums.
* The receive chains take the upper half, next to the frame store and the
  SRAM controller at the top right, so the acquisition stream to the SRAM
  stays short.
* The bridge logic sits mid-die between its top and bottom pins.

Replicated registers
--------------------

The long routes in the first runs were all single registers that fed units
far apart. Most were not in the RTL as such: synthesis had merged registers
that held equal values in different places, for example the slot phase copies
of the beamformer and the links, the register hops towards the four edges,
the beams' table write address, and the bits of the beam hops to the chains.
The design now keeps such copies apart on purpose, with the ``keep``
attribute on one process per copy (a process that covers several equal bits
is still reduced to one flip-flop):

=========================  ===============================================
Copies                     Purpose
=========================  ===============================================
slot phase and first       three stages per link, beamformer and sequencer,
                           loaded from one register by the slot timer, so
                           the route from PLL A's corner is split in three
datapath reset             two stages per chain, acquisition and hops; for
                           the beamformer one first stage, then one
                           register for its control and one per beam
link reset                 two stages per link
line start and live        one register per link each way, so the rejoin
                           gate in the link makes no round trip; each line
                           start copy ends the sequencer's decision from
                           its link's slot phase copy
table writes               two stages per chain and for the beamformer, then
                           one per beam and one per knot table
beam hops                  two stages per beam from the sums to the chain
beamformer hops            per link, towards and from the line buffers
weight bank writes         one per group of every beam, beside its LUT RAM
weight bank read address   one per group of every beam, from the tag a
                           cycle early
line buffer slot phase     last hop, one per EBR and per read-data bus of
                           every link
filter compute cycle       active and phase, one per bandpass multiplier
                           and one per lowpass multiplier pair in every chain
lowpass history enables    load and clear, one per pair of taps, with the
                           empty-slot part registered a cycle ahead, and
                           no reset (clock and reset plan)
SRAM bus release           two registers per DQ pin
SRAM, bridge, store reset  last stage copied for the acquisition FIFO, the
                           table loader, the packet and readback FIFOs and
                           the SRAM command accept (clock and reset plan)
blend weight               one per byte lane of the frame store's averaging
bridge pad pipeline        per pad group (top and bottom)
grade 7 gearbox loads      one per link, then one per quarter of its share;
                           in clk_dp one mark capture per link share
=========================  ===============================================

Region constraints
------------------

nextpnr's Python interface takes rectangular regions before placement
(``createRectangularRegion``, ``constrainCellToRegion``), and
``scripts/pnr.sh`` runs ``constraints/floorplan.py`` with ``--pre-place``.
The grid of the LFE5U-85F runs from X 0 to 125 and from Y 0 (top edge) to
94. It has multiplier rows at Y 10, 34 and 58 (52 sites each) and block RAM
rows at Y 22, 46, 70 and 82 (52 each).

==========  ==============  =========================  ==============================
Region      X, Y            Cells held                 Sites in the region
==========  ==============  =========================  ==============================
chain0      2-31, 1-30      9 MULT18X18D, 2 DP16KD     13 multipliers, 13 block RAM
chain1      32-62, 1-30     9 MULT18X18D, 2 DP16KD     14 multipliers, 14 block RAM
chain2      63-93, 1-30     9 MULT18X18D, 2 DP16KD     13 multipliers, 13 block RAM
chain3      94-123, 1-30    9 MULT18X18D, 2 DP16KD     12 multipliers, 12 block RAM
beamformer  0-125, 31-94    48 MULT18X18D, 100 DP16KD  104 multipliers, 156 block RAM
enc_ref     2-6, 1-8        the ``enc_ref``             beside PLL A (X 1, Y 4)
                            synchronizer
slot_mid    56-84, 24-44    middle stage of the slot   mid-die, between the slot
                            phase copies of links 2    timer and the right edge
                            and 3, the beamformer and
                            the sequencer (11 FF); at
                            FOLD 2 also the gearbox's
                            first load step for links
                            2 and 3 (8 FF in all)
==========  ==============  =========================  ==============================

The chains take the top band, one column band each, with multiplier row 10
and block RAM row 22. Run j showed why: left free, a chain's first-sample
enable reached its filter history registers 60 columns away. The beamformer's
multipliers and block RAM go below the band. Its registered multipliers would
otherwise take sites in row 10, which the chains need.

At FOLD 2 a chain takes 13 multipliers and 2 block RAM, and chain 3's band
holds only 12 multipliers. The static placer's strict legalisation then
never ends (a grade 7 run on the grade 8 bands stood in it for over 17
minutes). So ``constraints/floorplan.py`` counts the chain's multipliers and,
above 12, splits row 10 into four bands of exactly 13: X 2-31, 32-60, 61-91
and 92-123.

The ``enc_ref`` synchronizer in ``slot_timer`` samples PLL A's CLKOS as data
half a link cycle (4.17 ns) after its edge. Left free it sat mid-die, and on
run b-blocks-s1 the route from PLL A took 3.79 to 4.23 ns, so the hold check's
setup bound on the sampled clock failed by 0.31 ns. Its region puts it beside
PLL A.

Each unit in the link clock takes the slot phase through three register
stages of its own (``g_slot_copy`` in ``rx_top``). Left free, the placer put
all three stages of the sequencer's copy at the sequencer (X 102, Y 31), so
the first hop from the slot timer beside PLL A crossed the die in 8.4 ns and
missed clk_dp on two seeds of run m5 (runs/pnr-g8-17.md). The middle stage
of every copy whose unit lies away from PLL A's corner is therefore held
mid-die, which splits the route into hops of at most about 80 tiles. The
script picks these registers by the exact name of their Q net, because
yosys names other nets after them, and stops when a copy has not exactly
its three (two for the sequencer, which takes the phase only). At FOLD 2
the beamformer and the sequencer take the gearbox's phase, their copies are
not built, and the region holds the stages of links 2 and 3. Until spread
g7-5 they were built and kept without loads, and the kept middle stage of
the sequencer's copy missed its reset by 0.85 ns (runs/pnr-spread-g7-4.md).

At FOLD 2 the region also holds the grade 7 gearbox's first load step for
links 2 and 3 (``zero_data``), which takes ``phase_zero_next`` from the slot
timer and drives the second step beside the held payload. Left free, the
placer put it at the right edge, 8.4 ns of routing from the slot timer
(run g7e, runs/pnr-g7-5.md), and held mid-die the gearbox left the lists
on every seed of run g7f (runs/pnr-g7-6.md). The script stops unless it
finds exactly one register for each.

At FOLD 2 the LUT that makes ``phase_zero_next`` is held beside PLL A with
the ``enc_ref`` synchronizer. It is one LUT of slot timer registers, and
its loads are the gearbox's load marks, two of them mid-die, so left free
the placer put it between them and the path took two long hops (up to
-1.34 ns on run g7h, runs/pnr-g7-8.md; -0.85 ns on run g7n,
runs/pnr-g7-11.md). The hold was tried on run g7j and dropped, because two
of four seeds then stood in the placer's final legalisation
(runs/pnr-g7-9.md). Those runs also held the word toggle's two samples,
which we later found to stop the legaliser on their own
(runs/legalise-g7-1.md), and release run g7-1 stood there without the
LUT hold. Without the samples, the hold legalised on twelve of twelve seeds
of run g7q and lifted clk_link from 103.31 to 118.86 MHz on run g7p's six
seeds to 106.42 to 123.26 MHz (runs/pnr-g7-12.md).

The packer pairs a LUT with the flip-flop that takes its output on DI, and
places the pair as one. A pair held in two regions never legalises, so the
script gives a held LUT's free DI partner the LUT's region and moves a LUT
whose partner is held to the partner's region. With one ``phase_zero_next``
LUT for every load mark, its partner was a load step of link 2 or 3, held
in slot_mid; before the rule no grade 7 seed legalised
(runs/pnr-spread-g7-1.md), and with it the LUT sat in slot_mid and the path
to the near marks took two long hops again (1 of 12 seeds met clk_link,
runs/pnr-spread-g7-2.md). A copy built as the counter's clear was shared
with the counter and took two LUT levels (runs/pnr-spread-g7-3.md). The
load steps of links 2 and 3 now take ``phase_zero_far``, a LUT of their own
that synthesis cannot share (link chapter), held with them in slot_mid, and
the near LUT beside PLL A feeds the near marks only, so it pairs with a
free flip-flop that follows it. The script stops unless each of the two
nets has exactly one driving LUT.

Pin-side regions
----------------

The logic right behind the SRAM data pins, the bridge pins and the
converter inputs is held beside its own pads as well. Left free, the placer
put the window and schedule of bridge data 31:25 at X 82 to 87 on seed 3 of
run g7f, while its pads sit at X 4 to 15 on the bottom edge. The route from
the window select to the pad's output stage then took 6.2 ns and missed
clk_bridge by 1.70 ns (runs/pnr-g7-6.md). The held cells are registers only,
picked by the name of their Q net, and their LUTs follow them:

* a bridge group is the count, places and hold flags of its window schedule
  (``g_group[g]``, 10 registers) and the window, output and input registers
  of each of its data pins (five a pin). The top group also holds the write
  strobe logic and the RD_N and OE_N stages, because WR_N takes the TXE_N
  pad register straight through one LUT, and the tail report's two samples
  of the ``usb_clk`` pin, whose route is bounded (clock and reset plan).
* an SRAM data pin has its write data and bus release stages on both edges
  of ``clk_sram`` (``wdata_3``, ``wdata_neg``, ``write_3``,
  ``release_neg``), since the falling-edge half cycle and the 4.2 ns to
  ``clk_sram_cap`` allow no long route. The address stage stays free,
  because for bits 19:16 it must sit between the store and bank 8.
* a link holds its word-clock side of the FIFO (write pointer, its Gray
  copy, the read pointer synchronizer) and the word toggle (30 registers).
  The toggle's two samples in ``clk_link_q`` are not held: with them held,
  the static placer's final legalisation did not end on seeds 3 and 4 of
  release run g7-1, and on one of two seeds with the samples alone held,
  while every other group of pin-side registers legalised in 15 to 31 s
  (runs/legalise-g7-1.md). We did not find why.

Each box is derived from the tiles of its pads, which ``scripts/gen_pins.py``
reads from the Trellis database (the PIO row and column in the ball list of
the pin and bank plan). We take the bounding box of the group's pads, grow it
by ``PAD_REACH`` (8 tiles) and clip it to the logic grid (X 1 to 125, Y 1 to
94). The box is then narrowed to a band of 6 to 8 rows along the pad edge,
or 8 columns for the converters. For example the left bridge group has its
pads at X 4 to 15 on row 95, so its reach is X -4 to 23 and Y 87 to 103,
and the box is X 2 to 18, Y 87 to 94.

=============  =====================  ==============================  =============
Region         Pads (X, Y)            Box X, Y                        Registers
=============  =====================  ==============================  =============
bridge_top     69-96, 0               66-99, 1-8                      87
bridge_right   107-121, 95            104-124, 87-94                  80
bridge_left    4-15, 95               2-18, 87-94                     45
sram_dq_left   4-20, 0 (DQ 15:0)      2-23, 1-6                       64
sram_dq_mid    49-65, 0 (DQ 31:16)    46-68, 1-6                      64
sram_dq_right  119-121, 0 (DQ 35:32)  114-124, 1-6                    16
link0_word     0, 20-47               1-8, 18-49                      30
link1_word     0, 47-74               1-8, 45-76                      30
link2_word     126, 20-47             118-125, 18-49                  30
link3_word     126, 47-74             118-125, 45-76                  30
=============  =====================  ==============================  =============

The script checks every pin-side region before it holds anything. It reads
the tile of each pad from the BEL that the LPF gave its I/O buffer, and
stops when the box leaves the logic grid, lies outside its pads' reach, has
fewer than two flip-flop sites for every held register, or when a listed
register is missing from the netlist. A box moved mid-die, where seed 3 had
put the left group, fails the reach check (runs/pnr-g7-pin-2.md).

The first stage of each bridge group (``release_q``, ``txe_n_seen``,
``wr_seen``, ``next_valid_copy`` and ``offer_seen``) is not held at the
pads. It takes
the engine's decisions, which are LUTs behind the engine's state, and the
same LUTs feed all three groups. On run g7p1 the whole group was held, and
the placer put some of those LUTs in the bottom left corner beside group 2,
so the path to the top group crossed the die twice (30.4 ns, clk_bridge
32.95 MHz, runs/pnr-g7-pin-1.md). Left free, the first stage can sit
anywhere between the engine and its pads. Note that it does not always sit
halfway. On seed 4 of run g7p2 the bottom groups' ``next_valid_copy`` sat
at the pads, behind the LUTs of the transmit valid, and missed clk_bridge by
1.10 ns (runs/pnr-g7-pin-2.md). On seed 1 of release run g7-1 group 2's
``offer_seen`` sat beside the engine, and the route from it to the group's
first LUT took 7.0 ns of the 10 ns (runs/release-g7-1.md). Held halfway
between the engine, which sat below the top pads (X 85 to 90, Y 21 to 28 on
both routed seeds of that run), and the bottom pads, the first stage pulled
the engine's decision LUTs with it: on run g7m the engine sat at Y 28 to 45,
the ``offer`` LUT beside group 2's first stage, and clk_bridge fell to 66 to
82 MHz at grade 7 and 79 to 93 MHz at grade 8 (runs/pnr-g7-10.md). So the
first stage stays free, and the engine's transmit stage now gives the
groups a registered valid (host chapter).

On spread g7-12 group 2's ``offer_seen`` sat a third of the way down from
the engine, and its route to the group took 6.2 ns before five LUT levels of
the pick adder, missing clk_bridge by up to 1.02 ns
(runs/pnr-spread-g7-12.md). With only ``offer_seen`` split off, the next
spread missed by up to 0.31 ns from ``wr_seen`` and ``txe_n_seen`` through
the same adder (runs/pnr-spread-g7-13.md). So every term that the first
stage steers (the pick, ``place[0]``, ``place[1]`` and each pad's
``word_bit``) is built from the group's own registers for each outcome of
TXE_N, the take and the offer, and the three first-stage registers choose
among them in the last two LUT levels. The outcomes are kept apart by
``keep`` on their nets, and in simulation the engine stops if a chosen term
differs from the one-term form.

The bridge registers carry ``keep`` on their declarations. Without it yosys
gave their nets the names of the logic around them, and the script could
not find them.

Apart from the pin-side registers, only the multipliers and block RAM of the chains and the beamformer are held. With the logic held as well
(5,760 cells a chain, 36,000 in the beamformer) nextpnr's static placer
spent from 6 to over 27 minutes in strict legalisation, or never ended. Its
solver ignores regions, and the legaliser searches random sites around the
solver's position with a radius that grows slowly, so a cell whose region
lies far away needs tens of thousands of tries (runs/pnr-g8-8.md). Held by
their blocks, the units' logic gathers around them anyway, and clk_dp
reached 110.07 MHz on that run and 132.14 MHz on the committed seed of
release run 4 (runs/release-g8-4.md). The script still gives
nextpnr's own carry cells (``$nextpnr_CCU2C_*``) the region of their carry
peers and fails on a carry link that leaves its region, because a cluster
split over two regions never legalises.

With this floorplan the placer puts the chains across the top 25 rows, the
frame store, acquisition packer and bridge below their middle between Y 12
and 35, each link receiver against its edge between Y 35 and 75, and the
beamformer's logic over the rest of the middle and lower die around its
block RAM rows. The picture of release run 4's committed seed (seed 1) is
in runs/release-g8-4.md. The
grade 7 build adds a second copy of the line buffers, which fills the
remaining EBR rows near the edges.

Units out of context
--------------------

Each unit is placed alone with ``make ooc`` (``scripts/ooc.sh``) against an aim
a third above its clock, which the whole device takes back. These are the
grade 8 figures of each unit's latest run, with the record and commit that
made them. The frame store's grade 7 figures are in ``runs/ooc-sram-6.md``.
The link at grade 7 reaches 149.77 to 160.64 MHz over four seeds with the
registered control terms of the link chapter (``runs/ooc-link-9.md``,
bb4c084), against 136.13 to 153.56 MHz before (``runs/ooc-link-8.md``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Aim (MHz)
     - Seeds (MHz)
     - Record, commit
   * - ---
     - ---
     - ---
     - ---
     - ---
   * - beamformer
     - clk_dp
     - 160
     - 186.22, 174.61
     - runs/dp-margin-1.md, ac223bd
   * - chain
     - clk_dp
     - 160
     - 183.35, 180.77
     - runs/dp-margin-1.md, ac223bd
   * - envelope
     - clk_dp
     - 160
     - 210.22, 218.25
     - runs/ooc-chain-6.md, 52d47a5
   * - link
     - clk_link
     - 160
     - 171.67, 170.97 (mean 171.6 over 12 seeds, lowest 162.10)
     - runs/ooc-link-7.md, 6316a70
   * - link
     - clk_word
     - 160
     - 228.52, 226.60
     - runs/ooc-link-4.md, 64a9bab
   * - frame store
     - clk_sram
     - 178
     - 221.34, 199.08
     - runs/ooc-sram-6.md, 23f5658
   * - frame store
     - clk_dp
     - 160
     - 214.32, 198.29
     - runs/dp-margin-1.md, ac223bd
   * - frame store
     - clk_bridge
     - 133
     - 187.44, 187.37
     - runs/ooc-sram-6.md, 23f5658
   * - bridge
     - clk_bridge
     - 133
     - 176.77, 168.12
     - runs/ooc-sram-6.md, ab4ed84
   * - registers
     - clk_ctrl
     - 67
     - 146.09, 154.42
     - runs/ooc-host-5.md, 64a9bab
   * - sequencer
     - clk_dp
     - 160
     - 206.19, 212.04
     - runs/ooc-sequencer-1.md, a3b4a18
