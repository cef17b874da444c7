Converter link receiver
-----------------------

Each converter has its own ``link_rx``. The DCO drives an ECLKSYNCB, whose
edge clock feeds nine IDDRX2F (eight data lanes and FCO) and a CLKDIVF that
divides by two into the converter's 120 MHz word clock ``clk_word[k]``. Every
lane has a DELAYF in front of its IDDRX2F. Each word clock delivers 4 bits
per lane, 36 bits in all, and these are written raw into the link FIFO
(512 x 36, two DP16KD of 1024 x 18, each holding half of every word).
Everything else happens on the read side in
``clk_link``: word alignment from FCO, lane deskew and bit offsets, the
placement of every sample in the slot grid, clock-loss detection, blanking
and the restart sequence. The four links share one ``slot_timer``.

We keep the word clock domain down to the IDDRX2F outputs, the FIFO write
side and one free-running toggle. The FIFO is ``link_fifo``, a copy of the
shared ``dc_fifo`` whose full flag is registered, because a combinational
full path reached only 95 MHz on the word clock (see
`Timing and resources`_). Its read side uses the block RAM's read latch
and its output register (``REGMODE_B`` ``OUTREG``) as a show-ahead
prefetch of two words that still passes one word per cycle. A word shows at
the FIFO output two cycles after its fetch, and the block RAM's data leaves
from its own output register (0.84 ns clock to out at grade 7, against
5.05 ns from the read latch) towards the control's lane history. yosys maps
memories to DP16KD without the output register, so ``link_ram``
instantiates the two blocks. While reading runs, the word being read, the
word in the read latch and five words in the block RAM have crossed the
pointer synchronizer, so each word's pointer crosses four cycles before its
fetch.

Slot timer
^^^^^^^^^^

PLL A makes ``enc_ref``, a 40 MHz output in phase with the encode clock at
the PLL input, and sets the link clock so that every ``enc_ref`` edge falls
half a link cycle (4.17 ns) after a link edge. The slot timer passes
``enc_ref`` through a two-flop synchronizer and looks for a rising edge. The
rise is seen in the third cycle of the slot whose first cycle holds the
encode edge, so the next cycle is ``slot_phase`` 0. Every slot therefore
starts 4.17 ns before its encode edge. A rise in any other cycle resets the
phase and the lock count, and ``phase_found`` is set after 17 rises in a row
in the expected cycle.

Only the rising edge is used. The reference is high for 12.5 ns, one and a
half link cycles, so its falling edge lands exactly on a link edge, and the
sample taken there is undefined. A rising edge can never be formed from that
sample, because it always follows a high sample and precedes a low one. The
routed skew of ``enc_ref`` against ``clk_link`` must stay below 4.17 ns.

The link side always has three link cycles per slot. At grade 8 the slot
timer outputs are also the datapath's slot signals. At grade 7
``link_gearbox`` makes the datapath's own.

====================  =====  ==========================================================
Port                  Dir    Meaning
====================  =====  ==========================================================
``clk_link``          in     120 MHz, PLL A CLKOP
``rst_link``          in     link domain reset
``enc_ref``           in     40 MHz, PLL A CLKOS, 4.17 ns after CLKOP
``slot_phase[1:0]``   out    0, 1, 2, with 0 in the cycle whose middle holds an encode edge
``slot_first``        out    high when ``slot_phase`` is 0
``phase_zero_next``   out    combinational, high when ``slot_phase`` is 0 in the next cycle (0 at FOLD 3)
``phase_zero_far``    out    equal copy of ``phase_zero_next`` for the gearbox's right-hand links (0 at FOLD 3)
``slot_count[31:0]``  out    free-running, one per encode edge, steps in the
                             ``slot_first`` cycle
``phase_found``       out    status: 17 rises in a row in the expected cycle
``phase_error``       out    one-cycle pulse when a rise moved after the phase was found
====================  =====  ==========================================================

Ports of link_rx
^^^^^^^^^^^^^^^^

=========================  ======  =====================================================================
Port                       Dir     Meaning
=========================  ======  =====================================================================
``clk_link``               in      120 MHz, PLL A CLKOP
``clk_link_q``             in      120 MHz, PLL A CLKOS3, 2.08 ns after CLKOP, phase detector only
``rst_link``               in      link domain reset; the word domain reset is made inside
``dco``, ``fco``           in      converter bit clock and frame clock, from their LVDS inputs
``data[7:0]``              in      converter lanes; lane d carries channel 8k + d
``slot_first``             in      from ``slot_timer``
``slot_phase[1:0]``        in      from ``slot_timer``
``line_start``             in      high in the ``slot_first`` cycle of the slot that presents sample 0;
                                   held high at grade 7, see `Grade 7 gearbox`_
``enable``                 in      link enable (``cfg_t.link_enable[k]``), quasi-static
``train_start``            in      one-cycle pulse, starts training on the test pattern
``cut_bits[6:0]``          in      cut C of the slot grid (``LINK_CUT``), quasi-static, see `Setting the cut`_
``sample[7:0][11:0]``      out     held for the slot, 0 while ``live`` is low
``sample_raw[7:0][11:0]``  out     ``sample`` before the ``live`` gate, for the line buffers
``live``                   out     held for the slot; rises only in a ``line_start`` cycle
``clock_lost``             out     pulse: the DCO stopped
``returned``               out     pulse: the DCO is back after a loss, realignment starts
``slip``                   out     pulse: the frame boundary moved or the FIFO ran dry
``window_error``           out     pulse: alignment failed or the boundary lies outside the window
``train_done``             out     level, set when training ends, cleared by ``train_start``
``state_code[3:0]``        out     status: state, see `Link states`_
``frame_position[3:0]``    out     status: position p of the frame boundary in the slot (0 to 11)
``word_slipped``           out     status: CLKDIVF was slipped at the last restart
``trained``                out     status: training found every lane's edge and offset
``train_error``            out     status: the last training failed
``lane_tap[8:0][6:0]``     out     status: DELAYF tap per lane, FCO last
``lane_offset[7:0][3:0]``  out     status: signed bit offset of each data lane against FCO
=========================  ======  =====================================================================

The events are single-cycle pulses in ``clk_link``, and two of them can
come a few cycles apart. The register file counts clock losses and slips in ``clk_link``
itself (``count_cdc``, host chapter), so LINK_COUNT is exact whatever their
spacing. All status outputs are quasi-static and may be read through
``cdc_sync`` or ``cfg_cdc``. The top level registers ``state_code == 8``
(run) of each link as its ready level, which reaches the ready bits of
LINK_STATUS through the ``cdc_sync`` of the other link levels.

==================  ===========  ===================================================================
Parameter           Default      Meaning
==================  ===========  ===================================================================
``INDEX``           0            converter number, for constraints only
``ECLK_INDEX``      0            edge clock of the bank (converters A and C use 0, B and D use 1)
``WINDOW_GUARD``    3            positions excluded at each side of the cut
``TRAIN_PATTERN``   ``12'hB38``  converter test pattern, `Training`_
``RETURN_CYCLES``   4,096        cycles of a steady DCO before a restart
``RETRY_CYCLES``    65,536       pause before a retry after a window error
==================  ===========  ===================================================================

Lane words and the slot grid
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

IDDRX2F output Q0 is the earliest bit. The FIFO word holds lane l (data
lanes 0 to 7, FCO as lane 8) in bits ``4l+3 .. 4l``, earliest bit highest.
On the read side the FIFO is read in every cycle once started, and the four
bits of the word read in a cycle with ``slot_phase`` = f take grid positions
4f to 4f + 3, earliest first. A slot thus holds grid positions 0 to 11.

The converter sends FCO high for the first six bits of a frame, MSB first.
The frame boundary position p is the grid position of the first high FCO bit.
A sample whose MSB sits at grid position q ends at q + 11, so in a slot the
12 bits of lane l from a frame that starts at p are cut at
``q = p + r[l]``, where ``r[l]`` is the lane's bit offset (0 for FCO).

Start and restart
^^^^^^^^^^^^^^^^^

The control runs one sequence after reset, after ``enable`` rises, after a
clock returns and after every slip or window error. Nothing outside the
link is reset by it.

1. Wait until the DCO toggles steadily for ``RETURN_CYCLES`` cycles (34 us).
2. Hold STOP of the ECLKSYNCB for 16 cycles. Inside that time hold the
   CLKDIVF and IDDRX2F reset from cycle 4 to 11, so the divider restarts
   with a stopped edge clock. Release the word domain at cycle 24.
3. Measure the word clock phase (`Guard band`_). If the word clock edge lies
   near the link edge, pulse ALIGNWD of the CLKDIVF, which stretches one word
   clock period by one edge clock cycle, and measure again. At most one
   slip is made per restart.
4. Release the FIFO. Reading starts three cycles after the first word is
   visible at the FIFO output and then never pauses. A cycle without a word
   is a slip.
5. On untrained taps, watch FCO for 64 slots and move it half a bit when
   its word keeps changing (`FCO at an untrained tap`_).
6. Find p on FCO. The boundary must sit at the same p in 17 consecutive
   slots, the last one included, or the attempt ends with ``window_error``.
