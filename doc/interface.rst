Receive image interface
=======================

The receive image is seen from outside through four interfaces: the converter
links and their control pins, the transmit controller's sync pins, the
synchronous SRAM and the USB FIFO bridge to the tablet. The tablet controls
everything through the bridge. It writes and reads registers, loads tables,
asks for I/Q readback, and receives one frame packet for every frame that the
image completes. This document gives what is visible at the ports and in the
registers, with enough detail to verify the design from it. The formats of
the data words and the frame header are in the specification, and the ball
and bank of every port in the pin and bank plan.

Ports
-----

=================  =====  ======  =========  ===================================================
Port               Dir    Width   Standard   Use
=================  =====  ======  =========  ===================================================
``enc_clk``        in     1       LVDS       40 MHz encode clock from the board fanout, PLL A,
                                             PLL B and PLL D reference
``rst_n``          in     1       LVCMOS33   board reset, active low
``adc_dco[k]``     in     4       LVDS       bit clock of converter k, 240 MHz DDR
``adc_fco[k]``     in     4       LVDS       frame clock of converter k, 40 MHz
``adc_data[c]``    in     32      LVDS       serial data of channel c = 8k + d, 480 Mb/s
``adc_sclk``       out    1       LVCMOS25   converter SPI clock, 12.5 MHz
``adc_sdio``       inout  1       LVCMOS25   converter SPI data, three-wire
``adc_csb_n``      out    4       LVCMOS25   converter SPI chip selects, active low
``adc_pdwn``       out    4       LVCMOS25   converter power-down, high powers down
``line_sync``      in     1       LVCMOS25   line sync from the transmit controller
``frame_sync``     in     1       LVCMOS25   frame sync from the transmit controller
``led``            out    2       LVCMOS25   ``led[0]`` high while PLL A, PLL B and PLL D are all locked, ``led[1]`` high while STATUS.SCANNING is
``sram_clk``       out    1       LVCMOS33   forwarded SRAM clock, 133.33 MHz
``sram_a``         out    20      LVCMOS33   SRAM address
``sram_dq``        inout  36      LVCMOS33   SRAM data
``sram_ce_n``      out    1       LVCMOS33   SRAM chip enable
``sram_we_n``      out    1       LVCMOS33   SRAM write enable
``usb_clk``        in     1       LVCMOS33   bridge clock, 100 MHz, PLL C reference
``usb_data``       inout  32      LVCMOS33   bridge data
``usb_txe_n``      in     1       LVCMOS33   bridge can take a word
``usb_rxf_n``      in     1       LVCMOS33   bridge has a word
``usb_wr_n``       out    1       LVCMOS33   write strobe
``usb_rd_n``       out    1       LVCMOS33   read strobe
``usb_oe_n``       out    1       LVCMOS33   bridge output enable
=================  =====  ======  =========  ===================================================

Every bridge pin, every converter control pin and both sync pins are
registered in the I/O cell, with no logic between the pad and its flop. Each
``usb_data`` pin also has its tristate enable register in its I/O cell, so
the bus turns around on the same ``usb_clk`` edge at every pin. The one
exception is the output enable of ``adc_sdio``, which sits in a fabric flop
that drives the pad's tristate directly.

USB FIFO bridge
---------------

Protocol
^^^^^^^^

The bridge is a 245-style synchronous FIFO. We assume the following of it,
and the host model in ``tests/tb/host_model.sv`` behaves exactly so.

1. Both sides launch and sample every signal on the rising edge of
   ``usb_clk``.
2. The bridge drives ``usb_data`` from the first edge at which it samples
   ``usb_oe_n`` low until the first edge at which it samples it high.
3. A word moves from the bridge to the image at every edge at which
   ``usb_rd_n`` and ``usb_rxf_n`` are both low. After that edge the bridge
   presents the next word, or raises ``usb_rxf_n``. ``usb_rxf_n`` may rise
   after any word and fall again at any edge.
4. A word moves from the image to the bridge at every edge at which
   ``usb_wr_n`` and ``usb_txe_n`` are both low. ``usb_txe_n`` may be high at
   any edge, and the word presented at that edge is then not taken.

The image keeps these rules in turn.

5. ``usb_oe_n`` falls at least one edge before ``usb_rd_n`` does, and the
   image has released ``usb_data`` for at least one cycle before ``usb_oe_n``
   falls.
