Frame store and SRAM controller
-------------------------------

The frame store keeps the running average, the two ping-pong frames and the
two I/Q frames in the 1M x 36 pipelined no-bus-latency SRAM. Three units
share the work. ``acq_pack`` collects the four beams' I/Q points and pixels in
``clk_dp`` and hands them, with the sequencer's frame markers, to ``clk_sram``
through a dual-clock FIFO. ``frame_store`` takes that stream in order, grants
one SRAM command a cycle and assembles the bridge's frame and readback packets
into two dual-clock FIFOs read in ``clk_bridge``. ``sram_ctrl`` turns a command
into the SRAM's pin timing and returns read data with its tag.

Acquisition packer
^^^^^^^^^^^^^^^^^^

Every beam has a holding register for its I/Q point and one for its pixel
word. A pixel word is complete when the pixel with ``pix_index[1:0]`` = 3
arrives, and it holds ``p0 | p1 << 8 | p2 << 16 | p3 << 24`` with ``p0`` at
``pix_index`` = 4w. One held word a cycle is taken, I/Q points of beams 0 to 3
first, then pixel words of beams 0 to 3, then markers. The taken word passes
two registers, one that picks it within its group (I/Q points, pixel words,
markers) and one that merges the groups, and is written into the FIFO two
cycles after it is taken. A marker waits until no data word
is held, and markers leave in the order cut or done, freeze, unfreeze, start.
Whether any I/Q point or any word at all is held is kept in two registers
loaded from the next state of the holding registers, so the marker selects
start from registers (runs/dp-margin-1.md). A simulation check compares both
with the holding registers in every cycle.
The line of a word is ``4 * line_tx + b``.

After a reset of ``clk_dp`` the first word is a cut with ``data[0]`` set, the
restart cut. The sequencer forgets a frame in progress in its own reset, so
the restart cut ends the frame that the store may still be writing. It waits
until the FIFO's write side has left its reset.

===================  ====  ======================================================================
Word kind            Code  Fields
===================  ====  ======================================================================
``ACQ_PIXEL``        0     ``line``, ``index`` = word w (0 to 255), ``data[31:0]`` pixel word
``ACQ_IQ``           1     ``line``, ``index`` = point m, ``data`` = ``{Q[17:0], I[17:0]}``
``ACQ_FRAME_START``  2     ``data[0]`` first-frame flag, ``data[8:4]`` ``AVG_WEIGHT``,
                           ``data[28:16]`` N, ``data[35:29]`` T, taken in ``clk_dp`` at the start
``ACQ_FRAME_DONE``   3     ``data[3:0]`` blanked converters, ``data[35:4]`` error flags
``ACQ_FRAME_CUT``    4     ``data[0]`` restart cut after a ``clk_dp`` reset, else 0
``ACQ_FREEZE``       5     none (ownership rule 6)
``ACQ_UNFREEZE``     6     none (ownership rule 9)
===================  ====  ======================================================================

The frame parameters travel in the start word, so the averaging weight and the
geometry of a frame are the ones the sequencer saw at its frame start, not
whatever ``cfg_cdc`` delivers to ``clk_sram`` at some later time.

``busy`` is high while a data word or marker is held, while a word waits in
one of the two registers before the FIFO or was written in the previous
cycle, and while the
FIFO's write level is not 0. The level is registered and misses the last
write, which the second term covers. The sequencer issues ``frame_done``
only when every unit's ``busy`` is low. ``overflow`` is a one-cycle pulse for
a word lost to a full FIFO or to a holding register that was still full.
Testbenches treat it as an error outside a ``clk_sram`` reset, during which
the FIFO reports full and drops the words of the frame in progress.