7. Work out the capture plan (`Placement`_) and check the window. On success
   the link waits, blanked, for the next ``line_start`` at which its ring
   holds the entry of that slot. The plan is set in cycle 6 of the run
   state, the held samples follow it one slot later and the ring distance
   is at most 7, so that is the first line start from 10 slots after the
   run state is entered.

A DCO that stops shows as a toggle that no longer changes. After 8 link
cycles without a change the link blanks at the next slot boundary, emits
``clock_lost`` and waits at step 1. If the FIFO runs dry first, the link
blanks and waits in S_CHECK to tell a lost clock from a slip, and the event
comes 19 cycles after the gap. The retry pause after a window error is
watched in the same way, and a loss ends the pause. In step 1 a DCO that
has come back and stops again gives ``clock_lost`` once more, and the wait
ends only on a toggling DCO. So every stop gives exactly one
``clock_lost``, whatever the state, except in the off state, where the
divider is held and no stop can be seen. The restart stops the word clock
itself in step 2, so a stop that falls there or in the guard band's slip is
reported by the phase measurement, which looks at the toggle from its 16th
cycle on. The step times above count from the entry into each state, and
every branch between states takes one more cycle (`Decisions in two
cycles`_).

Decisions in two cycles
^^^^^^^^^^^^^^^^^^^^^^^

Every change of state is decided in one cycle and made at the end of the
next. In cycle n (the decision cycle) the control works out, from its
registers only, which branch the present state takes, and loads one flag
per target state (the branch flags). In cycle n + 1 (the move cycle) it
moves to the flagged state and clears its timer, and the new state starts
in cycle n + 2. The flags worked out in the move cycle still belong to the
state being left and are ignored, so a condition met in the first cycle of
a state is decided there. A state is therefore left one cycle later than
the branch condition was met, and the move cycle is still part of the old
state (``state_code`` shows it). We do this because at grade 7 a branch
decision and its use took four to seven LUT levels between registers, and a
hop inside a link's area costs 0.9 to 2.2 ns there (run records
``runs/pnr-g7-4.md`` and ``runs/pnr-g7-6.md``), so a decision and its use no
longer fit into one 8.33 ns cycle.

The rules of the move cycle:

* Every action that the old control took with a branch is still taken in
  the decision cycle: blanking, the events ``window_error``, ``slip``,
  ``clock_lost`` and ``returned``, the start and end of training, the
  capture plan of S_CONFIG and the captures of the frame position and of the
  training results, and the start of FIFO reading in S_FILL. So the slot
  boundary at which a link blanks after a slip, an empty FIFO or a moved
  frame does not change.
* The sweep's own registers (tap count, move and edge flags) are cleared
  one cycle after the decision that starts a training, from a register
  loaded in every cycle in which S_RUN holds a pending training. Only
  S_SWEEP and S_CENTER read them, two cycles after that decision at the
  earliest, so the extra clears while a training waits change nothing.
  Cleared with the decision, they put the FIFO check and the branch holds
  in front of 27 register enables, which missed at grade 7
  (runs/release-g7-1.md).
* The control takes no action in the move cycle. Pulse outputs
  (``clock_lost``, ``returned``, ``slip``, ``window_error``, ``word_slip``,
  ``delay_loadn``, ``delay_move``) return to idle, and level outputs hold. A
  level that caused the branch (an empty FIFO, a quiet DCO) therefore gives
  one event, not two. The step counters may still count, but no output reads
  them before they are cleared in the next state.
* A FIFO gap (a read cycle without a word) in the move cycle is carried
  into the first cycle of the new state and counts there as a gap, where
  the old control would have seen it. Every other event input that arrives
  in the move cycle (a frame boundary, a moved frame, a slot end) is
  dropped with the state. A quiet DCO is a level and is seen again in the
  new state.
* ``train_start`` is latched in every cycle, the move cycle included,
  because it is an input of the link and not a step of a state.
* A disable (``enable`` low) is not decided in two cycles. In any cycle it
  moves the control to S_OFF at once, clears ``blank``, ``plan_ok``,
  ``training`` and FIFO reading, and cancels a pending branch. ``rst_link``
  clears the branch flags with the rest of the control.
* Only changes of state wait for a move cycle. The timer restarts that keep
  the state (S_FILL while the FIFO shows no word, every tap step of
  S_SWEEP but the last) take effect at once.
* FIFO reading stops at the end of the move cycle of a branch into
  S_WAIT_CLOCK or S_RESTART, one cycle later than before, in the first cycle
  of S_RETRY as before, and at once on a disable.
* When a lost clock and a window error meet in one cycle, only
  ``clock_lost`` is given.

The offsets step of training (step 3 of `Training`_) is split in the
same way. At a slot end of S_OFFSETS that completes four slots (the compare
cycle) the control loads the lane compares and the step's conditions into
registers: the step itself, whether it is the last one (``try_offset`` = 5)
and the eight lane matches. It takes the step in the next cycle (the step
cycle) from those registers alone. S_OFFSETS counts the slot ends after its
first cycle (a slot end in the first cycle is not counted), and every
fourth is a compare cycle.
The step and last-step flags are cleared by ``rst_link`` and loaded only
in S_OFFSETS. The lane matches load in every cycle and are read only with
the step flag.

* A step that is not the last stores ``try_offset`` as the offset of every
  data lane that matches and has no offset yet, and moves ``try_offset``
  on.
* The last step sets ``trained`` or ``train_error``, clears the offsets of
  a failed training, ends training and sets ``train_done``, and decides the
  branch to S_CONFIG. S_CONFIG therefore starts three cycles after the slot
  end, one cycle later than before, and every later event of the link after
  a training moves by one cycle, except a lost clock first seen in the step
  cycle (below).
* The compare cycle qualifies the step as before: a FIFO gap or a moved
  frame in it, or a move in progress (a branch decided in the cycle
  before), cancels the step. A disable in the compare cycle cancels it as well, so no step is
  taken in S_OFF.
* The step cycle carries out what the compare cycle decided, whatever
  happens in it. A move that starts in it (a lost clock decided in the
  compare cycle), a disable, a FIFO gap, a lost clock or a training request
  in the step cycle do not cancel it. The only action that the step cycle
  of a move therefore takes is the step.
* A disable in the step cycle of the last step keeps the step's loads
  (offsets, ``trained`` or ``train_error``, ``train_done``) and cancels its
  branch to S_CONFIG, as it cancels every branch loaded with it. The link
  ends in S_OFF with the training done, as it did after a disable in the
  move cycle into S_CONFIG.
* A lost clock is decided in the step cycle of the last step together with
  the branch to S_CONFIG, and the lost clock wins. The loss is decided in
  the step cycle, ``clock_lost`` comes in the next cycle, and the link
  moves to S_WAIT_CLOCK without entering S_CONFIG, while the old control held the loss in its move cycle and gave
  it in the first cycle of S_CONFIG. A lost clock decided in the compare or
  step cycle of the last step leaves the training done, because the step
  is still taken.
* The last step sets ``train_done`` only if no training request is pending,
  and a request in the step cycle clears it in the same cycle. A request
  in the move cycle into S_CONFIG or later clears the ``train_done`` of
  the training that has just ended. So ``train_done`` reads 0 from the
  second cycle after every ``train_start`` pulse until the training that
  the request starts has ended, whichever cycle of the last step the request meets. A
  request during a training is held and starts a new training from S_RUN.
* A FIFO gap or a moved frame in the step cycle of a step that is not the
  last sends the link to S_CHECK, as in any cycle of S_OFFSETS. In the step
  cycle of the last step the branch to S_CONFIG takes precedence and
  neither is counted, as the old control dropped a gap in its move cycle
  into S_CONFIG. A word lost in that gap, or a frame that stays moved,
  fails the frame check of S_RUN, which reports a slip.

Every state with a timed wait is therefore one cycle longer than its
compare: S_RESTART takes 26 cycles, S_SLIP 33, S_PHASE 321, S_CONFIG 18 and
S_CHECK 18. A restart without the return wait passes six branches to
S_RUN (S_RESTART, S_PHASE, S_FILL, S_ALIGN, S_CONFIG, S_RUN), or eight with
the guard band's slip (S_PHASE, S_SLIP, S_PHASE), which the simulated board
takes at every restart, so it takes six or eight cycles (50 or 67 ns) more
than before. An empty FIFO seen in cycle n in S_ALIGN, S_RUN, S_SWEEP or
S_OFFSETS, or a moved frame seen in cycle n in S_RUN, S_SWEEP or
S_OFFSETS, gives S_CHECK from cycle n + 2 to n + 19, and ``slip`` or
``clock_lost`` is high in cycle n + 19, one cycle later than before. A
moved frame is seen in S_RUN in the cycle after its transfer into the ring
fails the FCO check, in S_SWEEP two cycles after a compare slot end at
which a lane's word breaks the sweep's rule (`Training`_), and in S_OFFSETS in every
cycle in which the last frame boundary on FCO differs from p, from the
cycle after that boundary's word is read. In S_ALIGN a moved boundary is a
window error instead (`Window error during alignment`_). The last offsets step at a slot end in cycle n gives ``train_done``
in cycle n + 2 and S_CONFIG from cycle n + 3.