6. ``usb_rd_n`` and ``usb_oe_n`` rise together. The image drives
   ``usb_data`` again no earlier than two edges after ``usb_oe_n`` rose, so
   the bridge has a whole cycle to let go of the bus.
7. ``usb_wr_n`` is never low while the bridge may drive the bus.
8. ``usb_wr_n`` is low at most at every second edge. The words at the edges
   with ``usb_wr_n`` low follow the packet order, and a word is offered
   again until an edge with ``usb_txe_n`` low takes it. At the other edges
   ``usb_data`` carries no meaning. While words wait to be sent and
   ``usb_rxf_n`` is high, a word moves at every second edge as long as
   ``usb_txe_n`` stays low, and at least once every 128 edges while
   ``usb_txe_n`` repeats any pattern of up to 32 edges with a low edge in
   it. Patterns of 33 to 64 edges move a word at least once every 2,142
   edges.

Every pin passes a register in the fabric next to its pads and then its I/O
register, and every input passes its I/O register and then a plain register
before any logic. So the image decides the pins of edge n + 3 in the cycle
after edge n, knowing the inputs up to edge n - 1 only. Reads need nothing
more, because every word that arrives at an edge with both strobes low is
kept. Writes cannot wait for each outcome, which would allow one word in four
edges. Instead the image guesses which word the bridge will need at edge
n + 3, assuming that the offers in between are taken, and puts that word on
the pins. The WR_N logic next to the ``usb_wr_n`` pad decides one edge ahead
and knows the outcome of every earlier offer, so it lowers ``usb_wr_n`` only
when the word on the pins is the one due: the oldest word not taken, or
right after an offer the same word again if ``usb_txe_n`` refused it and the
next word if it took it. A wrong guess therefore costs edges, never a lost or
repeated word. The image guesses only while the last ``usb_txe_n`` it has
seen is low, and otherwise puts the oldest word not known to be taken on the
pins.

A steady rhythm of ``usb_txe_n`` can defeat guessing, so once a word has been
refused twice in a row the image stops guessing and keeps that word on the
pins until it sees it taken. The WR_N logic then offers it at every second
edge, also after edges with ``usb_txe_n`` high. Offers two edges apart miss a
pattern whose low edges all fall between them (``01`` against offers at its
high edges, for example), so after every 32nd refusal in a row the next
offer comes three edges after the last one instead of two. Runs of 32 offers
then alternate between the two parities, which meets a low edge of every
pattern of up to 64 edges. The bounds of rule 8 are the longest waits that
the cycle model ``tests/unit/host/smoke/write_rate.py --rhythms 64`` finds
over every state the schedule can reach, every phase of a pattern with one
low edge, and words arriving at any rate. More low edges can only shorten
the wait of a held word, and the model finds no pattern of up to 12 edges
that waits longer than the one with a single low edge. The slowest lengths
lie just below 64 (2,142 edges for 63), because a run of 32 offers then
shifts the offers by only one place against the pattern. Up to 32 edges the
worst is one low edge in 32, where the wait runs to 128 edges.

The tables show a read burst that the bridge stalls for one edge, and a
write whose first attempt meets ``usb_txe_n`` high. A column is a rising
edge, and the values are those the pins hold just before it. Both tables are
checked edge by edge by the host smoke test.

=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Edge           0     1     2     3     4     5     6     7     8     9     10    11    12
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
``usb_rxf_n``  1     0     0     0     0     0     0     0     1     0     0     0     0
``usb_oe_n``   1     1     1     1     1     0     0     0     0     0     0     0     1
``usb_rd_n``   1     1     1     1     1     1     0     0     0     0     0     0     1
``usb_data``   \-    \-    \-    \-    \-    w0    w0    w1    w2    w2    w3    w4    \-
word moved                                   w0    w1          w2    w3    w4
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The image sees ``usb_rxf_n`` of edge 1 after edge 2 and lowers ``usb_oe_n``
for edge 5, and the bridge drives from edge 5. The image sees the stall of
edge 8 after edge 9 and raises both strobes for edge 12. The words of edges
9 to 11 are still taken, because both strobes are low there. The image opens
the bus again two edges later if ``usb_rxf_n`` is low. It also ends a burst
when its receive buffer of 16 words has fewer than five free places, because
five words can still arrive before the strobes rise, or when a burst has
lasted 128 words and a reply is waiting.