FIFO depth
""""""""""

Each beam delivers one I/Q point every four slots and one pixel word every
sixteen. In 16 slots (400 ns) the FIFO therefore receives at most 16 I/Q
words and 4 pixel words. The store spends one command on an I/Q word and
three on a pixel word (average read, average write, ping-pong write), 28 of
the 53.3 ``clk_sram`` cycles in 400 ns. Only the averaging write-back ranks
above the acquisition stream, and it is part of those 28 commands.

The worst burst is all eight held words of one slot, which enter the FIFO in
eight ``clk_dp`` cycles (66.7 ns at F = 3, 100 ns at F = 2). The head can be
held off longer than before by a read run (see the schedule below). The
longest one is the four averaging reads of a pixel burst followed by a bridge
run on a full bucket, 22 reads and a turnaround cycle, 172.5 ns. In that time
at most the eight words of the burst and the next four I/Q words arrive, 12
words. The write side sees reads four ``clk_dp`` cycles late (two
synchronizer stages, the decoded read pointer and the level register), at
most five words, so the level it sees peaks at 17. Once the run ends the
store serves those words in about 20 cycles and the level returns to zero
well before the next pixel burst 400 ns later. A marker stalls the head for
at most seven cycles (the rule 11 drain and the cycle after the decision),
and a cut followed by the next start for nine (ownership chapter). That adds
at most one word, since markers come only between lines. A frozen
store drops data words without a command, so freeze adds nothing. We keep 32
words in distributed RAM, which keeps block RAM for the grade 7 build. Full
is reported at 31 words, 13 above the bound of 18.

Frame store schedule
^^^^^^^^^^^^^^^^^^^^

One command slot is granted each cycle, one cycle ahead. The grant logic
looks only at registers and at the grants of the current cycle, and it loads
a one-hot grant register. Beside the grants it registers, from the same
terms, the bus direction of the granted command and whether a pixel word
enters the RMW slots, so the next decision does not decode them from the
grants and the head's kind. The cycle that holds a grant forms the command and
updates the counters of its stream from flip-flops. A stream whose own state
changes with its grant (write-back queue, RMW slots, token bucket, packet
end) predicts that change for the next grant. The slot goes to the first of
the streams below whose command has the bus direction allowed next (see the
turnaround rule after the list):

1. Averaging write-back. Each finished pixel word gives two writes, the
   average at ``l * 256 + w`` and the ping-pong buffer at the same offset.
2. Acquisition head. An I/Q word is written to the capture buffer at
   ``l * 1,024 + m``. A pixel word issues the average read and enters the
   side queue. At most 8 pixel words are between their read and their second
   write (``RMW_SLOTS``), and a pixel word waits for a free slot. With all
   slots taken, a slot freed in a cycle is seen one cycle later.
3. Bridge read, when the reader is in a packet, the token bucket holds 25
   tokens and the packet FIFO has room. The bucket gains 3 tokens a cycle, up
   to 400, so the long-term rate is 133.33 x 3 / 25 = 16.0 M words/s with
   bursts of at most 16 words and the tokens gained during them.
4. I/Q readback, one read every other cycle at most, because each point
   becomes two bridge words. A readback runs only while frozen, when no data
   word is granted, so it is not held off by the acquisition head.

A read and a write are never granted in adjacent cycles. After a write only
a write or nothing may follow, and after a read only a read or nothing, so
every change of bus direction leaves one deselected SRAM cycle (the
turnaround, see the SRAM interface budget). The fixed order above therefore
applies only after an idle cycle, and otherwise the direction in use keeps
the bus while it has work: a write run goes on through the write-back queue
and I/Q words, a read run through averaging reads and bridge reads. The
bridge starts a run of its own only with a full bucket. Otherwise it reads
only right behind another read, which in the receive window is the run of
four averaging reads of every pixel burst. This keeps the turnarounds to two
per 400 ns in the receive window (one into and one out of that run) instead
of two per bridge read. For example, at every pixel burst the pins
see four I/Q writes, a turnaround, the four averaging reads and about six
bridge reads, a turnaround, then the eight write-back writes and the next
I/Q words.

A read run is bounded by the bucket (16 words and the tokens gained during
the run) and the RMW slots, and a write run by the write-back queue and the
words in the FIFO, so neither direction waits for long.

The acquisition FIFO's output is taken into a head register. The grant for
the next cycle is computed for the word that will be in the head then, which
is the head itself or the FIFO output behind it, so the stream still moves
one word a cycle. Data words that arrive while no frame is being written, or
while frozen, are dropped without a command. A marker takes no command. It is
executed when no averaging word is in flight, the write-back queue is empty
and the last write command has passed the DQ stage (five cycles), which meets
rules 11 and 12. No acquisition word is granted in the cycle after a marker,
so the word behind a start sees the new write buffer (rule 14).

==============================================  =================================
Path                                            Latency
==============================================  =================================
``iq_valid`` to FIFO write enable                at least 2 ``clk_dp`` cycles
FIFO output to command register                 2 ``clk_sram`` cycles, more at a turnaround
command to ``rd_valid``                         6 (``READ_LATENCY``)
average data to write-back queue                3
write-back push to first write grant            1, more behind a read run
last write grant to marker decision             6
marker decision to next acquisition grant       2
read data to packet or readback FIFO write      1 (registered push)
header push decision to packet FIFO write       2
last word taken to buffer FREE                  4 from the first ``clk_sram`` edge that
                                                samples the toggle, more while another
                                                decision holds the slot
readback request to its decision                at least 4
==============================================  =================================

Averaging
"""""""""