Link states
^^^^^^^^^^^

====  ================  ========================================================
Code  State             Meaning
====  ================  ========================================================
0     off               ``enable`` low; ECLK stopped, divider and FIFO in reset
1     wait clock        divider running, waiting for a steady DCO
2     restart           ECLKSYNCB stop and CLKDIVF reset sequence
3     phase             measuring the word clock phase
4     slip              ALIGNWD pulse, FIFO held in reset
5     fill              FIFO released, waiting for the first words
6     align             finding p on FCO
7     config            working out the capture plan, window check
8     run               aligned and ready; live after the next ``line_start``
9     check             blanked, telling a lost clock from a slip
10    retry             blanked after a window error, then restart
11    sweep             training: DELAYF sweep
12    centre            training: setting the lane taps
13    offsets           training: lane bit offsets
14    probe             watching FCO on untrained taps before the alignment
====  ================  ========================================================

Guard band
^^^^^^^^^^

The FIFO read side samples the Gray write pointer on the link clock edge.
When the word clock edge lies close to it, the pointer may be seen one link
cycle early or late, which moves every later sample by 4 bits, and which way
it falls can change from one power-up to the next. We therefore measure the
word clock phase and keep it in the middle half of the link cycle.

A toggle driven by the word clock is sampled on the rising edge of
``clk_link_q`` (a quarter into the link cycle) and on its falling edge
(three quarters in). The two samples differ exactly when the word clock edge
lies in the middle half. Each sample passes a second register on the
rising edge before they are compared, so the half-cycle path from the
falling-edge sample has no logic and one load; through the compare it took
up to 4.2 ns of routing at grade 7 (runs/pnr-spread-g7-11.md). The result
is synchronized into ``clk_link`` and
counted over 256 cycles. With 128 or more hits the phase is kept; otherwise
one ALIGNWD slip moves the word clock by 2.08 ns, half a link cycle, which
puts it into the middle half. Near the quarter points the count may go
either way, and both choices leave a quarter cycle (2.08 ns) to the link
edge.

The toggle and the FIFO pointer leave the same clock through similar
routes, so the detector sees the pointer's hazard up to their routing
difference, which is a term of the window budget. ``clk_link_q`` is PLL A
CLKOS3 (divider 4, one VCO cycle after CLKOP), which both grades leave free.
No sampling on ``clk_link`` alone can do this, because its two edges only
split the cycle at the hazard itself and half a cycle away.

Acceptance window
^^^^^^^^^^^^^^^^^

Count grid bits G from encode edge 0, 12 per slot. The frame of the
conversion at encode edge e arrives at ``G = 12 (e + CONV_LATENCY) + A``,
where A, the arrival offset, is the sum of the converter output delay, the
board, the I/O and the FIFO crossing. With a cut of C bits the receiver
assigns the frame to encode edge ``floor((G - C) / 12) - CONV_LATENCY``,
which is right whenever ``C <= A < C + 12``.

With ``C = 12 Q + R``, the measured position p is turned into a window
position ``w = (p - R) mod 12``. The link is accepted only for
``WINDOW_GUARD <= w <= 11 - WINDOW_GUARD``, that is w = 3 to 8 (6 of 12
positions). Accepted positions never straddle the cut, so every accepted
alignment, at any power-up or return, assigns a frame to the same encode
edge. The budget below makes sure that a board's positions fit into the
window, and C is set from the measured positions at bring-up so that they
sit in its middle (`Setting the cut`_). Its reset value, 37 (Q = 3,
R = 1), puts the simulated converters' first alignment (p = 6) at w = 5 and
their trained position (p = 7) at w = 6, either side of the window's middle.

Two rules follow for a window of W positions and a spread S of A over
parts, temperature and restarts. A board is always accepted only if
W >= S. Two accepted positions of one board can only fall on both sides of
the cut if they are at least 13 - W apart, so S < 13 - W. With W = 6, S must
lie below 7 bits and at or below 6.

=====================================================  ============  ======  ==========
Term                                                   Figure        Bits    Source
=====================================================  ============  ======  ==========
FIFO synchronizer, with the guard band                 4.17 ns       2.00    design
Detector against pointer routing difference            +-0.5 ns      0.48    assumed
Converter output delay, part to part                   1.6 ns        0.77    assumed
Board skew between converters (encode and LVDS)        0.4 ns        0.19    assumed
DCO phase drift over temperature                       +-0.5 ns      0.48    assumed
Encode phase sample skew, below 4.17 ns                0             0       design
PLL static phase error and jitter                      0.3 ns        0.14    assumed
Deskew centre choice                                   one bit       1.00    design
Total S                                                              5.06
Window W                                                             6
Margin for acceptance (W - S)                                        0.94
Margin against a wrong assignment (13 - W - S)                       1.94
=====================================================  ============  ======  ==========

One bit is 2.083 ns. The synchronizer term is the half cycle that the guard
band leaves to the word clock edge. Without the guard band it would be the
whole link cycle (4 bits), S would be 7.06 bits, and no W satisfies both
rules. The encode phase sample costs nothing while its skew stays below
4.17 ns, because the slot timer samples the reference rise mid-level; above
that it would cost a whole link cycle, so its routed skew is checked. The
deskew term is the one-bit jump that training makes when a lane's first
edge moves across tap 64. Drift after alignment does not move p at all: the
FIFO absorbs it, because reading never pauses once started.

Setting the cut
^^^^^^^^^^^^^^^

The cut is the register ``LINK_CUT``, one value for all four links, 37 after
reset. It shapes the image, so it is refused while scanning, and values of
84 and more are refused because with Q = 7 the ring distance below can
never reach 2. ``cfg_cdc`` carries it into ``clk_link`` together with the
link enables. Each link copies it into a register of its own in the first
cycle of a restart (state 2) and of every step of a training sweep
(state 11), splits it into Q and R by subtracting 12 once a cycle, and uses
the copy only in the config state. So a new cut changes nothing on a running
link. It
takes effect at that link's next restart or training, and the host applies
it to all links at once by training them or by clearing and setting their
``LINK_ENABLE`` bits.

At bring-up the host reads the four frame positions p in ``LINK_STATUS``,
which every alignment updates whether or not the window check passes. It
then sets ``C = A - 6``, where A is the arrival offset, so that the
trained positions sit at w = 6 and the first alignments, which come one bit
earlier (`Alignment over power-ups`_), at w = 5. A follows p one for one. On
the simulated board A is 43 bits and the trained p = 7, so a board that
measures p = 9 has A = 45 and takes C = 39. The four positions must fit into w = 3 to 8 together, or the board
lies outside the budget above. The multiple of 12 in A cannot be seen in p.
A cut 12 bits too small assigns every frame of all 32 channels to the next
encode edge, which moves the image by one sample as a change of
``CONV_LATENCY`` would, and a known echo shows it. Conversely, a cut of 25
written before training, with ``CONV_LATENCY`` 17, keeps the image exactly
as at the reset cut and latency: Q falls from 3 to 2 and R stays 1, so every
window position is unchanged and the ring distance grows from 4 to 5, and
each conversion is presented in slot e + 25 instead of e + 24. The unit test
``link_cut`` changes the cut from 38 to 26 on two running links, checks
that neither changes, then restarts one and checks that it presents every
conversion exactly one slot later while the other goes on as before.

Placement
^^^^^^^^^

From p and the lane offsets r the link works out, once per alignment:

- for each lane, the cycle phase ``((p + r + 11) >> 2) mod 3`` and bit
  ``(p + r + 11) & 3`` at which its sample is complete, where the 12 bits are
  copied out of a 15-bit lane history;
- the transfer phase ``u mod 3`` with ``u = ((p + r_max + 11) >> 2) + 1``, in
  which all nine held lanes move together into the placement ring;
- the ring distance
  ``LINK_LATENCY_SLOTS - Q - (p < R ? 1 : 0) - (u div 3)``, which must lie in
  2 to 7.

The ring holds 8 frames. A frame is written at the slot number of the
transfer plus the ring distance, with that slot number and its FCO check as
a tag. In the last cycle of every slot the entry for the next slot is
loaded into the output register, valid only if its tag matches and its FCO
bits were ``111111000000``. A local 4-bit slot counter gives the numbers; all
links count the same slots.

With the default parameters the sample a link presents in slot s is the
conversion of encode edge ``s - CONV_LATENCY - LINK_LATENCY_SLOTS`` with
``LINK_LATENCY_SLOTS`` = 8. ``CONV_LATENCY`` does not enter the receiver:
the converter delay is part of the arrival, and the register only tells the
sequencer where sample 0 of a line will come out.

``live`` rises only in a ``slot_first`` cycle with ``line_start`` high, in
the run state, when the entry for that slot is valid. ``line_start`` reaches
``live`` and ``sample`` through gates in that cycle; from the next cycle the
link holds ``live`` itself. ``live`` falls only at a slot boundary: at the
first slot whose entry is missing or fails its FCO check, or after any
event. A link that rejoins therefore never mixes blanked and live samples in
one line. A link that drops out blanks for the rest of the line.

Training
^^^^^^^^