=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Edge           0     1     2     3     4     5     6     7     8     9     10    11    12
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
``usb_txe_n``  1     0     0     0     0     0     1     0     0     1     0     0     0
image drives   no    no    no    no    no    yes   yes   yes   yes   yes   yes   yes   yes
``usb_wr_n``   1     1     1     1     1     1     0     1     1     1     0     1     0
``usb_data``   \-    \-    \-    \-    \-    \-    w0    \-    \-    \-    w0    \-    w1
word moved                                                           w0          w1
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The image sees ``usb_txe_n`` low at edge 1 after edge 2 and drives the bus
from edge 5. It offers w0 at edge 6, where the bridge refuses it, and guesses
that w0 was taken, so w1 is on the pins at edge 8. The WR_N logic knows of
the refusal and keeps ``usb_wr_n`` high there. After edge 7 the image sees
the refusal and puts w0 back on the pins for edge 10, where it is taken, and
w1 follows at edge 12.

A write burst ends when the image has nothing to send, or when the bridge
has a word for the image and either ``usb_txe_n`` is high or the burst has
moved 128 words.

Throughput
^^^^^^^^^^

Writes move at most 50 M words/s (200 MB/s), one word every second edge
while ``usb_txe_n`` stays low. A frame packet is 8 + 65,536 = 65,544 words
at the product setting, so 125 frames/s need 8.2 M words/s, and the frame
store's read cap of 16 M words/s uses 32% of what the bridge can take. A
readback of a whole I/Q frame (262,144 points, 524,288 words) takes at least
10.5 ms. Reads take one word per edge while a burst lasts.

Stalls cost more than the stalled edges themselves, because the image learns
of a refusal four edges late. With the host model's random stalls the cycle
model ``tests/unit/host/smoke/write_rate.py`` of the schedule gives these
write rates over 200,000 edges each:

=====================================================  ===============
``usb_txe_n`` of the host model                        Write rate
=====================================================  ===============
always low                                             50.0 M words/s
high at 10% of free edges, 1 to 4 edges at a time      35.0 M words/s
high at 30% of free edges, 1 to 6 edges at a time      18.4 M words/s
as above, plus pauses of 300 edges at 0.2% of edges    14.5 M words/s
=====================================================  ===============

Even the last case leaves the frame stream's 8.2 M words/s with margin.

Assumed bridge timing
^^^^^^^^^^^^^^^^^^^^^

The figures below are assumed, not taken from a part. The image launches
from its output registers and samples in its input registers, so the budget
on its side is the I/O cell delay plus the clock-tree skew between the top
and bottom banks, which the routed design reports.

==============================  ========
Quantity                        Assumed
==============================  ========
bridge clock to output          1 to 7 ns
bridge input setup              3.0 ns
bridge input hold               0.0 ns
bridge turn-off after OE_N      7 ns
==============================  ========

Packets
-------

Every packet starts with a header word ``{sync[7:0], type[3:0],
length[19:0]}``, and length counts the words after the header. The host sends
sync 0x5A and the image sends sync 0xA5.

Commands
^^^^^^^^

==========  ==============  ======================  ================================================
Type        Command         Length                  Words after the header
==========  ==============  ======================  ================================================
0x1         register write  2                       address (bits 15:0, 31:16 ignored), data
0x2         register read   1                       address (bits 15:0, 31:16 ignored)
0x3         table load      3 to 16,386             table select (bits 7:0), start address, n data
                                                    words (entry in the low bits)
0x4         I/Q readback    2                       first point (l x 1,024 + m), point count
==========  ==============  ======================  ================================================

A header with another sync, another type or a length outside its range is a
bad packet. The image answers it with one response of status 3 and then
discards words until a word is a valid header, which it then takes as the
next command. Only one status 3 response is sent for each bad header, however
many words are discarded after it. The data words of a table load must
therefore never look like a valid header, which holds for entries of 18 bits
with the upper bits zero.

Replies
^^^^^^^

Every command gets exactly one reply, and replies leave in command order.