For every byte lane the store computes

    a_new = (16 a_old + 8 + (p - a_old) w) >> 4

which equals the specification's ``(a_old * (16 - w) + p * w + 8) >> 4``.
The weight w is ``AVG_WEIGHT`` of the start word, with 0 read as 16. The
product is built from shifts and adds in three pipeline stages, so the unit
takes no multiplier. Each of the four byte lanes reads its own copy of w,
loaded with the frame's weight at the start marker. In a first frame (rule 7) the read still takes place but
its value is ignored and ``a_new = p``, so the random contents of a fresh
SRAM and a stale average never reach the image. Consecutive frames write an
average word at least 8 ms apart, so the read-modify-write needs no bypass.

Example with w = 4: ``a_old`` = 200 and p = 40 give
(3,200 + 8 + (-160) x 4) >> 4 = 2,568 >> 4 = 160.

Ownership and markers
"""""""""""""""""""""

The table and its decisions follow the ownership chapter, rule by rule.

==========================================  =================================================
Event                                       Action in the store
==========================================  =================================================
``ACQ_FRAME_START``, not frozen             rules 1 and 2: take a FREE buffer (buffer 0
                                            first), else the older FULL one and count a drop.
                                            Latch the first-frame flag (rule 7), or it with
                                            the start word's flag (scan enable)
``ACQ_FRAME_DONE``                          rule 4: FULL with number ``frame_count + 1``,
                                            header fields kept. Rule 5: I/Q buffers swap.
                                            The first-frame flag clears
``ACQ_FRAME_CUT``                           rule 4: FREE, no number, I/Q unchanged
``ACQ_FREEZE``                              rule 6: ``frozen`` set
read request (bridge waiting, packet        rule 3: newest FULL becomes READING, an older
FIFO empty)                                 FULL one is released and counted as dropped
bridge took the packet's last word          rules 4 and 15: READING becomes FREE
bridge reset before that                    rule 15: FREE if the last word moved at the
                                            pins, else READING returns to FULL (see Reset)
readback request                            rule 8: status 0 only while frozen with a
                                            complete I/Q frame, else 4
``ACQ_UNFREEZE``, frozen, no readback       rules 7 and 9: ``frozen`` clears and the
running                                     first-frame flag is set
==========================================  =================================================

Decisions are granted one cycle ahead into a one-hot register like the
command slots: a marker first, then read end, read start and readback. A
decision commits at the end of its cycle, while the next one is being
computed, so no decision is granted in the cycle after another (rule 13) and
the table changes at most every other cycle. A marker in the head register or
at the FIFO output holds off the other decisions, which costs at most seven
cycles. An unfreeze marker that waits for a running readback holds off
nothing, and nothing follows it in the FIFO, because the sequencer starts
again only when ``frozen`` has fallen. The readback status is registered in
the cycle before its decision, which is exact because that cycle holds no
other decision. The marker's kind is registered with its decision, from the
next head's kind, so the buffer states start from one flag per kind. The
head then holds that marker, and in simulation the store stops if a flag
differs from the decision and the head's kind.

The messages of rule 10 are reported in simulation with ``$error``: a start
while a buffer is WRITING, an end or cut with none WRITING, a freeze marker
inside a frame, an unfreeze while not frozen, and a read end for a buffer
that is not READING. The store still handles each of them. A start while a
frame is being written frees that frame first, and an end, cut or freeze with
no frame in progress changes nothing but the freeze flag. Two resets make
such messages legal, and they are not reported. A reset of ``clk_sram`` alone
leaves the end or cut of a frame the store has forgotten in flight, and the
sequencer sends an unfreeze when the store lost its frozen state, so end, cut
and unfreeze are accepted quietly from that reset until the next frame start.
A restart cut from ``acq_pack`` is accepted in any state.

The sequencer learns that an unfreeze has taken effect from ``frozen``, which
it synchronizes into ``clk_dp``, and starts at the next frame sync.

Packets
"""""""

A frame packet is the header word ``{0xA5, 0x1, length}`` with
``length = 7 + T * N / 4``, the seven header words of the specification,
then lines 0 to 4T - 1 of N/16 pixel words each, read from the granted
buffer at ``l * 256 + w``. The averaging word is ``{first << 8 | w}`` with w
from 1 to 16. The dropped count is the one at the start of the packet.
``pkt_last`` marks the last pixel word.

The buffer stays READING until the bridge takes the word with ``pkt_last``
from the packet FIFO. The bridge copies that word to its pin engine but takes
it from the FIFO only when every word of the packet has left the pins, so a
take means the host has the whole frame. The take toggles a register in
``clk_bridge`` that only the store's own reset clears. The toggle crosses to
``clk_sram`` through a two-flop synchronizer, and the store then decides the
read end (rule 15). A bridge reset can come between the move of the last word
at the pins and the take, and for that case the store also reads the pin
engine's tail report (see Reset).

A readback packet body is one status word (``pkt_last`` set when no point
follows) and two words a point, I then Q, each sign-extended from 18 bits.
Status 0 is done, 2 is a range beyond the 256K-point buffer
(``first + count > 262,144``) and 4 is refused while not frozen or before a
complete I/Q frame. The bridge writes the packet header.

Ports
^^^^^

``frame_store`` in ``clk_sram`` unless noted:

========================  ======  =====  =======================================================
Port                      Dir     Width  Meaning
========================  ======  =====  =======================================================
``rst_store``             in      1      from ``sram_ctrl``, follows the deselect
``rst_store_pkt/rbk``     in      2      copies of ``rst_store`` for the packet and
                                         readback FIFOs, equal in every cycle
``acq_valid/word/ready``  in      57     acquisition stream, show-ahead
``cmd_*``                 out            one command a cycle, registered
``rd_valid/tag/data``     in      38     read data, in command order
``pkt_valid/data/last``   out     34     frame packets, ``clk_bridge``, show-ahead
``pkt_ready``             in      1      ``clk_bridge``, high with the FIFO empty asks for the
                                         next frame, the take of the ``pkt_last`` word
                                         ends the packet
``tail_toggle``           in      1      tail report of the bridge's pads, ``clk_bridge``,
                                         read after a bridge reset (host chapter)
``rbq_valid/ready``       in/out  2      readback request, ``clk_bridge``
``rbq_first/count``       in      36     first point ``l * 1,024 + m``, point count
``rbk_valid/data/last``   out     34     readback words, ``clk_bridge``
``rbk_ready``             in      1      ``clk_bridge``
``frozen``                out     1      ``STATUS.FROZEN``
``frame_count``           out     32     frames completed since reset
``dropped_count``         out     32     frames dropped since reset
``buffer_state``          out     4      two bits a buffer: 0 FREE, 1 WRITING, 2 FULL, 3 READING
``iq_capture``            out     1      I/Q buffer being written
``iq_kept_valid``         out     1      the other I/Q buffer holds a complete frame
``readback_active``       out     1      readback reads outstanding
========================  ======  =====  =======================================================

``acq_pack`` takes the ``rx_chain`` streams, ``line_tx``, ``cfg`` (``clk_dp``
copy), ``frame_start``, ``frame_first``, ``frame_done``, ``frame_blanked``,
``frame_errors[31:0]``, ``frame_cut``, ``freeze`` and ``unfreeze`` in ``clk_dp``
and gives
``busy`` and ``overflow`` there and the acquisition stream in ``clk_sram``.

SRAM controller
^^^^^^^^^^^^^^^

A command presented in cycle c passes one fabric register at edge c + 1 and
is in the address and control I/O registers from edge c + 2, which we call
SRAM cycle n. The SRAM samples it on the forwarded edge n. The fabric stage
is there for the address bits 19:16 on bank 8, a die height from the frame
store (pin and bank plan), and every address and control bit takes it so
that the command stays whole. For a write, the data passes ``clk_sram``
registers up to n + 1, a falling-edge register and the DQ I/O register on
``clk_sram_cap`` after edge n + 2, so the SRAM samples it on its edge n + 2.
For a read, the SRAM drives the data tCO after its edge n + 1 until tDOH
after edge n + 2, the DQ input register captures it on ``clk_sram_cap``
after edge n + 3, and a ``clk_sram`` register takes it at n + 4. ``rd_valid``
is therefore high in cycle c + 6 (``READ_LATENCY``), with the command's tag.
It comes straight from a register, which takes the fifth stage of the read
pipeline gated by the value that ``rst_store`` will have in the next cycle.
The store never puts a read and a write in adjacent cycles, and the
controller passes its idle cycles on as deselected ones.

=============  ==========================  ==============================================
Pin            Register                    Clock
=============  ==========================  ==============================================
``sram_clk``   ``ODDRX1F``, D0 = 1         ``clk_sram_fwd``
``sram_ce_n``  stage, ``OFS1P3BX``         ``clk_sram``, both set at configuration
``sram_we_n``  stage, ``OFS1P3BX``         ``clk_sram``, both set at configuration
``sram_a``     stage, ``OFS1P3DX``         ``clk_sram``
``sram_dq``    ``OFS1P3DX``, ``OFS1P3BX``  ``clk_sram_cap`` for data, tristate and
               tristate, ``IFS1P3DX``      capture, since one I/O cell has one clock
=============  ==========================  ==============================================

The DQ output and the DQ capture share ``clk_sram_cap`` because both sit in
one I/O cell. This works out: the write data then leave 4.53 ns before the
forwarded edge, and the pin and bank plan gives their margins. ``clk_sram_cap`` follows
``clk_sram`` by only 0.47 ns, so the write data crosses from ``clk_sram``
through a falling-edge register (3.75 ns, then 4.22 ns), and the captured read
data crosses back with 7.03 ns. ``sram_ctrl`` has the parameter ``PADS``. With
0 the pin registers are ordinary flip-flops, for simulation and the
out-of-context run. The top level connects ``sram_dq_o``, ``sram_dq_t`` and
``sram_dq_i`` to one ``BB`` per pin.

Reset
"""""