The host puts all eight channels of the converter into its user test
pattern ``0xB38`` (``1011 0011 1000``), waits at least 32 slots for it to
reach the link, pulses ``train_start``, waits for ``train_done`` and turns
the pattern off. The pattern has six transitions per frame, so every DELAYF
setting is tested against a bit edge, and its rotations are all different,
so a lane's bit offset is found without doubt.

1. Every DELAYF is loaded with tap 0 and stepped up through 127 taps
   (25 ps each, 3.2 ns, about 1.5 bits). At every tap the slot-aligned 12
   bits of each lane are compared with those at tap 0 for 16 slots. The first
   tap at which a lane's bits change is its edge.
2. Each lane is set half a bit (42 taps) away from its edge, towards the
   middle of the range: edge + 42 below tap 64, edge - 42 from tap 64.
3. p is found again on FCO. For r from -4 to 4, each data lane's slot-aligned
   bits are compared with the pattern rotated right by ``(p + r) mod 12``,
   and the matching r is the lane's offset.

A lane without an edge or without a match sets ``train_error``, and all
offsets fall back to 0. Taps and offsets are kept through later restarts
and clock returns; only FCO alignment is redone.

A frame that moves during a training would give every lane whose edge is
not yet found the tap of the move as its edge, so the sweep checks the
words of all nine lanes at every compare, and S_OFFSETS watches FCO. Each
lane's slot-aligned word moves one bit later at the lane's own edge, and
once more about a bit (83 taps) after that when the edge lies low in the
range. Near an edge the word may flicker, and with the converter's jitter
(0.1 ns peak to peak, four taps, pin and bank plan) each bit that changes
there may show either of its two values in any compare. At every compare
the sweep accepts three sets of words for each lane:

================================================  ================================================
Lane word                                         Accepted
================================================  ================================================
every bit as in the tap 0 word or as in that      until 8 taps past the lane's edge (the tap at
word one bit later                                which its word first changed), or while no edge
                                                  is found
the tap 0 word one bit later                      at every tap
every bit as in the tap 0 word one or two bits    from 64 taps past the lane's edge
later
================================================  ================================================

Any other word of any lane is a moved frame. The 8 taps cover the flicker
at an edge, and 64 taps stays below a bit with room for the spread of the
tap size. A lane whose edge lies within the flicker's four taps of tap 0
may give a tap 0 word that is itself a mix, which would fail every later
compare. So the words of the first 12 taps are not checked, and a lane
whose edge is found in the first four taps takes the word it shows at tap
12 (at the reference compare slot, as for tap 0), one bit earlier, as its
tap 0 word. The edge search of such a lane has ended by then.

The check is registered twice, each lane in the compare's cycle and their
AND in the next, so the control sees a moved frame two cycles after the
compare. A moved frame is held until the clear that starts the next
training, and after its last compare the sweep waits those two cycles
before it goes to S_CENTER, so a move at the last compare is still seen.
In S_OFFSETS FCO sits at its trained tap, so any boundary other than p is
a moved frame. Either sends the link to S_CHECK, which ends the training,
reports a slip and restarts the link.

A move of one bit later looks like an edge of every lane whose edge is not
yet found, at the tap where it comes. From tap 12 on, a lane finds it at
once when it comes less than 64 taps after the lane's edge, at the lane's
edge when that follows less than 64 taps later, and at the lane's second
edge when that lies in the range, which then gives a third word. A move of
one bit earlier gives a word one bit before the tap 0 word, or after the
guard the tap 0 word itself, and every lane finds it at once, or at the
end of its guard, unless the lane has passed its second edge. With no lane
skew, as on the simulated board, every lane's edge lies at tap 42 (trained
tap 84) and its second edge near tap 125. A move one bit later at tap 20
is found at tap 42, one at tap 42 to 105 at once, and one from tap 106 at
the second edge or at once after it. A move one bit earlier is found at
once before tap 42 and at tap 50 from there, and is not found after the
second edge.

With a bit of B = 83 taps, a lane misses a move one bit later in three
cases: it has no second edge in the range (its edge e lies between
128 - B = 45 and B - 1 = 82) and the move comes 64 taps or more from e,
its edge lies in the first four taps and the move in the first 12, or the
move comes in the first four taps and its edge by tap 12. A move escapes
the check only when all nine lanes miss it. That needs the move in the
first 18 taps or from tap 109 and no lane edge between taps 13 and 44, so
it never escapes with the simulated board's edges. A lane misses a move
one bit earlier after its second edge, at its own edge, where the move and
the tap step cancel, in the first 12 taps when its edge lies in the first
four, and in the first four taps when its edge lies by tap 12 or 64 taps
or more after the move. When a move escapes, the training ends done and
no slip is counted. Every lane whose edge came before the move keeps that
edge. Every other lane takes the move's tap m as its edge and is set at
m + 42. Over every edge and move that a lane misses, that point lies at
least 22 taps (0.55 ns at the nominal 25 ps tap) from each of the lane's
bit edges (e + kB), the closest case being e = 64 with a move at tap 0.
That stays
inside the eye of the pin and bank plan, by 0.05 ns at grade 8 and 0.03 ns
at grade 7. The link aligns at the moved boundary after S_CENTER, so its
frame position is one higher, or one lower for a move one bit earlier.

A training ends without setting ``train_done`` or ``train_error`` when its last
offsets step is not taken, and ``train_error`` keeps the result of the last
training that finished. That is the case for a lost clock decided before
the compare cycle of the last step, and for a disable, an empty FIFO or a
moved frame up to and including that compare cycle. A link sent to S_CHECK
ends its training in S_CHECK, whether it then reports a slip or a lost
clock. The link then restarts with the taps
where the training left them and with the offsets as its steps left them.
A lane that a step of S_OFFSETS has already matched carries its new offset,
and every other lane the offset of the last completed training (0 before
the first). The host must train the link again.

FCO at an untrained tap
^^^^^^^^^^^^^^^^^^^^^^^

Until a sweep has set the taps, every DELAYF sits at an untrained tap. That
is tap 0 after ``rst_link``, which holds LOADN low, and from the start of a
training to its centring, the sweep's last tap after a training that ended
in the sweep, and tap 0 after a sweep that missed an edge. On some boards FCO's bit edge lies at that tap.
A converter whose FCO arrives about 1.0 ns later than on the simulated
board puts it at tap 0. With the converter's jitter (0.1 ns peak to peak,
four taps, pin and bank plan) FCO's bits at that edge take either value
from frame to frame, so the boundary moves between two positions. Every
alignment then ends in a window error, and one that passes by chance is
followed by slips in the run state, so the link could never be trained.

A link on untrained taps therefore watches FCO in S_PROBE before it aligns.
It enters S_PROBE instead of S_ALIGN from S_FILL, and from S_CENTER after a
sweep that missed an edge. Its first slot end may hold bits from before
reading started, so it is skipped and the second only takes FCO's word. At
every later slot end FCO's slot-aligned 12 bits are compared with those of
the slot before, and a stable FCO gives the same word in every slot.

* At the second slot whose word differs, the link goes to S_CENTER, which
  loads every DELAYF with tap 0, steps FCO half a bit (42 taps) from where
  it was, up from a tap below 64 and down from the others, and leaves the
  data lanes at tap 0. From there it goes to S_ALIGN without a second probe.
* After 64 compares with at most one change it goes to S_ALIGN at the taps
  it has.
* A FIFO gap sends it to S_CHECK, as in S_ALIGN.

The compare and the change count are registers, so the step is decided in
the third cycle after the slot end of the second change, and the pass in
the second cycle after the 66th slot end, or the third when that slot's
compare changed. Each branch then takes its move cycle (`Decisions in two
cycles`_). The link counts FCO's tap from its own LOADN and MOVE outputs,
so a step that a lost clock or a disable cuts short leaves the tap that
the delay has, and the next probe steps from there.

The probe gives no event. It keeps the sweep's result, ``train_error``, the
offsets and a training in progress, and ``lane_tap`` shows the taps it
sets. A real move of the frame changes the word once and then stays, so it
is left to S_ALIGN, which reports it as before. A second change needs a bit
that came back, which is flicker. After the step FCO lies 41 or 42 taps
(1.0 ns) from the edge that flickered, which is half of the 83-tap bit and
far outside the four taps of jitter, so the alignment sees a steady
boundary. Every restart on untrained taps probes again, from the tap it
has. The probe adds 66 slots (1.7 us) to every alignment on untrained taps,
and a step adds S_CENTER's 522 cycles (4.4 us).

Each of FCO's two transitions in a frame whose edge lies within the jitter
of the tap lands on either side of the sampling point, with probability q
for the later bit, so a frame's word differs from the one before with
probability 1 - (q^2 + (1 - q)^2)^2. That is 0.75 with the edge at the
sampling point and 0.18 at q = 0.05 (edge 45 ps from it, uniform jitter),
where 64 compares miss two changes with probability below 10^-4. An edge
at the rim of the jitter flickers so seldom that the probe may pass it.
The link then aligns and reports a slip when a frame flickers in the run
state, and the next restart probes again (README known issues).

Timing and resources
^^^^^^^^^^^^^^^^^^^^