===============  =======================================================================
Packet           Words
===============  =======================================================================
response         ``0xA5200002``, ``{status[7:0], type[3:0], 4'b0, address[15:0]}``, data
I/Q readback     ``{0xA5, 0x3, length}``, status word ``{24'b0, status[7:0]}``, then two
                 words a point (I then Q, sign-extended to 32 bits) when status is 0
frame            the frame packet of the specification, from the frame store
===============  =======================================================================

The fields of a response are as follows.

=================  =================  ==========================  ================================
Command            type               address                     data
=================  =================  ==========================  ================================
register write     0x1                register address            register value after the command
register read      0x2                register address            register value (0 if unmapped)
table load         0x3                table select in bits 7:0    entries written (0 if refused)
bad packet         type field of the  0                           the offending header word
                   offending word
=================  =================  ==========================  ================================

A readback packet has length 1 + 2 x count with status 0 and length 1
otherwise.

Status codes
^^^^^^^^^^^^

======  ========================  =============================================================
Status  Meaning                   Given for
======  ========================  =============================================================
0       done
1       refused while scanning    table load, or write of a frame-shaping register, while
                                  scanning (see `Scanning as seen by commands`_)
2       bad address or select     unmapped register, write to a read-only register, value out
                                  of range, table kind not 1 to 6, beam not 0 to 3 or 15, table
                                  range beyond the table, readback range not inside the frame
3       bad packet                bad sync, type or length in a header
4       refused while not frozen  I/Q readback while the frame store is not frozen or holds no
                                  complete I/Q frame
======  ========================  =============================================================

A register write is checked for its address first, then for scanning, then
for its value. A table load is checked for scanning first, then for its
select and range.

Table loads
^^^^^^^^^^^

The select, address and data bits follow the specification's "Tables"
section. Entry i of the load goes to address start + i of the selected table.
The range is checked whole: with n data words, start + n must not exceed the
table's entries, and a load that fails any check writes nothing. The response
of a successful load leaves only when every entry has been handed to the
datapath clock domain, so a command behind the load never overtakes its
entries.

I/Q readback
^^^^^^^^^^^^

The first point is in bits 17:0 of its word and must be below 262,144. The
count must be 1 to 262,143, and first + count must not exceed 262,144, so a
whole I/Q frame takes two readbacks. The image checks this range itself and
answers status 2 without asking the frame store. Otherwise the frame store
answers, with status 4 unless it is frozen and holds a complete I/Q frame.
Only one readback is in progress at a time. A second one waits in the parser
until the first packet has left, and the commands behind it wait too.

Registers
---------

Registers are 32 bits wide at 16-bit addresses. Unused bits read as 0. A
numeric register takes a write only if the whole 32-bit value is in its
range. A bit-field register ignores the bits it does not define. Registers
marked "frame" shape a frame and are refused with status 1 while scanning.
All others may be written at any time.

=======  =====================  ======  ===========  ==========================================
Address  Name                   Access  Reset        Fields
=======  =====================  ======  ===========  ==========================================
0x0000   ID                     RO      0x5258494D   identifier
0x0001   VERSION                RO      0x00010000   major in 31:16, minor in 15:0
0x0002   CONTROL                RW      0            0 SCAN_ENABLE, 1 FREEZE
0x0003   STATUS                 RO                   0 SCANNING, 1 FROZEN, 2 PLL_A_LOCK,
                                                     3 PLL_B_LOCK, 4 SPI_BUSY
0x0004   ERROR_FLAGS            W1C     0            sticky, see below
0x0010   LAG_D                  frame   512          0 to 1,023
0x0011   SAMPLES_PER_LINE       frame   4,096        256 to 4,096, a multiple of 128
0x0012   TRANSMITS_PER_FRAME    frame   64           1 to 64
0x0013   DECIM_PHASE            frame   0            0 to 3
0x0014   CONV_LATENCY           frame   16           0 to 31 encode cycles
0x0018   LOG_OFFSET             RW      0            0 to 8,191
0x0019   LOG_SCALE              RW      409          0 to 65,535
0x001A   AVG_WEIGHT             RW      16           0 to 16, 0 is read by the datapath as 16
0x0020   LINK_ENABLE            RW      0xF          3:0, one bit a converter
0x0021   LINK_TRAIN             W/R     0            write 1 to bit k to start training of link
                                                     k; reads train done 3:0
0x0022   LINK_STATUS            RO                   3:0 live, 7:4 train done, 11:8 train error,
                                                     27:12 frame position of link k (0 to 11) in
                                                     bits 15 + 4k to 12 + 4k, 31:28 ready
0x0023   LINK_CUT               frame   37           0 to 83, cut of the links' slot grid in bits,
                                                     taken at each link's next restart or training
0x0024   LINK_COUNT_0 to _3     RO      0            15:0 clock losses, 31:16 slips of link k at
                                                     0x0024 + k, each saturating at 65,535
0x0028   ADC_PDWN               RW      0            3:0, one bit a converter, drives
                                                     ``adc_pdwn``
0x0029   SPI_COMMAND            RW      0            7:0 data, 23:8 instruction, 27:24 chip
                                                     select mask
0x002A   SPI_READ               RO      0            7:0 byte of the last read transaction
0x0030   FRAME_COUNT            RO      0            frames completed, as in the frame header
0x0031   DROPPED_COUNT          RO      0            frames dropped, as in the frame header
=======  =====================  ======  ===========  ==========================================

Error flags
^^^^^^^^^^^

Each flag is set by its event and stays set until the host writes 1 to it.
LINK_COUNT counts every clock loss and every slip, however close together.
The counts are kept in the link clock and read across as Gray counts, so a
read returns a count that the link held at most 0.11 us earlier, plus 67 ns
for each event of a burst still waiting to be shown. Only ``rst_ctrl`` clears
them. A link-domain reset leaves them as they are, and an event during a
control reset or in the first three link clock cycles after it is not
counted.

===  ==============  ===========================================================
Bit  Flag            Event
===  ==============  ===========================================================
0    EARLY_LINE      a line sync ignored because the previous line was busy
1    EXTRA_LINE      a line sync after T transmits without a frame sync
2    SHORT_FRAME     a frame sync before T transmits were done
3    DELAY_CLAMP     a table delay clamped to D or the ring
4    LINK_DROP       a converter bit clock stopped
5    LINK_SLIP       a frame boundary moved on an aligned or training link
6    FRAME_DROPPED   DROPPED_COUNT changed
7    BAD_PACKET      a bad header (status 3)
8    PLL_UNLOCK      PLL A or PLL B lost lock (a loss of PLL D resets every register instead)
9    LINK_WINDOW     a link's frame boundary fell outside its acceptance window
===  ==============  ===========================================================

Converter SPI
^^^^^^^^^^^^^

A write to SPI_COMMAND starts one transaction: the chip selects in the mask
fall, the 16-bit instruction and the data byte are shifted out MSB first, and
the chip selects rise again. Instruction bit 15 set makes it a read, in which
the image releases ``adc_sdio`` after the instruction and shifts the
converter's byte into SPI_READ. A mask of 0, or a read with more than one bit
in the mask, is refused with status 2. ``adc_sclk`` runs at 12.5 MHz, and data
changes on its falling edge and is sampled on its rising edge.

A write to SPI_COMMAND while a transaction runs is held, and its response
leaves when the new transaction has started. A read of SPI_READ is held until
the running transaction has ended, so a write of a read command followed by a
read of SPI_READ always returns that command's byte.

Converter links
^^^^^^^^^^^^^^^

LINK_STATUS shows two levels for each link. The ready bit (28 + k) is set
while the link is aligned, both while it waits for a line start and while it
takes samples. The live bit (k) is set from the line start at which the link
joins the image until the link is blanked, so it rises only at a line start.
After training, a link reset or a converter power-up, live therefore reads 0
until the first line of a scan has started, while ready is set as soon as
the link has aligned. Neither bit is set while the link waits for its bit
clock, restarts, aligns, trains or pauses after a window error. The frame
position of a link is the one found at its last alignment, whether or not
the window check passed. A write to LINK_TRAIN clears the link's train done
bit, which is set again when the training ends. Train error keeps the result
of the last training that finished, so a training cut short leaves it as it
was.

A converter that is powered down through ADC_PDWN stops its bit clock, so its
link counts a clock loss in LINK_COUNT, sets LINK_DROP and clears its ready
bit. That holds whatever the link is doing, also while it waits for its bit
clock after an earlier stop or pauses after a window error, and every stop
of a bit clock counts once, however it comes about. Only a link whose
LINK_ENABLE bit is clear sees no stop. When the ADC_PDWN bit is cleared the link realigns by itself and sets
its ready bit again, about 41 us later with the simulated converters (the
link chapter of the specification gives the sequence). A scan started by a
CONTROL write that the host sends after it has read the ready bit set takes
that converter from the first line. The host therefore polls LINK_STATUS
instead of waiting a fixed time. The outcomes of the link events that a
power-down can bring are listed below, with the simulated board's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - converter powered down between scans, scan started as soon as its
       ready bit is read set
     - the ready bit is clear while the converter is down. The scan's first
       frame has no converter blanked, and LINK_COUNT shows one clock loss
       for that link
   * - scan started while a powered-up converter's ready bit is still clear
     - the converter's eight channels are 0 in every line whose line start
       comes before its link is ready, from sample 0, and the frame header
       flags it. It joins at the first line start after that, with sample 0
   * - bit clock lost while the links train
     - the other links finish training. That link counts a clock loss and
       ends neither done nor in error, realigns once its clock is back and
       sets its ready bit. The host must train it again
   * - a converter's FCO edge lies at the DELAYF tap that its link samples
       before training (for example FCO about 1.0 ns later than on the
       simulated board, at tap 0)
     - no event. Before it aligns the link sees FCO's word change from frame
       to frame, moves FCO half a bit and aligns there, and sets its ready
       bit about 3 us later than a link without it. The training then sets
       FCO half a bit from its edge like every lane (link chapter, FCO at
       an untrained tap)
   * - frame boundary moves while a link aligns, up to and including the
       last slot of the alignment
     - LINK_WINDOW is set, no slip is counted, and the ready bit stays clear
       through the retry pause (546 us). A scan in that time has the
       converter blanked in every line and flagged. After the pause the link
       restarts, aligns at the new boundary, which its frame position shows,
       and sets ready. A move after the alignment is a slip instead
   * - frame boundary moves while a link trains
     - the training ends neither done nor in error, LINK_SLIP is set and the
       slip count goes up by one. The link realigns at the new boundary and
       sets ready, and the host must train it again. In the delay sweep the
       words of every lane are checked, and a one-bit move is found at once
       or at the next bit edge of a lane. A move that leaves every lane's
       words as the sweep alone gives them is not found. For a move one bit
       later that needs the move in the first 18 taps or from tap 109 and no
       lane edge between taps 13 and 44, and a move one bit earlier after
       every lane's second edge, or in the first 12 taps when the lanes'
       edges lie near tap 0, is not found either. The training then ends
       done with every lane inside its eye (link chapter, Training)
   * - LINK_CUT written before training
     - the links align with the new cut in the training. A cut 12 bits lower
       presents every conversion one slot later, so CONV_LATENCY one higher
       keeps every line on the same conversions. LINK_CUT reads back the
       value written

Scanning as seen by commands
----------------------------

The image counts as scanning for a command when either CONTROL.SCAN_ENABLE
is set, as left by the commands before it, or STATUS.SCANNING is set.
STATUS.SCANNING is the sequencer's level. It rises with SCAN_ENABLE and falls
only when the datapath is idle after SCAN_ENABLE was cleared. Taking
SCAN_ENABLE as written, and not only the synchronized level, makes the
outcome depend on command order alone. A table load right behind a write
that sets SCAN_ENABLE is always refused, even though the datapath has not
started yet.

For a table load the check is made once, when the header is taken. Scanning
cannot start during a load, because the only way to start it is a CONTROL
write, which the parser takes only after the load's response, and that
response waits until every entry has reached the datapath clock domain. The
table loader itself writes every entry it receives.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - host write of 1 to an ERROR_FLAGS bit in the cycle its event sets it
     - the bit stays set (the event wins)
   * - host read of a counter in the cycle it changes
     - the read returns the value before the change
   * - write to SPI_COMMAND while a transaction runs
     - held until the transaction ends, then started
   * - write to LINK_TRAIN while a link trains
     - the start pulse reaches the link receiver, which clears its train done
       and trains again
   * - LINK_CUT written while the links run
     - every link keeps the cut it aligned with until its next restart
       (clock return, slip, window error, LINK_ENABLE) or training
   * - write of a frame-shaping register while scanning
     - refused, status 1, register unchanged
   * - table load while scanning
     - refused whole, status 1, its data words read and discarded
   * - CONTROL write behind a table load
     - takes effect after every entry of the load has been handed to clk_dp
   * - I/Q readback while scanning and not frozen
     - status 4 from the frame store
   * - FREEZE set while a frame is in progress
     - the frame completes (or is cut by a frame sync), then acquisition stops
       and the frame store freezes
   * - FREEZE cleared and set again before the freeze took effect
     - the freeze still takes effect at the frame boundary, then unfreeze
       follows
   * - FREEZE cleared during a readback
     - the readback finishes from the kept I/Q buffer, the frame store
       unfreezes after its last word, and acquisition restarts at the next
       frame sync
   * - readback behind another readback
     - waits until the first readback packet has left
   * - response ready while a frame packet is being sent
     - the response follows the frame packet, before any other frame packet.
       Its first word is offered a few edges after the packet's last word has
       been taken, because the image waits for that take before it releases
       the frame
   * - readback whose status word has not arrived
     - frame packets may go first, later replies wait
   * - host words and image words both waiting
     - the bus alternates in bursts of up to 128 words
   * - frame store SRAM clients
     - one command a cycle, with one deselected cycle between a read and a
       write in either order. After an idle cycle the order is averaging
       write-back, acquisition, bridge read (capped at 16 M words/s), I/Q
       readback, otherwise the direction in use keeps the bus while it has
       work (frame store chapter)
   * - frame store buffer decisions
     - at most one every other cycle, a frame marker before read end before
       read start before readback (ownership rule 13)
   * - datapath reset ending while a line and frame sync pulse is high
     - the syncs start their frame only if ``rst_dp`` has ended by the
       ``clk_dp`` edge at which the sequencer keeps its sample of their
       launch slot, 12.5 ns after the launching encode edge at grade 8 and
       8.33 ns at grade 7, before the clock tree delay. Otherwise the pulse
       is ignored, never taken a slot late. That frame is then lost without
       a flag or packet, and the next frame sync starts a first frame
       (specification, host chapter, Datapath reset)

Resets
------

Each clock domain has its own reset, and a reset of one domain alone has the
effect below. No port accepts a transfer while the logic behind it is in
reset.

=================  ===========================================================================
Reset              Effect seen from outside
=================  ===========================================================================
``rst_bridge``     the strobes go high at once and ``usb_data`` is released at the next
                   ``usb_clk`` edge. Commands not yet answered get no reply, and a packet
                   being sent is cut off, so the host must resynchronize on the next
                   header. A frame whose last word had not moved (rule 4) is sent again
                   whole, with its own frame number. A frame whose last word had moved
                   is not sent again, also when ``usb_clk`` stopped at that edge or one
                   edge later. An offer at an edge that PLL C still makes after
                   ``usb_clk`` has stopped is not a move, so that frame is sent again.
                   Register values are kept.
``rst_ctrl``       every register returns to its reset value, which disables scanning. A
                   register command in flight is sent again after the reset and answered
                   from the reset register file.
``rst_sram``       a readback not yet started is answered with status 4. A readback packet
                   already started is padded with zero words to its stated length. A
                   frame packet whose header has left is padded the same way; one
                   whose header has not left is dropped. The frame being acquired is
                   lost without a packet, and the next frame starts a new average with
                   frame number 1.
``rst_dp``         the sequencer returns to not scanning. Every table keeps its contents, so
                   the host need not reload them and may scan again at once. Table writes
                   still on their way to their table are lost, so a load that the reset may
                   have overlapped must be repeated whole. A freeze survives: the image
                   stays frozen while FREEZE is set and unfreezes once it is clear.
                   Outside a freeze a frame in progress is lost, and the next frame sync
                   starts a first frame.
=================  ===========================================================================

``rst_ctrl`` is also held while the PLL of the control clock (PLL D) is out
of lock, so a loss of that PLL returns every register to its reset value,
ERROR_FLAGS included. PLL_UNLOCK and STATUS report PLL A and PLL B only.

A reset of ``clk_dp`` or ``clk_link`` alone neither sets nor clears a bit of
ERROR_FLAGS. Their event crossings make no pulse out of a reset, and a frame
or a sync lost to the reset raises no flag. DROPPED_COUNT and FRAME_COUNT
are kept too, and only frames that complete are counted.