Neither a pin register nor the stage before it is reset, and ``sram_ce_n``
and ``sram_we_n`` come up high from configuration in both (design review
finding 7). The controller synchronizes ``rst_sram`` to a request. From the
cycle the request is seen, the controller accepts no command, so the SRAM is
deselected from the second edge after it. Two deselected edges later
``rst_store`` rises and resets the frame store and its FIFOs. A write
commanded before the request still gets its data at n + 2, because the data
and enable pipeline has no reset. ``rst_store`` falls, and commands are
accepted again, three cycles after the synchronized request falls.

``rst_store`` is four registers with the same input, so all of them rise and
fall in the same cycle. The frame store takes ``rst_store`` itself, the write
sides of the packet and readback FIFOs take ``rst_store_pkt`` and
``rst_store_rbk``, and the controller's command accept takes one of its own.
Each copy can then sit beside its loads. The FIFOs use the reset as data in
their full flag and RAM write enable, and the accept uses it as data too. At
grade 7 a single register for all of them, with ``rst_store`` as a term of
``rd_valid``, missed ``clk_sram`` by up to 1.0 ns.

======  =============================================================
Cycle   Event (``rst_sram`` asserted before edge 0)
======  =============================================================
1       request seen after two synchronizer stages, no command accepted
2       address stage deselected
3       first deselected edge at the pins
4       second deselected edge, the last write's data on DQ
5       ``rst_store`` high, frame store and FIFOs in reset
======  =============================================================