One ``link_rx`` with ``slot_timer`` and PLL A is placed and routed in a
timing wrapper on converter A's pins (``make ooc UNIT=link``). The 240 MHz
edge clock and the IDDRX2F, DELAYF and CLKDIVF are fixed primitives. The link
clock is derived from the PLL at 120 MHz, so the Fmax figure is the measure
against the 160 MHz aim.

The control's timer compares are registered a cycle ahead. Every compare
(``timer == 24``, ``timer >= 64`` and so on) is worked out from
``timer + 1`` into a mark register, and the control reads the mark while the
timer is nonzero and the marks of zero otherwise. That is exact because the
timer only counts up or clears, and the marks do not depend on the clear
decision. Whether the timer is zero is itself a register, loaded with the
clear or the wrap, so no OR over the timer bits stands in front of a mark.

The rest of the control's depth is kept down the same way, each step exact
cycle for cycle:

* The state is one-hot by hand (``in_state``, held in ``state_held``,
  which is marked ``fsm_encoding`` "none" so that yosys keeps it), and
  ``state_code`` is encoded from it.
  Every state test reads one bit, and each bit's next value is a small sum
  of the branches that enter or keep that state. The disable and the lost
  clock still take precedence, folded into each bit, so a state entered
  only from running states needs ``clock_quiet`` and not the whole lost
  clock decode. S_OFF's bit is held inverted, so the all-zero register that
  a simulator starts from before the first reset is S_OFF, as it was with
  the binary state. Yosys's own one-hot recoding had made every ``state == S``
  an OR over the fourteen bits. The binary state that replaced it gave all
  four bits one clock enable, set on any transition, with eight LUT levels
  in front of it.
* Each counting state has its own counter (``phase_count``, ``align_count``,
  ``sweep_count``, ``center_count``, ``offset_count``), cleared outside its
  state. Every entry into those states cleared the shared count before, so
  the values read are the same, and no counter waits for another state's
  decisions.
* Compares of slow counters are registered. In S_ALIGN a step can follow a
  step in the next cycle, so its first and last step marks are loaded with
  the step. In S_CENTER the count moves at most every fourth cycle, so its
  compares may be a cycle old.
* The window position and the ring distance check are registered. Their
  inputs stand still for more than 16 cycles before S_CONFIG reads them.
* The training lane compares take their upper eight bits from the cycle
  before, when they were the lane's lower eight bits, because the reference
  and the expected pattern stand still for more than a slot before each
  compare.
* The control keeps its own copy of the FIFO's valid flag, loaded from the
  FIFO's next value (``fifo_valid_next``), and registers the slot end from
  the same terms. The FIFO's flag sits beside its block RAM, and on the
  grade 7 build it reached the training enables through five LUTs and
  7.6 ns of routing. The FIFO's flag also clears asynchronously in a
  word-side reset, which the copy sees a cycle later. In operation the
  control asserts that reset only while it is not reading, and ``rst_link``
  resets the control as well. A word-side reset forced alone while the
  link runs, as ``top_ctrl_reset_link`` does at the synchronizer, lets the
  control take one more word before it sees the underflow. It then checks,
  blanks and realigns as before, and the case compares every frame with the
  model. A simulation check in ``link_rx`` compares the copy with the
  FIFO's flag in every cycle in which the control reads and the FIFO's read
  side is out of reset, so every link and top-level test watches this. With
  the copy loaded a cycle late on purpose, ``link_drop_return`` stopped on
  it.
* Four more terms are registers loaded with their next cycle's value, so
  the control reads them with no logic in front. The OR of the branch flags
  is loaded with the flags, so a move is one LUT level from registers. The
  lost clock is loaded from the ``quiet`` compare, the state after the
  cycle's move or disable, and S_PHASE's mark taken from the timer. The
  centring load is S_CENTER's first cycle (``entered``), in which the timer
  is zero and the step count has not started. The centre taps and their
  all-found flag follow the edge taps a cycle late, and the edge taps stand
  still from the last sweep step, four cycles before S_CENTER. In the twelve
  placements of the grade 7 release netlist (run g7q) these terms stood in
  front of about half of the 105 clk_link inputs within 0.4 ns of their
  setup limit. A simulation check in ``link_align``
  compares each with its one-cycle form in every cycle. Each check stopped
  ``link_lockstep`` when its register was altered on purpose.
* The sweep tick (S_SWEEP and a slot end) is a register loaded from the
  state after the cycle's move or disable and the next slot end, and the
  edge flags' enable (the tick or the training's clear) a register of its
  own. Their nets reach about 200 registers (edge flags, edge taps, tap and
  the reference words). Decoded from the state they missed clk_link on two
  of twelve grade 7 placements (``runs/pnr-spread-g7-9.md``). A simulation
  check compares both with their one-cycle forms; with the move term left
  out of the tick it stopped ``link_lockstep``.
* The offsets step is taken a cycle after its compare (`Decisions in two
  cycles`_), so the 46 registers that it loads have register-only enables.
  Over twelve placements of the grade 7 release netlist (run g7s,
  ``runs/pnr-g7-13.md``) the
  offsets registers took 59 of the 131 clk_link inputs within 0.4 ns of
  setup, reached through the FIFO check, the branch holds, the timer marks
  and the lane compares.
* The expected training pattern is worked out in two registered steps, the
  rotation ``(p + r) mod 12`` and then the rotated pattern, which is a
  12-entry table, and the lane compares need it one cycle before the
  compare. ``try_offset`` is -4 from the second cycle of S_OFFSETS, nine
  cycles or more before the first compare, and moves only in a step cycle,
  eleven cycles before the next compare. ``p`` is found again
  in S_ALIGN during training and is loaded last in its decision cycle,
  eleven cycles or more before the first compare of S_OFFSETS, and a moved
  frame in S_OFFSETS sends the link to S_CHECK. In one placement the single
  step took 9.5 ns at grade 7.
* The ring's write slot is a register loaded a cycle ahead from the slot
  number, which ``h_slot`` follows a cycle late, so no adder stands in front
  of the ring's write address. ``write_offset`` moves only in S_CONFIG,
  where ``plan_ok`` keeps every transfer off, and a simulation check compares
  the register with ``h_slot + write_offset`` at every transfer. The offsets
  start (``try_offset`` -4, no lane found) in S_OFFSETS's first cycle
  without the FIFO check; a gap in that cycle ends the training in S_CHECK
  before any step reads them. Both paths missed clk_link by 0.3 to 0.4 ns
  at grade 7 (run xdemod, runs/pnr-spread-g7-1.md).
* The branch flags read their own copy of the registered ``enable``, because
  the one copy also drives the control and FIFO reading, and it missed by
  up to 1.3 ns on four of eighteen grade 7 placements.
* Most branch terms read ``steady``, a register loaded with the enable and
  the clock count, which equals that copy and no quiet clock, so each term
  has one input less. The window check of S_CONFIG is registered once more
  and settles by cycle 14, two cycles before its read. Both have simulation
  checks against their one-cycle forms.
* The placement ring is read in the last cycle of each slot at the next
  slot number, which holds through the slot, so the read address is a
  register loaded a cycle ahead and not an adder in front of the 101-bit
  LUT-RAM read.