A reset of ``clk_sram`` alone loses the frame in progress and every frame and
readback packet not yet in the bridge FIFOs. The store restarts with both
buffers FREE, the first-frame flag set, frame count 0 and no complete I/Q
frame.

A reset inside an acquisition write burst cuts the burst at the first
deselected edge of the table. The writes accepted before the request is seen
still reach the SRAM with their data, and no other word changes. The frame
being written sends no packet, FRAME_COUNT reads 0, and the next frame is a
first frame with frame number 1, which the frame after it averages as usual.
For example, with the reset forced after the sixth write of a burst, four
more writes reach the pins and the burst ends there after ten.

A reset of ``clk_bridge`` alone aborts the packet being read, and its
buffer returns to FULL and is offered again, unless the packet's last word
had already moved at the pins (below). A readback in progress ends in
the first cycle that sees the reset, and a readback request held but not yet
decided is dropped. Reads of the readback already commanded keep returning
for up to ``READ_LATENCY`` cycles. The store drops every one of them, also
when a short reset has ended before the last returns, so the readback FIFO
holds nothing of the aborted readback once it leaves its own reset, and the
next readback's first word is its own status word. A return in the first
cycle of the reset is still pushed, but the FIFO's write side entered its
reset in that same cycle and leaves it no earlier than four cycles later.

The bridge reset reaches the store at once, but the report of a last word
taken just before it may still be in the synchronizer. Before the packet's
last SRAM read is commanded no such report can exist, and the buffer is FULL
again at once. After it the buffer stays READING until the reset has ended,
by which time any report has arrived, and then becomes FREE if the last word
was taken.

The bridge takes the last word three or four edges after the edge that moved
it at the pins, and a bridge reset can fall in between, for example when
``usb_clk`` stops one edge after the move and PLL C loses lock. The host then
has the whole frame, and the store must not send it again. It learns of the
move from the tail report of the pin engine (host chapter), whose
``tail_toggle`` is the number of last words moved at the pins, modulo 2,
from the bridge edge after the move. The store
keeps its own count of delivered packets modulo 2 (``delivered``), which
flips with every take and with every move found at the end of an abort. When
the abort ends it compares the synchronized report with ``delivered``. A
report one ahead means that the aborted packet's last word moved, and the
buffer becomes FREE. Otherwise it becomes FULL and the frame is sent again
whole, as when the host refused the last word at its final edge or had not
been offered it yet. The pads count a move only at an edge at which the
``usb_clk`` pin really rose, so an offer at an edge that PLL C still makes
after ``usb_clk`` has stopped, before its lock falls, is not counted. The
report holds still from the first bridge edge in the reset, so the level the
store reads is stable (clock and reset plan, Crossings). In simulation the
store stops with an error if the report changed during the four
``clk_sram`` edges before such a decision.

==========================================  ======================================
Last word of the packet at the reset        Buffer after the abort
==========================================  ======================================
not yet read from the SRAM                  FULL at once
taken from the FIFO                         FREE
moved at the pins, not yet taken            FREE
offered, ``usb_txe_n`` high at that edge    FULL, sent again whole
not yet offered                             FULL, sent again whole
==========================================  ======================================

SRAM interface budget
^^^^^^^^^^^^^^^^^^^^^

The pin and bank plan works out the SRAM interface per pin with the device's
own I/O timing at both grades and fixes the PLL B phases. The clock is
forwarded 4.5 ns after ``clk_sram`` and read data are captured 0.375 ns after
it, which leaves at least 1.15 ns on every address, write data and capture
path. ``clock_reset`` uses these phases as its defaults.

============  ========  ======================  ================
PLL B output  Phase     CPHASE, FPHASE (DIV 5)  Use
============  ========  ======================  ================
CLKOP         0         4, 0                    ``clk_sram``
CLKOS         4.5 ns    7, 0                    ``clk_sram_fwd``
CLKOS2        0.375 ns  4, 2                    ``clk_sram_cap``
============  ========  ======================  ================

The part and the board are not chosen yet. The SRAM model of the smoke test
uses the figures below, all assumed, at a slow corner and a fast corner of
the FPGA pads and traces.

=================================  ==============  ======================================
Quantity                           Value           Use in the SRAM model
=================================  ==============  ======================================
SRAM setup, hold (tS, tH)          1.5, 0.5 ns     checked on every input
SRAM tCO, tDOH                     3.5, 1.5 ns     read data valid window
FPGA output, register to pad       2.94, 1.9 ns    slow and fast corner
FPGA input setup, hold at the pad  1.29, 0.3 ns    checked at the capture register
Board flight                       0.5, 0.2 ns     slow and fast corner
=================================  ==============  ======================================

With the assumed tCHZ and tCLZ (3.5 and 1.5 ns) a read and a write in
adjacent SRAM cycles would overlap the SRAM's drive with ours, by 0.88 ns
when the write follows the read and by 3.32 ns when the read follows the
write (grade 8). No PLL B phase removes both. The store therefore leaves one
deselected cycle at each change of bus direction, which turns the overlaps
into margins of 6.61 ns and 4.18 ns at grade 8 (6.43 ns and 4.01 ns at grade
7), as the pin and bank plan derives. The SRAM model reports a read and a
write on adjacent edges as an error.

Bandwidth
^^^^^^^^^

The peak is 133.33 M words/s and the limit 70% (93.3 M words/s). The receive
window (102.4 us of 125 us) is the busy case. A turnaround cycle carries no
data but the SRAM cannot be used in it, so we count it as load.

================================================  ===============  ======================
Stream                                            Average words/s  Receive window words/s
================================================  ===============  ======================
Averaging read, averaging write, ping-pong write  24.6 M           30.0 M
I/Q capture                                       32.8 M           40.0 M
Turnaround cycles, two per 400 ns                 4.1 M            5.0 M
Bridge read, capped by the token bucket           8.2 M (demand)   16.0 M (cap)
Total                                             69.7 M (52.3%)   91.0 M (68.3%)
================================================  ===============  ======================

The receive-window figures follow from 4 beams x 10 M points/s (40.0 M I/Q
words), 10 M pixel words/s times three accesses (30.0 M), one run of four
averaging reads every 400 ns with a turnaround on each side of it, and the
cap. The averages scale those by 102.4/125 and use the frame rate for the
bridge (65,536 words x 125). Readback runs only while frozen, when no
acquisition stream runs. Markers take no command, and the packet header takes
no SRAM cycle.