A lockstep testbench (``tests/unit/link/lockstep``) runs the control beside
a reference copy on random stimulus with clock outages, FIFO gaps, FCO moves,
bit noise, enable drops and training requests, and compares every output in
every cycle. The reference is the one-cycle control from before these steps
with the rules of `Decisions in two cycles`_ added in its own way: a move
register that holds each change of state for a cycle, mutes every action in
the move cycle and carries a FIFO gap, written from this chapter and not
from the RTL. Its probe follows `FCO at an untrained tap`_ with the cycles
given there, and it counts FCO's tap from its own LOADN and MOVE outputs as
the DELAYF steps, on MOVE's falling edge.
The stimulus also puts one-cycle disables, training requests and clock
stops into the move cycles of timed branches, and the run must meet a FIFO
gap, a request and a disable in move cycles. It must also see
every state, live output and a successful training, and each of two planted
faults in the copy (the alignment ending a step early, the probe stepping
at the first change) must make it fail. Seed 1 runs 16M cycles and seed 2
8M.
The run must also meet, in the step cycles of the offsets step, a lost
clock's move, a training request, a FIFO gap at the last step and disables
in the last compare and step cycles. The testbench moves every lane one bit
later at a tap of its own in every sweep and back with the next tap 0 load,
as the lane's own delay would, FCO at tap 8 to 60 and the data lanes at
tap 4 to 70, or now and then at tap 0 to 3. For four taps from a data
lane's move each of its bits takes either of its two values, and for a
data lane that moves in the first four taps it does so from tap 0, so its
tap 0 word is a mix. Half the trainings sweep without bit noise.
Now and then FCO moves by a bit just before the last align step or during
the offsets, and every lane a bit earlier in the last slot of a sweep. The
run must meet a moved frame at the last align step, in the sweep, at the
sweep's last compare and in the offsets, a data lane word inside its guard
that mixes the tap 0 word and the word one bit later at a checked compare,
a clean sweep that reaches S_CENTER with a mixed tap 0 word, and a clock
loss in the wait for a steady DCO and in the retry pause.
Now and then FCO's edge lies at tap 0 or at the untrained tap FCO has, and
outside the sweep each FCO bit then takes the value of the bit before it
with a probability of one half, or of 0.1 to 0.4% at the rim of the jitter.
A sweep now and then misses a data lane's edge and leaves FCO flickering at
tap 0, and now and then FCO moves by a bit, the FIFO runs dry or the DCO
stops during a probe. A lost clock or a disable now and then cuts a probe's
step short while FCO moves, and half the time FCO's edge then lies at the
tap that is left. The run must meet a probe step on a flickering FCO and
one after a sweep that missed an edge, a probe that passes with exactly one
change, a FIFO gap and a clock loss in the probe, and a probe step cut
short by a lost clock or a disable and followed by a later probe step.
Besides the reset at its start, the testbench now and then asserts
``rst_link`` for four cycles as the reference enters S_RUN, and the run must
meet such a reset on trained taps and one after a probe step. The reference
holds LOADN low in reset, and the testbench puts FCO and the lanes back at
tap 0 with that load.
The directed cases ``link_offsets_*`` (``tests/unit/link/offsets_cases``)
check the rules of the offsets step cycle by cycle on one stimulus, with
the frame boundary at p = 2, 3, 6 and 8, and each cycle is found from
``state_code`` and the slot phase.
The directed cases ``link_sweep_*`` (``tests/unit/link/sweep_cases``)
train one link on lane delays that the converter model of the top-level
cases cannot give. Each lane moves one bit later every 83 taps from its
edge. Skewed lanes with second edges, whose bits take either of their two
values for four taps from each edge, train done. So does a board with
every edge between taps 70 and 79, flickering in the same way, and a move
one bit later at tap 5 or 6, at tap 47 or 48 and one frame position
higher, while the move at tap 7 is found at tap 70. With FCO's edge at tap
78 and the data lanes' at 42 a move at tap 5 is found at tap 42. With
every edge at tap 42 a move in the sweep's last slot is found at its
compare and ends the training in S_CHECK. Data lanes with edges at taps -2
to 7 and 30, whose bits take either of their two values for four taps
before and after each edge, train done although several of their tap 0
words are mixes. Each lane is set 42 taps above the tap at which its words
first change, which is four taps below its edge or tap 0. With every
lane's edge found in the first four taps and flickering in the same way, a
move one bit later at tap 8 trains done from those edges, one frame
position higher. With five lanes' edges at tap 30 and the others at taps 1
to 3, the same move is found at tap 30.

The directed cases ``link_probe_*`` (``tests/unit/link/probe_cases``)
drive one link's FIFO words in the same way, so that FCO flickers at exactly
the tap under test, and hold every visit of S_PROBE to the rules of `FCO at
an untrained tap`_, with FCO's slot words compared from the probe's third
slot end on. FCO flickering at tap 0 after reset is stepped to tap 42 through
S_CENTER and aligns there one bit later, with no window error or slip. A
move one bit later in the probe goes to S_ALIGN after 64 compares and
aligns at the new boundary, and a move in the alignment gives a window
error, after which the retry probes again. With a data lane that has no
edge and FCO flickering at tap 0, a training passes from S_CENTER through
the probe and a step to S_OFFSETS and ends done with ``train_error``. A
FIFO gap that ends a training in the sweep at tap 30 or 100, where FCO
flickers, leads to a probe at that tap and FCO at tap 72 or 58. A FIFO gap
in the probe, or in the move cycle into it, gives S_CHECK and a slip as in
S_ALIGN, and a trained link restarts after a slip without a probe. One
frame whose boundary comes a bit late steps FCO at compares 20 and 63 but
not at compare 64, while a move at compare 63 does not. The single move is
also given with the FIFO's first word in each of the three slot phases,
which between them give the probe a first slot end read in part and one
read whole, and must go to S_ALIGN in each.

Over twelve placement seeds the clock varies by about 10%, so we give the
spread rather than one seed (run records ``runs/ooc-link-5.md`` to
``runs/ooc-link-7.md``):

=============================  ===============  ===============  ===============
``clk_link`` Fmax, seeds 1-12  Mean             Lowest           Seed 1
=============================  ===============  ===============  ===============
Commit 2a6171c                 154.3 MHz        146.7 MHz        156.5 MHz
Commit 92fe230 (timer marks)   160.2 MHz        151.8 MHz        151.8 MHz
Commit 27e7100 (binary state)  160.6 MHz        148.5 MHz        167.5 MHz
Commit 2f59de2                 162.1 MHz        149.4 MHz        163.0 MHz
Commit 6316a70 (one-hot)       171.6 MHz        162.1 MHz        171.7 MHz
=============================  ===============  ===============  ===============

The wrapper brings ``state_code`` out, so yosys never recoded the state
there, and the binary state showed its gain only in the whole design
(``runs/pnr-g8-13.md``). With the one-hot state every seed reaches the
160 MHz aim, and the worst paths mostly run from the slot timer through the
wrapper's line start into ``live`` rather than through the control.

The wrapper run used 1,341 LUT4, 211 CCU2C, 26 LUT-RAM blocks (the
placement ring), 1,307 flip-flops, one DP16KD and no multiplier, of which
the wrapper's output fold takes about 90 LUT4 and 257 flip-flops. That is
about 1.6 times the estimate of 800 LUTs per link. The sweep's frame check
on all nine lanes later added about 340 LUT4 and 53 flip-flops per link,
and the link alone at grade 7 then reached 155.71 to 161.60 MHz on seeds 1
to 4 (``runs/ooc-link-11.md``). The FCO probe adds about 70 LUT4 and 45
flip-flops per link, and with it the link alone at grade 7 reached 148.99
to 158.55 MHz on seeds 1 to 4, limited on three of them by the FIFO's
block RAM output into the lane history (``runs/ooc-link-12.md``, commit
6ddf613). With the block RAM's output register in use (two DP16KD per
link instead of one) and the link's reset copies it reaches 158.73 to
173.46 MHz on seeds 1 to 4, below the 160 MHz aim on seed 1 alone, and its
worst paths lie inside the control (``runs/ooc-link-13.md``, commit
496647f).

Grade 7 gearbox
^^^^^^^^^^^^^^^

At grade 7 the link outputs cross to the 80 MHz datapath in
``link_gearbox``. Both clocks come from PLL A and meet at every slot
boundary; the datapath has two edges per slot, at the boundary and 12.5 ns
into it. The link side raises a mark for the middle link cycle of each slot
(8.33 to 16.67 ns), which the datapath samples at its mid-slot edge with
4.17 ns on either side. At the following slot boundary the datapath takes
the payload and the slot count, which the link side has held from the end of
the slot's second cycle, with 8.3 ns of setup and 16.7 ns of hold. The
datapath therefore presents the samples of link slot s in its slot s + 1,
with the slot count s, so the slot count moves with the samples and the line
buffer addresses are the same at both grades. The datapath side is reset
with the link domain through a ``reset_sync`` in ``clk_dp`` and not by
``rst_dp``, so the slot phase it hands on runs through a datapath reset
(clocks and resets chapter).

The held registers do not decode ``slot_phase`` themselves, because that one
decode reached all 388 payload registers at both edges of the die from the
slot timer beside PLL A. The middle mark has a load enable register of its
own, high in phase 0. The payload and the slot count stand still through the
slot (``live`` included, because a link that joins in phase 0 has
``joined`` set in phase 1), so they are loaded in phase 1 through two
register steps: one register per link, then one per quarter of the link's
share (25 bits at most). With a single step per link, the enables of the
right-hand links sat 9 ns of routing from the slot timer, and each drove 97
enables across the die edge. On the datapath side each link's share and the
slot count take the mark through a capture of their own, and each capture
from a mark register of its own beside it: one mark register took 4.43 ns
to its farthest capture against the 3.57 ns mid-slot bound on one seed of
release run g7-4 (runs/release-g7-4.md). The mark registers take no reset;
they differ from a reset to 0 only in the first cycle after ``rst_link``,
while the datapath side, reset through a synchronizer from ``rst_link``, is
held for at least two more ``clk_dp`` edges. All these
registers are kept apart in synthesis. Every one is loaded from the slot timer's ``phase_zero_next``
(the first steps of links 2 and 3 from its copy ``phase_zero_far``), which says that the phase will be 0 in the next cycle and includes a resync
on an early reference rise, and is set by the slot timer's own reset copy
(``rst_link_slot``, which releases with ``rst_link``) while the phase is
cleared. The marks and the load steps are therefore high in exactly the
cycles in which ``slot_phase`` is 0. The group enables take no reset: in
reset they load every cycle while the datapath side is held in reset too,
and after it the only extra load falls in the first phase 0, which the
phase 1 load overwrites before the datapath takes the payload. On
``rst_link``, whose register sits among the control units, the marks beside
PLL A and the enables at both die edges missed their reset by up to 1.0 ns
at grade 7 (runs/pnr-spread-g7-4.md). The copy is ``ref_rise || (slot_phase[1] && !(slot_phase[0] && ref_prev))``:
it differs from ``phase_zero_next`` only in phase 3, which the counter never
reaches, so synthesis keeps the two LUTs apart and shares neither with the
counter's clear (floorplan chapter). In simulation the slot timer stops on
phase 3 or on unequal copies; unit test ``slot_far`` checks both copies
through 200,000 cycles of a jumping reference and forces phase 3 as its bad
input. The payload crosses ungated (``sample_raw`` with
``live``), and ``link_join`` zeros the samples of a link that is not live.
Gated in the link, the live term became a synchronous reset on every held
register beside the load enable.

The line start follows the samples. At grade 7 the sequencer reads its delay
line one tap later, so its ``line_start`` falls in datapath slot s + L + 1,
which holds link slot s + L and therefore sample 0 (host chapter). The links
would need that line start in link slot s + L, a slot before the sequencer
has decided it. So at grade 7 the rejoin rule is kept in ``clk_dp`` instead.
Every link has its ``line_start`` held high and goes live as soon as it is
aligned, and a ``link_join`` per link after the gearbox applies the rule of
`Placement`_ to the geared ``live`` and samples, with a copy of the
sequencer's ``line_start``. It sets its joined flag in a ``slot_first``
cycle with the line start and the link live, clears it at the first slot in
which the link is not live, and zeros the samples while not joined. No line
start crosses back to the link clock, and ``LINK_STATUS`` shows the gated
``live`` at both grades.

For example, with the default latency a line sync launched in slot 1,000
starts the line in datapath slot 1,025, which holds what the links presented
in slot 1,024, the conversion of encode edge 1,000. A link that finished
realigning in slot 1,010 has been live at its own output since then, but
``link_join`` keeps its samples at zero until slot 1,025 and passes them from
there, so the line holds that converter's samples from sample 0 on.

The unit test in ``tests/unit/link/rejoin`` runs at both folds
(``link_drop_return``, ``link_slip`` and their ``_f2`` forms). At FOLD 2 it
checks the gated outputs in ``clk_dp``: the link that returns goes live only
in a line start slot, its first sample there is the right conversion, and the
other link stays live throughout. Wired as the grade 7 build was before, with
the line start brought back to the link clock through ``pulse_cdc`` and no
gate after the gearbox, the same test fails, because the links went live two
slots after the line start.

Outcomes on the real pins
^^^^^^^^^^^^^^^^^^^^^^^^^

The rules above fix what the host sees when a converter link drops, slips or
comes back, and the top-level testbench checks each of them on ``rx_top``'s
pins against the model. This section gives the expected outcome of every such
event for the simulated board, worked out from the rules of this chapter,
with the numbers that the tests use.

We count in slots of the link grid. Sample i of a line is the conversion at
the encode edge that launched the line sync plus i, and the links present it
i slots after ``line_start``. The conversion of encode edge e is presented in
slot e + 24 (``CONV_LATENCY`` 16 plus ``LINK_LATENCY_SLOTS`` 8). The simulated
converters send the first bit of a frame 2.1 to 2.9 ns after their encode
edge, and after training every link aligns at p = 7, so a frame starts at grid
position 7 of slot e + 19 and ends at position 6 of slot e + 20. The ring
distance is 4 and the transfer phase is 2.

A blanked converter delivers 0 on its eight channels from a slot boundary to
the end of the line. It is flagged in word 3 of the frame header when that
boundary falls among the line's N + D input samples. The model
applies the same blanking from the case file, as (transmit, converter, first
sample) entries, so the frame packets stay comparable word for word. The
other 24 channels are never touched.

Loss of the bit clock
"""""""""""""""""""""

Let the DCO carry no edges from the frame of conversion e on. With the trained
taps the last rising DCO edge samples grid position 4 of slot e + 19 and forms
the word of positions 0 to 3 of that slot, but the FIFO writes every word on
the following word clock edge, so the last word written holds positions 8 to
11 of slot e + 18. Reading never pauses, so the FIFO runs dry in the first
cycle of slot e + 19, and the link blanks at the next slot boundary. Slot
e + 20 presents conversion e - 4, so the first blanked sample lies four
samples before the first frame sent without a DCO. Conversions e - 4 to
e - 2 were received whole and are dropped with the rest, because the link
blanks on the empty FIFO and not on the missing entry.

The link reports ``clock_lost`` 19 cycles after the gap, which adds one to the clock
loss count of its LINK_COUNT register and sets LINK_DROP. When the DCO
returns, the link waits ``RETURN_CYCLES`` (34.1 us) of steady toggles and
runs the restart sequence, which takes another 6 to 7 us at the simulated
phase, because the guard band always slips the word clock once there. It then
rejoins at the first ``line_start`` after that, with sample 0 of that line.
A clock that stops again while the link restarts, before reading has begun,
is found by the toggle alone after 8 quiet cycles, and the link goes back to
waiting for a steady DCO, so the rejoin moves to a later line start. A clock
that comes back and stops again while the link still waits for 34.1 us of
steady toggles is a loss of its own: the link reports ``clock_lost`` after
8 quiet cycles, as in the running states, and starts the wait again. A stop
in the retry pause after a window error is reported in the same way, and
the link then waits for the clock and restarts without finishing the pause.
Every such stop adds one to the clock loss count and sets LINK_DROP.

Power-down between scans
""""""""""""""""""""""""

Setting a bit of ADC_PDWN stops that converter's outputs, which the link sees
as a loss of the bit clock. Between scans no line takes samples, so no frame
is flagged, but LINK_COUNT counts the loss and LINK_DROP is set. After the
bit is cleared the converter needs its own wake-up time (16 encode cycles in
the converter model) and the link another 41 us or so. The link's ready bit
in LINK_STATUS is clear from the loss until the link enters the run state
again, so the host polls it and starts the next scan as soon as it reads it
set. Such a scan takes every converter from its first line. The link can
present its first frame about eight slots (0.2 us) after it enters the run
state, because the ring opens six cycles into that state and the ring
distance is four slots. The read that sees the bit and the CONTROL write
after it take about 0.36 us each through the bridge in the testbench, and
the line start follows its line sync by at least ``LINK_LATENCY_SLOTS``
slots, so the first line start of the scan always finds the link ready to
join.

A scan that starts earlier takes the returning converter from the first line
start after it has realigned, and flags it in that frame's header. For
example, with the scan started 5 us after the power-up and a line every
21 us, the line syncs of transmits 0 and 1 come about 7 and 28 us after the
power-up, before the link is ready at about 41 us. The converter's channels
are 0 from sample 0 in both lines, and it joins at the line start of
transmit 2, about 49 us after the power-up.

Loss of the bit clock during training
"""""""""""""""""""""""""""""""""""""

Training takes the link out of the run state, so its ready bit is clear
while it trains. A DCO that stops during training is a loss like any other:
the link reports ``clock_lost``, ends the training without setting
``train_done`` or ``train_error``, and waits for the clock. When the clock
returns it restarts and aligns with the lane offsets as the training left
them (`Training`_), sets its ready bit and waits for a line start. A loss
decided in the compare or step cycle of the last offsets step does not stop
that step, so the training is done and ``train_done`` is set. Otherwise
the DELAYF taps stay where the sweep left them, and ``lane_tap`` keeps the
values of the last completed training, so the host must train the link
again, which loads tap 0 first. For a stop 10 us into the training of all
four links, the other three finish normally (about 80 us), the link counts
one clock loss and sets LINK_DROP, is ready again about 41 us after its clock
returns, and is trained again on its own. The image is then bit-exact on
all 32 channels.

Window error during alignment
"""""""""""""""""""""""""""""

In the align state the link takes the frame boundary from its first rise,
about eight slots after it enters the state, and the boundary must stay at
that position for the next 16 slots, the last one included. A converter
whose frames move by a bit in that time ends the attempt with
``window_error``: LINK_WINDOW is set, no slip is counted, and the link
stays blank through the retry pause (``RETRY_CYCLES``, 546 us) with its
ready bit clear. A move first seen after the last of those slots is found
later as a slip (`Slip`_), so a move gives exactly one of the two
outcomes. A scan in that time has
the converter blanked from sample 0 in every line and flagged in every
header. After the pause the link restarts without the return wait, finds
the moved boundary (p = 8 for a move of one bit from the trained p = 7,
window position 7, which LINK_STATUS shows), and sets its ready bit about
553 us after the window error. The next scan is bit-exact on all 32
channels.