The cap follows from the window. Acquisition and its turnarounds take
75.0 M words/s of the 93.3 M allowed, so the bridge may take at most 18.3 M,
and only if all its reads join the averaging runs. We set 16.0 M, which
still reads a 65,544-word frame packet in 4.1 ms, so a host pause of up to
3.9 ms in an 8 ms frame costs no frame. A bridge run on a full bucket adds
its own two turnarounds per 16 to 18 reads, at most 1.8 M words/s at the
cap. That happens only when the averaging runs did not use the tokens, and
then the bridge has read less in that window.

The SRAM model measures the load. It counts every read and write edge and
one turnaround edge at each change of direction, and finds each receive
window from the I/Q capture writes of one transmit, from the first to the
last (windows shorter than 256 edges are left out). At the end of a run it
prints the worst window and the average from the first window's start to the
last one's end as ``sram window load: worst X% average Y%``.
``sram_bridge_cap`` acquires two full-length lines at the product rate while
the bridge reads a frame at its cap through the first receive window, and
measures 68.22% in that window (57.34% over both windows and the gap between
them). ``make full-pause`` (three product-size frames with a host pause)
measured a worst window of 68.3% over 192 windows, and 50.2% from the first
window to the last (``runs/ooc-sram-5.md``).

FIFO sizes
^^^^^^^^^^

=============  =========  ======  =========================  ======================================
FIFO           Width      Words   Memory                     Reason
=============  =========  ======  =========================  ======================================
acquisition    57         32      distributed RAM            bound of 18 words derived above
frame packet   33         512     1 DP16KD                   one block RAM at this width, 32 us of
                                                             frame stream at the 16 M cap
readback       33         512     1 DP16KD                   one block RAM at this width
side queue     48         8       distributed RAM            ``RMW_SLOTS``
write-back     48         8       distributed RAM            ``RMW_SLOTS``
=============  =========  ======  =========================  ======================================

The three FIFOs are ``store_fifo``, which is ``dc_fifo`` with the read pointer
decoded and the write level computed in registers, so the level is one cycle
old and full is reported one word early. We need it because the level and
full logic of ``dc_fifo`` ends in the RAM's write enable and limits
``clk_sram`` to about 143 MHz. As in ``dc_fifo``, the read side's reset is no
term of the RAM's read enable, because it clears both Gray pointers and the
FIFO reads as empty throughout it. The packet and readback FIFOs take their
write side's reset from copies of ``rst_store`` (see Reset below). The packet and readback FIFOs also register
the block RAM's output (``OUT_REG``), because their reader is the bridge at
the top edge and the block RAM's own clock-to-out is 4.1 ns. A word then
waits in the RAM register and the output register, two words outside the
level. The reader starts a packet only on an empty
packet FIFO, so the header always fits. Every push passes a register, room
flags are registered, and grants are decided a cycle ahead, so a room flag
misses the words of up to five cycles. The store keeps 8 words of margin in
the packet FIFO and 16 in the readback FIFO, where a read becomes two words.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

The unit is placed and routed out of context as ``framestore_ooc``
(``acq_pack``, ``frame_store`` and ``sram_ctrl`` with ``PADS`` = 0), with the
targets a third above each clock: 178 MHz for ``clk_sram`` and
``clk_sram_cap``, 160 MHz for ``clk_dp`` and 133 MHz for ``clk_bridge``. The
runs are recorded in ``runs/ooc-sram-*.md``, and the last one gives:

==============  ===========  ===========
Clock           Seed 1       Seed 2
==============  ===========  ===========
``clk_sram``    202.35 MHz   207.51 MHz
``clk_dp``      193.54 MHz   189.32 MHz
``clk_bridge``  188.89 MHz   183.49 MHz
==============  ===========  ===========

It takes 1,497 LUT4, 330 CCU2C, 77 TRELLIS_DPR16X4, 2,505 flip-flops, 2 DP16KD
and no multiplier. The paths between ``clk_sram`` and ``clk_sram_cap`` are
not checked against their relation, because nextpnr treats the two clocks as
unrelated out of context. Their routed delays (at most 1.57 ns) fit the
4.22 ns and 7.03 ns windows given above. The block RAMs of the packet and
readback FIFOs end in their own output registers (5.45 ns at worst), so the
bridge reads registers, and the packet header path into the push register,
which limited ``clk_sram`` in the whole design, is no longer among the worst
paths.

Verification
^^^^^^^^^^^^

The smoke test in ``tests/unit/sram/smoke`` runs ``acq_pack``,
``frame_store`` and ``sram_ctrl`` (``PADS`` = 0) on the SRAM model of
``tests/tb/sram_model.sv`` with T = 2, N = 64 and w = 4, at the forward and
capture phases above. Every frame packet that arrives is checked word by word
against averages computed from the formula, together with its header. The
test runs these steps:

#. three frames, read as they complete, the first a first frame
#. four frames with the reader stalled, of which three are dropped (rules 2
   and 3), then the newest one read with a dropped count of 3
#. a readback before the freeze (status 4), then a freeze
#. both I/Q buffers compared with the last two frames in the SRAM model
#. a readback past the end of the buffer (status 2), one of no point and one
   of five points
#. an unfreeze, then a frame sent without the first-frame flag, which must
   come back as a first frame (rule 7)
#. a ``clk_dp`` reset in the middle of a frame, after which both buffers must
   be FREE, then a first frame

It passes at the slow and the fast corner (``sram_smoke`` and
``sram_smoke_fast``). With the capture phase moved to 3.0 ns it fails at both
corners, as it must, on the readback and packet data, and with
``BAD_MESSAGE`` set it ends with a frame end that has no frame, which the
rule 10 check stops. ``sram_smoke_late_capture`` and
``sram_smoke_bad_message`` run these two at the slow corner and pass only when
the failure is seen.

The SRAM model samples address and controls on the delayed forwarded clock,
checks setup and hold of every input against the assumed figures, samples
write data two edges later, drives read data tCO after the next edge and
holds it tDOH after the one after, drives an unknown value (random in
Verilator) outside that window, and starts from random contents set by its
seed. It flags a read and a write on adjacent edges and measures the window
load described under Bandwidth.

The unit tests in ``tests/unit/sram/store`` run the same three units, or the
store alone at its acquisition port, on the SRAM model, and check every pin
command against the ownership table. They run in CI:

===============================  ==============================================================
Test                             What it checks
===============================  ==============================================================
``sram_own_*``                   the ten counterexample scenarios of the ownership chapter
``sram_reset_drain``             a ``clk_sram`` reset at each phase of a write burst changes no
                                 other SRAM word, and a start in the first cycle after it is taken
``sram_reset_timing``            the reset sequence above, edge by edge
``sram_bridge_cap``              a frame read at the cap, no more than the cap plus one burst
                                 in any 2,000 cycles, and the worst receive window under 70%
                                 with the FIFO level within its bound
``sram_iq_kept``                 readback refused while not frozen, the last complete I/Q frame
                                 kept over a frame cut at the freeze
``sram_slow_reader``             whole frames dropped, never torn, with a slow reader
``sram_reset_mid_traffic``       a ``clk_sram`` reset with a frame, a packet and a readback
                                 request in flight
``sram_bridge_reset``            a ``clk_bridge`` reset in the middle of a packet's SRAM reads
``sram_bridge_reset_tail``       a ``clk_bridge`` reset after the last SRAM read of a packet
                                 (FULL, offered again), then resets from 0.1 to 40 ns after the
                                 last word was taken (FREE, not offered again)
``sram_bridge_reset_readback``   ``clk_bridge`` resets of 1 to 400 bridge cycles during a
                                 3,000-point readback, each followed by a readback whose
                                 status word and points must be its own
``sram_bridge_reset_pins``       a ``clk_bridge`` reset with the last word in the FIFO and the
                                 tail report set as the pads leave it: moved at the last edge
                                 (FREE, not sent again), refused there (FULL, sent again
                                 whole), moved one edge earlier (FREE)
===============================  ==============================================================

The tail test fails when the abort decides FULL at once instead of waiting for
the end of the reset. The readback test fails on every reset when the
readback ends only with no read in flight, and on the resets of one and
three cycles when the returns after the reset are pushed. The pins test
fails on its two moved cases when the store ignores the tail report, and with
``+tail_settle_late``, which changes the report as the reset ends, the
store's stability check stops it. The model's
turnaround check fails ``sram_bridge_cap`` when the turnaround rule is taken out of the grant logic
(``runs/ooc-sram-5.md``).

The ``PADS`` = 1 path is simulated only in the top-level testbench, where
``rx_top`` uses the I/O register models of ``sim/primitives``. The unit
tests do not run in Icarus, which does not accept the SRAM model's automatic
variables.