Slip
""""

A frame that moves by one bit while the link is live fails its FCO check
when it moves into the placement ring. For a move of conversion e to a bit
later, the frame completes in slot e + 20 and is transferred in the first
cycle of slot e + 21, one cycle of lane history after the read. The control
sees the failed check one cycle later and blanks at the next slot boundary,
slot e + 22, which presents conversion e - 2. The first blanked sample
therefore lies two samples before the first moved frame. After 19 cycles
the link reports ``slip`` (the slip count of LINK_COUNT and LINK_SLIP), runs
the restart sequence without the return wait, aligns at p = 8 (window
position 7) and rejoins at the next line start.

A move by one deserializer word (4 bits) is found the same way and blanks
from the same point, two samples before the moved frame. The realignment
then finds p = 11, window position 10, and ends in ``window_error``: LINK_WINDOW
is set, the link stays blank through the retry pause (``RETRY_CYCLES``,
546 us) and tries again after it. Every later frame flags the converter in its
header, and no sample of it is ever placed at another encode edge.

Note that a move by a whole frame (12 bits) cannot be told from a converter
whose latency changed. The link finds the gap as a slip, realigns at the same
p and rejoins one encode edge late, and no rule of this chapter catches it.

Alignment over power-ups
""""""""""""""""""""""""

Every power-up must give the same image whatever the converter output delays
within the budget above. The budget's converter terms (1.6 ns part to part,
0.4 ns board skew, +-0.5 ns drift) spread the simulated board's 2.5 ns over
1.0 to 4.0 ns. We measured the first alignment, before training, with the
converter output and its DCO moved together (``make link-sweep``, run record
``runs/top-link-1.md``):

=====================  ======  ===============
Output delay           p       Window position
=====================  ======  ===============
-5.0 to -4.0 ns        2       1, error
-3.0 to 1.0 ns         4       3
1.05 to 5.0 ns         6       5
5.5 to 9.0 ns          8       7
9.5 to 13.5 ns         10      9, error
13.75 to 14.0 ns       0       11, error
=====================  ======  ===============

The position moves in steps of two bits, because the guard band's ALIGNWD
slip is taken at every restart at the simulated link clock phase, and
training then adds one bit (p = 7 for 1.2 to 4.0 ns). With the reset cut of
37 the window accepts first alignments from about -3.5 to 9.25 ns, and the
simulated converters (2.1 to 2.9 ns) sit in its middle, with the budget's
1.0 to 4.0 ns inside it by about 4.5 ns on the early side and 5 ns on the
late side. The table above is the sweep at the reset cut
(``make link-sweep``); with the earlier cut of 38 every position sat one
window position lower and a converter at the budget's 1.0 ns got a window
error.

A converter outside the window ends in ``window_error`` at every attempt and
stays blank. It is never accepted at a position that straddles the cut.

Drift
"""""

Drift after alignment does not move p, because the FIFO absorbs it. A drift
of every converter output, DCO included, over +-0.5 ns at up to 1.5 ps per
encode cycle keeps every frame bit-exact with no event.

Tests
"""""

Each case file in ``tests/cases`` holds its events and the blanking and
register values expected of them; ``tests/list.d/top_link.list`` runs them.

=========================  ================================================  ==========================================
Test                       Event                                             Expected outcome
=========================  ================================================  ==========================================
``top_link_power_down``    converter 2 powered down for 20 us between two    clock loss counted on link 2 only, LINK_DROP;
                           scans, scan restarted 60 us after power-up        second scan bit-exact, no converter blanked
``top_link_dco_stop``      converter 1's DCO stops at sample 300 of          converter 1 blank from sample 296 of that
                           transmit 1 for 240 encode cycles (6 us)           line, blank in transmits 2 and 3, live from
                                                                             transmit 4
                           in the next frame it stops at sample 100 of       blank from sample 96 of transmit 0, lost
                           transmit 0 for 240 cycles and again while the     again in the phase measurement, live from
                           link restarts, at sample 100 of transmit 2 for    transmit 5; three clock losses, LINK_DROP,
                           370 cycles                                        third frame bit-exact
``top_link_slip``          converter 2's frame one bit later at sample 200   converter 2 blank from sample 198, live
                           of frame 0; converter 3's frame four bits later   from the next line, one slip; converter 3
                           at sample 250 of frame 1                          blank from sample 248 to the end, one
                                                                             slip, LINK_SLIP and LINK_WINDOW
``top_link_powerup_0``     four sets of delays from 1.0 to 4.0 ns, each      the case's one frame, bit-exact, every
to ``_3``                  converter at its own value, data moved against    link live
                           the DCO by up to 0.4 ns, lane skews up to 0.2 ns
                           in power-up 2
``top_link_window``        converter 0 at -4.0 ns, converter 3 at 9.5 ns,    both window errors, blank in every line,
                           LINK_WINDOW cleared after the frames and          LINK_WINDOW set again by the retry;
                           200 us of hold                                    converters 1 and 2 bit-exact
``top_link_drift``         each converter drifts +-0.5 ns at 0.6 to 1.5 ps   three frames bit-exact, no event
                           per encode cycle
``top_link_fold2``         ``ci_short`` on the grade 7 build (FOLD 2)        bit-exact as at grade 8
``top_link_power_ready``   converter 1 powered down for 20 us between two    ready bit 1 clear while down; second scan
                           scans, scan started as soon as the host reads     bit-exact, no converter blanked, one clock
                           its ready bit set                                 loss on link 1, LINK_DROP, every link
                                                                             ready and live at p = 7
``top_link_power_early``   converter 3 powered down for 20 us, next scan     ready bit 3 clear at the scan start;
                           started 5 us after the power-up                   converter 3 blank from sample 0 in
                                                                             transmits 0 and 1, live from transmit 2;
                                                                             one clock loss on link 3, LINK_DROP
``top_link_train_lost``    converter 0's DCO stops for 240 encode cycles 10  links 1 to 3 trained; link 0 neither done
                           us after the host starts training all links       nor in error, ready again, trained again
                                                                             alone; one clock loss, LINK_DROP; both
                                                                             frames bit-exact
``top_link_align_window``  converter 1 powered down for 20 us; its frames    LINK_WINDOW, no slip; converter 1 blank in
                           move one bit later while its link aligns          every line of the scan started then; ready
                                                                             after the retry pause at p = 8; the scan
                                                                             after it bit-exact
``top_link_cut``           LINK_CUT 25 written before training,              both frames bit-exact, LINK_CUT reads 25,
                           CONV_LATENCY 17                                   every link at p = 7
``top_link_late_stop``     N = 256, T = 1, D = 40: converter 1's DCO stops   converter 1 blank from sample 295, 296
                           for 100 cycles at sample 299, 300 and then 332    and 328; header word 3 is 2 in the first
                           of the only line of three scans, each scan        frame and 0 in the other two; three clock
                           started once the link is ready again              losses on link 1; every frame bit-exact
``top_link_align_end``     converter 1 powered down for 5 us; its frames     each move gives LINK_WINDOW with no slip
                           move one bit later, timed from the align state    and ready clear (through the retry pause
                           so that the move reaches align steps 15, 16 and   at the last step), or LINK_SLIP with one
                           17 (the last) or comes just after alignment       slip and ready again, never both
``top_link_retry_clock``   converter 3 at 9.5 ns; in its retry pause the     one clock loss and LINK_DROP for each
                           DCO stops for 10 us, and 40 us later the          stop on link 3, no count on links 0 to 2
                           converter is powered down for 10 us
``top_link_wait_clock``    DCOs of converters 0 to 2 stop for 6 us, return   two clock losses on each of links 0 to 2,
                           and stop again for 6 us 2, 10 and 25 us later,    LINK_DROP
                           while the links wait for a steady DCO
``top_link_train_move``    test pattern set through the SPI, lanes of        links 0 and 3 trained; links 1 and 2
                           converters 1 and 2 skewed up to 1.5 ns; during    neither done nor in error, one slip each,
                           the tap sweep of a training of all links their    LINK_SLIP, ready again, and trained
                           frames move one bit later (1) and earlier (2)     cleanly when trained again
``top_link_sweep_move``    FCO of converters 1 to 3 0.9 ns before their      link 0 trained; links 1 to 3 neither done
                           data lanes (edges near taps 78 and 42); during    nor in error, one slip each, LINK_SLIP,
                           the tap sweep of a training of all links their    ready again, and trained cleanly when
                           serializers send the bit before bit 3 (1) or      trained again; the sweep ends at tap 42 on
                           bit 7 (2) twice at tap 5, and the bit before      links 1 and 2 and at tap 60 on link 3
                           bit 3 (3) twice at tap 60
``top_link_fco_edge``      FCO of converters 0 to 3 1.002, 1.024, 1.040      every link ready within 40 us of the first
                           and 1.064 ns later than on the simulated board,   register answer, no LINK_WINDOW, no slip;
                           its edge at the sampling point of tap 0; every    training done without error, every lane
                           lane of every converter jitters by 0.1 ns peak    half a bit from its edge, FCO's found in
                           to peak; after power-up the test pattern is set   the first four taps; the scan after it
                           through the SPI and all links are trained         bit-exact, no event counted
=========================  ================================================  ==========================================

Every other case above also runs at FOLD 2 in CI, under its name with
``_f2`` added, and expects the same outcome there. ``top_link_fold2`` loads
only the knots that its lines read, and ``top_link_fold3`` runs it with the
same tables at FOLD 3.

Besides the frame packets and registers, a link monitor in the testbench
checks every live sample of every channel against the conversion that the
slot grid assigns to it, checks that ``live`` rises only at a line start and
never again within a line once it has fallen, and compares each line's first
blanked sample per converter with the case. A blank that the case expects
from sample N + D on is looked for in the 96 slots of pipeline after the line. At FOLD 3 it watches each
link's outputs in clk_link at the link's own slot copy. At FOLD 2 it watches
the outputs of the ``link_join`` gates in clk_dp at the gearbox's
``dp_slot_first``, with the slot count that crossed beside the samples, so
the same checks hold after the gearbox and the rejoin rule.

Every test passes on the committed design. ``top_link_window`` places its
two converters just outside the acceptance window, at the first sweep points
that give a window error on either side.
