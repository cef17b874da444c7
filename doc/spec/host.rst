Bridge, registers and sequencer
-------------------------------

Four units connect the image to the tablet and to the transmit controller.
The ``bridge`` in ``clk_bridge`` runs the USB FIFO pins, parses commands and
sends packets. The ``table_loader`` carries table writes into ``clk_dp``. The
register file ``regs`` in ``clk_ctrl`` holds the configuration and the status
and drives the converter control pins. The ``sequencer`` in ``clk_dp`` turns
the sync pins into line and frame events. What the host sees of them (pins,
packets, registers and every collision outcome) is in the interface
document. This chapter gives their internals and the rules that a unit test
needs beyond it.

Bridge
^^^^^^

The bridge has three parts. The pin engine (``bridge_phy``) owns the pins and
moves words between them and two streams, following the protocol of the
interface document. The parser takes one command at a time from the receive
stream and puts exactly one reply entry for it into a reply queue. The output
multiplexer turns queue entries, readback replies and frame packets into
whole packets on the transmit stream.

A typical register read goes like this. The host's three words arrive in the
16-word receive FIFO, pass the parser's input register, and the parser sends
``{write, address, data}`` through ``hs_cdc`` to ``clk_ctrl``. The register
file answers through a second ``hs_cdc``, the parser queues a response entry,
and the multiplexer sends its three words as soon as the packet in progress
has ended. The parser takes the next header only after the reply entry is
queued.

===========================================  ====  ==============  ==========================================================
Port                                         Dir   Clock           Use
===========================================  ====  ==============  ==========================================================
``usb_*``                                    pins  ``clk_bridge``  bridge pins (``clk_bridge`` is ``usb_clk`` through PLL C)
``reg_req_valid``, ``reg_req``               out   ``clk_ctrl``    register request, ``host_pkg::reg_req_t``
``reg_req_ready``                            in    ``clk_ctrl``
``reg_rsp_valid``, ``reg_rsp``               in    ``clk_ctrl``    register response, ``host_pkg::reg_rsp_t``
``reg_rsp_ready``                            out   ``clk_ctrl``
``tw_valid``, ``tw_data``                    out   ``clk_bridge``  table write into the table loader
``tw_ready``                                 in    ``clk_bridge``
``tw_empty``                                 in    ``clk_bridge``  every entry has left the table FIFO for ``clk_dp``
``scanning``                                 in    ``clk_dp``      sequencer's scanning level, synchronized here
``rbq_valid``, ``rbq_first``, ``rbq_count``  out   ``clk_bridge``  readback request, 18-bit first point and count, crossed to
                                                                   ``clk_sram`` by the frame store
``rbq_ready``                                in    ``clk_bridge``
``rbk_valid``, ``rbk_data``                  in    ``clk_bridge``  readback reply: status word, then data words
``rbk_ready``                                out   ``clk_bridge``
``pkt_valid``, ``pkt_data``, ``pkt_last``    in    ``clk_bridge``  frame packet stream, header word first
``pkt_ready``                                out   ``clk_bridge``
``usb_clk_pin``                              in    pin             the ``usb_clk`` pin as data, sampled by the pads
``tail_toggle``                              out   ``clk_bridge``  tail report of the pads: moves of frame packets' last
                                                                   words, read by the frame store after a bridge reset
``rst_ctrl``, ``rst_sram``                   in    async           resets of the far ends, to recover a request lost in their
                                                                   reset
``bad_packet``                               out   ``clk_bridge``  one-cycle pulse for each bad header
===========================================  ====  ==============  ==========================================================

The register response ``reg_rsp_t`` carries the status, the register value
after the command and ``CONTROL.SCAN_ENABLE`` after the command. The bridge
keeps that last bit (the scan shadow) for the table load check.

Parser
""""""

The parser reads its words from an input register behind the receive FIFO,
so its decisions start from a flop. It never looks inside data words except
as the states below say.

The FIFO pops on a registered ready, so no parser decision reaches its
pointers, which sit beside the top pads. Between the two sits a one-word
skid. The ready is high while the skid is empty. A word that the FIFO gives
while the input register holds its word goes into the skid, and the FIFO then
stops until the skid word has moved into the input register. The input
register therefore loads the same words in the same cycles as with a
combinational ready, and a word still takes one cycle from the FIFO head to
the input register. Only the FIFO's count differs, since a word waiting in the
skid no longer counts against its free places. In simulation the bridge stops
on a skid word without an input word.

The header check is made on the word as it leaves the FIFO, into the skid and
into the input register. The input register keeps two results, one from the
FIFO and one from the skid, and a flag of which one it loaded, so the FIFO
read and the check end at a register without a select behind them. With the
select, the path missed ``clk_bridge`` by up to 0.61 ns at grade 7
(runs/pnr-spread-g7-12.md).

Before the skid, ``clk_bridge`` missed on 6 of 18 grade 7 seeds by up to
1.14 ns, on paths from the input register's valid flag, the range check and
the table loader's reset through ``take`` and ``rx_ready`` into the FIFO
count (runs/bridge-capture-1.md).

==============  ==========================================================================
State           Action
==============  ==========================================================================
header          waits for a free reply queue place, takes the header. A bad header queues
                a status 3 response unless the parser is already resynchronizing, and
                sets resynchronization. A valid header clears it. A table load header
                samples scanning here (synchronized ``scanning`` or the scan shadow).
address, data   take the register address and data words
reg send/wait   hand the request to ``hs_cdc`` and wait for the response, then queue it
                and copy its scan enable into the scan shadow
select, start   take the table select, with its table size and beam check, and the start
                address. The start word also enters the first range check stage (end
                address add and start compare)
load wait       second range check stage (end compare)
load check      sets the load status: 1 if refused at the header, 2 if the select or
                range is bad, else 0
load            takes n words. With status 0 each is written to the table FIFO with
                address start + i, otherwise it is discarded. A refused load queues its
                response after its last word.
drain           waits for ``tw_empty``, then queues the status 0 response
first, count    take the readback range words. The count word also enters the first range
                check stage (end address add and count compare)
rb wait         second range check stage (end compare)
rb check        a bad range queues a local status 2 readback entry
rb send         waits until no readback is outstanding, sends the request and queues a
                readback entry
==============  ==========================================================================

Both range checks take two registered stages, so neither has a 33-bit add and
a compare in one cycle. The first stage is loaded from the input register in
every cycle of the start or count state, and the last load is the word taken.
The wait state always lasts one cycle, so the check state reads the end
compare of exactly that word. The table size and beam check are registered
with the select word, so the end compare starts from registers. In
simulation the bridge compares each result read with the one-stage check
of the held words, the select decoded again, and stops on a difference.

Only the parser state, the resynchronization flag, the scan shadow and the
bad-packet pulse are reset. The fields that the states take (type, length,
address, data, table select and start, load status, address and count, and
the readback range) have no reset, because each is read only in states after
the one that loads it.

A register command crosses two two-flop synchronizers each way and spends
three ``clk_ctrl`` cycles in the register file. A table load moves one entry per
``clk_bridge`` cycle at grade 8 while the receive FIFO has words. At grade 7
it moves one per ``clk_dp`` cycle, 0.8 per ``clk_bridge`` cycle, because the
table FIFO is read in the 80 MHz ``clk_dp``.

Reply queue and multiplexer
"""""""""""""""""""""""""""

The reply queue holds four entries and is written one cycle after the
parser's decision, so the parser only takes a header while at least two
places are free. An entry is a response (three words), a local readback
(header and status word) or a readback (header, then the frame store's reply
stream).

At every packet boundary the multiplexer looks at the queue head first. A
response or local readback is sent at once. A readback is sent once the
status word of the frame store's reply is present, with the length 1 + 2 x
count for status 0 and 1 otherwise, and then exactly that many words of the
reply stream follow. If the head is a readback still waiting for its status
word, or the queue is empty, the next frame packet is sent, word by word until
``pkt_last``. Frame packets are forwarded unchanged.

The last word of a frame packet is handed to the pin engine like the others,
flagged with ``tx_last``, but stays at the head of the packet FIFO. The
multiplexer then waits in a tail state until the engine's ``tx_idle`` shows
that every word handed over has left the pins, and only then takes the word
from the FIFO. That take tells the frame store that the host has the whole
frame, and the store frees the frame's buffer (ownership rule 15). A bridge
reset before the take leaves the word in the FIFO. The store then learns
from the pin engine's tail report whether the word had already moved at the
pins, and offers the frame again only if it had not. If a frame store reset
empties the FIFO during the wait, the multiplexer leaves the tail state at
once, because the packet has already been sent whole.

The wait delays a reply queued behind a frame packet. ``tx_idle`` rises three
edges after the edge that moves the packet's last word, the take and the
return to idle follow one edge later, and a response chosen then reaches the
pins seven edges after the take, one more than a word inside a burst because
the transmit stage adds one edge before the first word of a burst. Without
host stalls the response header therefore moves eleven edges after the edge
that moved the packet's last word, where it would follow two edges behind it
without the wait. We saw eleven edges at both grades with the host taking
every word; no committed test times them.

Between packets, while the frame FIFO is empty, the multiplexer holds
``pkt_ready`` high, which the frame store takes as the request for its next
frame packet. A header word waiting in the FIFO is never read before the
multiplexer has chosen the frame packet.

Reply words that arrive while no readback is outstanding are read and
dropped, which cleans up after a reset of either end.

Resets of the other domains
"""""""""""""""""""""""""""

A ``clk_ctrl`` reset drops the register request or response in flight,
because ``hs_cdc`` carries a reset of either side into the other. The parser sees the reset through a
``reset_sync`` and sends the same request again once the domain is back, so
the command still gets one response. A ``clk_sram`` reset loses the readback
request or reply in flight. If the readback packet has not started, the entry
is sent as a local readback with status 4. If it has, its remaining words
are sent as zeros, so the packet keeps its stated length.

Pin engine
""""""""""

``bridge_phy`` moves words between the pins and two streams in
``clk_bridge``.

==============================  ====  ======================================================
Port                            Dir   Use
==============================  ====  ======================================================
``rx_valid``, ``rx_data``       out   word read from the host, from the 16-word receive FIFO
``rx_ready``                    in    straight from a register (the parser's skid is
                                      empty). A word leaves the FIFO in every cycle
                                      with ``rx_valid`` and ``rx_ready`` high
``tx_valid``, ``tx_data``       in    word to send to the host
``tx_last``                     in    the word is a frame packet's last one, taken with it
``tx_ready``                    out   high while the transmit stage or the staging register
                                      is empty
``tx_idle``                     out   every word handed over has left the pins, registered,
                                      low in reset
``clk_pin``                     in    the ``usb_clk`` pin as data
``tail_toggle``                 out   toggles at the edge after each move of a flagged word
``rst_tail``                    in    the frame store's reset in ``clk_bridge``, which alone
                                      clears the tail report and the flags
==============================  ====  ======================================================

The pins are spread over the top edge (strobes and ``usb_data[10:0]``), the
right of the bottom edge (``usb_data[24:11]``) and its left
(``usb_data[31:25]``), so we never let logic drive a pad register across the
die. Every pad register loads a register beside its group of pads, and every
input pad register feeds a plain register before any logic. The engine
therefore decides in cycle n + 1 what the pins show at edge n + 4, knowing
the inputs up to edge n. Each of the three pad groups has its own copy of the
registers that steer it (output enable, write window and its schedule),
marked ``keep`` because synthesis would merge equal flops into one.

The bus engine has five states: idle, read open (``usb_oe_n`` low), read,
write and one turnaround edge. From idle it opens a read when it has seen
``usb_rxf_n`` low and its receive FIFO has at least five free places,
alternating with writes when both are waiting. A read ends when it sees
``usb_rxf_n`` high, when the FIFO has fewer than five free places (the words
still in flight fit in them) or after 128 words with a reply waiting. Words
arrive into the FIFO one cycle after the plain input register, whenever the
delayed copy of ``usb_rd_n`` and the seen ``usb_rxf_n`` are both low.

Writes go through a transmit stage, a staging register and a window of
three words beside every pad group. The stage takes the stream's handshake,
so the staging register and each group's copy of its valid flag load from
registers alone: at grade 7 the stream's valid took three LUT levels and then
the die crossing to the bottom groups (runs/release-g7-1.md). The stage adds
one edge before the first word of a burst and does not lower the rate. Every cycle each group picks the window word for the edge
three ahead. The pick is the oldest word not known to be taken, plus the
offers of the last three edges that the bridge would have taken had it kept
``usb_txe_n`` low. The group guesses so only while the last ``usb_txe_n``
it has seen is low, and not from the second refusal of a word in a row until
it sees that word taken (``retry`` marks a refused word, ``hold`` the second
refusal), so the held word stays on the pins. A place code per edge (the
offset of its word in the window, or 3 for no offer) lets every group
compute the pick from its own registers. The top group also tags each edge
with the word's number (modulo 4).

The WR_N logic beside the strobe pads decides one edge ahead. It counts the
words taken so far and lowers ``usb_wr_n`` when the previous edge had
``usb_wr_n`` high and the tag is the oldest word not taken. Right after an
offer it prepares two decisions, one for a refusal (the same word again) and
one for a take (the next word), and ``usb_txe_n`` of that offer's edge
picks between them. This is the one path from an input pad register into
logic, through a single LUT between neighbouring pads (``usb_txe_n`` and
``usb_wr_n`` are two columns apart). A five-bit count of refusals in a row
drops the repeat offer after every 32nd refusal, so a held word's offers
move by one edge and meet the other parity of a ``usb_txe_n`` rhythm. The
interface document gives the bounds that follow (Protocol, rule 8).

===================================  =====================================================
Latency                              Edges
===================================  =====================================================
input pin to engine decision         1 (plain register after the pad register)
engine decision to pin               3 (fabric register beside the pads, pad register)
``usb_rxf_n`` low to ``usb_oe_n``    4
stalled ``usb_rxf_n`` to strobes     4
``usb_txe_n`` refusal to re-offer    4 or more, 2 for a held word (3 after every 32nd
                                     refusal in a row)
===================================  =====================================================

The write rates under the host model's stalls are given in the interface
document. Without stalls a word leaves at every second edge while the engine
has one. A readback's words can leave further apart while they arrive from the
SRAM: its first point leaves four edges after its status word.

The tail report tells the frame store, after a bridge reset, whether the
last word of the frame packet being sent had moved. The ``tx_last`` flag
travels with its word through the stage, the staging register and the top
group's window, and beside the tag of the word on the pins. The WR_N logic
registers the flag of the due word, and from it ``tail_offer``, which is
high after exactly those edges whose ``usb_wr_n`` offered the flagged word.
At the same edge the ``usb_txe_n`` pad register takes that edge's
``usb_txe_n``. At the next edge ``tail_toggle`` flips if the word moved, so
its value is the count of moves modulo 2 from the edge after each move. For
example, a last word offered at edge 20 with ``usb_txe_n`` low flips
``tail_toggle`` at edge 21.

PLL C runs on for two or more edges after ``usb_clk`` stops, until its lock
falls, and at those edges the pads see whatever ``usb_txe_n`` the frozen
bridge holds. A word offered there has not moved. Two registers beside the
strobes therefore sample the ``usb_clk`` pin itself, one at our rising edge
and one at the falling edge after it, and the toggle counts a move only if
the first saw the pin low and the second high, which means the pin rose
between them. The pin reaches them through its input buffer and a routed
delay that the release bounds to 0.4 to 2.6 ns (clock and reset plan,
Crossings). The edge after a move that the toggle needs always comes,
because the PLL makes at least two more.

``rst_bridge`` clears neither ``tail_offer`` nor ``tail_toggle``, and the
``usb_txe_n`` pad register and the pin samples have no reset at all. The
reset clears the WR_N logic, so ``tail_offer`` falls at the first edge in
the reset and ``tail_toggle`` takes the last move with it. From then until
the next packet's last word is offered, which comes only after the frame
store has read the report, the toggle holds still. The flags and the report
are cleared by the frame store's reset alone (``rst_tail``, from
``rst_sram``), so no word of a packet that that reset lost is ever counted.

``host_tail_report`` checks ``tail_toggle`` at every ``clk_bridge`` edge
against the count of last words that the host model saw move up to the edge
before, under random ``usb_txe_n`` stalls. Its clock stops follow the
device. ``usb_clk`` stops, and the bridge clock makes two more rising edges
of PLL C with the bridge chip's ``usb_txe_n`` held, before a bridge reset of
2.3 to 4.4 us. Two stops of each kind are made, after an edge that moved a
last word, after an edge that refused one that the pads offer again at the
second of those edges with ``usb_txe_n`` held low, and one or two edges before
a last word's first offer with ``usb_txe_n`` held low. With the ``usb_clk``
pin samples taken out of the toggle's condition, the test fails at every
stop of the last three kinds.

Table loader
^^^^^^^^^^^^

The table loader is a ``dc_fifo`` of 32 entries of ``table_write_t`` (40
bits, in distributed RAM) from ``clk_bridge`` to ``clk_dp`` and an output
register. Every entry the FIFO delivers appears for one cycle on ``tbl_we``
with ``tbl_write``, one per ``clk_dp`` cycle at most. The loader decodes
nothing. Each table owner decodes the select, and beam 15 means all four
beams. The latency from ``tw_valid`` to ``tbl_we`` is about 5 ``clk_dp``
cycles (Gray pointer synchronizer, RAM read and output register). On the
write side the decoded read pointer is registered after its synchronizer,
so the bridge sees room freed by a read about three ``clk_bridge`` cycles
later, and the Gray decode stays off the bridge's input enable. The full
flag is a register too. Its next value compares the distance between the
write pointer and the next read pointer with 32 and with 31, and the write
accept of the cycle only picks one of the two compares, so the accept does
not pass the subtract. The proof that this equals the earlier form, in which
the accept was added to the write pointer first, is
``formal/fifo/equiv.sh`` (yosys ``equiv_simple`` and ``equiv_induct``, test
``formal_fifo_equiv``). It covers ``dc_fifo`` and ``store_fifo`` against
reference copies of their earlier forms.

The loader's write side takes its reset from ``rst_bridge_tables``, a copy of
``rst_bridge`` that releases in the same cycle (clock and reset plan). The
reset is a term of ``in_ready``, which the parser's load state depends on.
From the single ``rst_bridge`` register that path took 4.5 ns of routing and
missed ``clk_bridge`` by 1.48 ns at grade 7. Since the skid it ends at the
parser's own registers and no longer reaches the receive FIFO.

==============  =====  ==============  ============================================
Port            Dir    Clock           Use
==============  =====  ==============  ============================================
``in_valid``    in     ``clk_bridge``  entry from the bridge
``in_ready``    out    ``clk_bridge``  low while full or while either side is in reset
``in_data``     in     ``clk_bridge``  ``table_write_t``
``in_empty``    out    ``clk_bridge``  every entry written so far has left the FIFO
``tbl_we``      out    ``clk_dp``      one-cycle write strobe
``tbl_write``   out    ``clk_dp``      ``table_write_t``, valid with ``tbl_we``
==============  =====  ==============  ============================================

Register file
^^^^^^^^^^^^^

The register file takes one request at a time. In the cycle it accepts a
request it decodes the address, checks it (address, then scanning, then
value, as the interface document orders them) and applies a write. In the
next cycle it reads the register back into the response, which it then holds
until the bridge takes it. A write to SPI_COMMAND and a read of SPI_READ are
not accepted while the SPI engine is busy, so they wait.

The configuration ``cfg`` is a plain copy of the registers, changed in the
cycle after an accepted write. The top level passes it through ``cfg_cdc`` to
each domain.

Status comes from other domains through the shared crossings.

==================================  ==============  =============================
Input                               Source clock    Crossing
==================================  ==============  =============================
``scanning``                        ``clk_dp``      ``cdc_sync``
``frozen``                          ``clk_sram``    ``cdc_sync``
``link_live``                       ``clk_link``    ``cdc_sync``
``link_ready``                      ``clk_link``    ``cdc_sync``
``train_done``                      ``clk_link``    ``cdc_sync``
``train_error``                     ``clk_link``    ``cdc_sync``
``pll_lock[1:0]`` (A, B)            asynchronous    ``cdc_sync``
``early_line``                      ``clk_dp``      ``pulse_cdc``, sets a flag
``extra_line``                      ``clk_dp``      ``pulse_cdc``, sets a flag
``short_frame``                     ``clk_dp``      ``pulse_cdc``, sets a flag
``delay_clamp``                     ``clk_dp``      ``pulse_cdc``, sets a flag
``link_clock_lost``                 ``clk_link``    ``pulse_cdc`` flag, ``count_cdc`` count
``link_slip``                       ``clk_link``    ``pulse_cdc`` flag, ``count_cdc`` count
``link_window_error``               ``clk_link``    ``pulse_cdc``, sets a flag
``bad_packet``                      ``clk_bridge``  ``pulse_cdc``, sets a flag
``frame_count``, ``dropped_count``  ``clk_sram``    ``cfg_cdc``, 32 bits each
``link_frame_position``             ``clk_link``    ``cfg_cdc``, 16 bits
``train_start`` (output)            ``clk_ctrl``    ``pulse_cdc`` to ``clk_link``
==================================  ==============  =============================

Events closer than three ``clk_ctrl`` cycles merge in ``pulse_cdc``, which
is harmless for sticky flags. Counts must be exact, so none is made from
pulses. FRAME_COUNT and DROPPED_COUNT are the frame store's own counters
carried by ``cfg_cdc``, and the link counts of LINK_COUNT are counted in
``clk_link`` by ``count_cdc``, one per link and kind, and read as they arrive.
FRAME_DROPPED is set whenever the synchronized dropped count changes.
``link_ready`` is a register per link in ``rx_top``, set while the link's
``state_code`` is 8 (run), and reads as LINK_STATUS bits 31:28. Each bit is
a level of its own link, so the four need no common capture.

Converter SPI
"""""""""""""

Each bit takes four ``clk_ctrl`` cycles: data changes with the falling edge of
``adc_sclk`` in the first, and ``adc_sclk`` is high in the third and fourth,
where read data is taken. The chip selects fall one bit time before the first
clock edge and rise one bit time after the last. For a read, ``adc_sdio`` is
released after the rising edge of the 16th bit, and the converter drives the
byte from the following falling edge. A transaction takes 26 bit times,
2.1 us.

Sequencer
^^^^^^^^^

The sequencer decides, for every line sync, whether it starts a line and of
which transmit, and it frames lines into frames. It runs in ``clk_dp`` with
the slot phase from the slot timer.

========================  =====  ======================================================================
Port                      Dir    Use
========================  =====  ======================================================================
``line_sync``             in     pin, I/O register
``frame_sync``            in     pin, I/O register
``slot_phase``            in     0 to FOLD - 1 from the slot timer
``cfg``                   in     ``scan_enable``, ``freeze``, ``transmits_per_frame``, ``conv_latency``,
                                 ``samples_per_line``, ``lag_d``
``cfg_valid``             in     ``cfg`` holds the registers' value, low from ``rst_dp`` until ``cfg_cdc``
                                 has delivered it
``pipe_busy``             in     OR of the datapath units' ``busy``
``live[3:0]``             in     link live levels
``delay_clamp``           in     beamformer clamp event
``store_frozen``          in     frame store's frozen level (``clk_sram``), synchronized here
``rst_sram``              in     frame store reset, synchronized here
``line_start``            out    high in the ``slot_first`` cycle of the slot of sample 0
``line_tx[5:0]``          out    transmit of the line, valid from ``line_start`` to the next one
``frame_start``           out    with the ``line_start`` of transmit 0
``frame_first``           out    first-frame flag of the frame, valid with ``frame_start``
``frame_done``            out    one cycle, once the datapath is idle after the frame's last line
``frame_blanked[3:0]``    out    converters not live in an input slot of some line of the frame, with
                                 ``frame_done``
``frame_errors[31:0]``    out    error flags of the frame, valid with ``frame_done``
``frame_cut``             out    one cycle, the frame in progress is abandoned
``freeze``                out    one cycle, the freeze marker
``unfreeze``              out    one cycle, the unfreeze marker
``scanning``              out    level
``frozen``                out    acquisition stopped by freeze
``early_line``            out    one-cycle error event
``extra_line``            out    one-cycle error event
``short_frame``           out    one-cycle error event
========================  =====  ======================================================================

Capture and delay
"""""""""""""""""

The transmit controller launches the syncs on an encode edge, which falls
4.17 ns into the first cycle of a slot. The pad flops sample every cycle, and
the sequencer keeps the sample taken at the edge that starts the last phase
of the slot (phase 2 at fold 3), 12.5 ns after the launch and 12.5 ns before
the next one. The pin and bank plan adds the clock tree delay to this in its
sync budget. A line
sync is a rising edge of these per-slot samples, and the frame sync sampled in
the same slot goes with it. The event enters a delay line of one bit per
slot, which shifts at the end of every slot. The previous slot's sample
(``line_level``) has no reset, so an edge is found against the real level of
the pin even in the first slot after a datapath reset (see below).

Sample 0 of a line launched in slot s is presented by the links in slot
s + L, with L = CONV_LATENCY + LINK_LATENCY_SLOTS (24 at the default of 16).
At grade 7 the gearbox hands it to the datapath one slot later, so there L
counts one slot more (25 at the default).
The capture puts the event into tap 0 at the end of slot s, and ``line_start``
is registered, so the decision reads tap L - 2 in the last cycle of slot
s + L - 1. The decision reaches every link's line start copy and the
sequencer's own enables, and the links sit at the edges of the die, so most
of it is made one cycle early. In phase 1 we read the tap and work out the
state that the sequencer's registers will hold in phase 2, which is exact
because no line decision falls in phase 1. The tap is read from a register
loaded in the cycle before, which takes tap L - 3 at a slot end because the
line shifts there. The outcomes are registered with
everything but the slot end and the registered ``pipe_busy``, which are
combined with them in phase 2 by one LUT. For the line start that LUT is
repeated at each link's line start copy: the sequencer sends
``line_armed`` (the registered outcome and not ``pipe_busy``), and each copy
ANDs it with the slot end of its own link's slot phase copy, which holds the
same value as the sequencer's. A simulation check compares each
outcome with the one made from the phase 2 state and stops the simulation
on a difference. It skips the cycle after a change of TRANSMITS_PER_FRAME,
which is refused while scanning.

=====================  ===========  ==================================================
Slot                   Phase        What happens
=====================  ===========  ==================================================
s                      0            controller launches ``LINE_SYNC``
s                      2            pad flop holds the level of the edge starting phase
                                    2, delay line shifts at the end of the cycle
s + 1 to s + L - 1                  event moves one tap per slot
s + L - 1              1            tap L - 2 read, outcome registered without busy
s + L - 1              2            decision with slot end and ``pipe_busy``
s + L                  0            ``line_start`` (and ``frame_start``)
=====================  ===========  ==================================================

The delay line is 38 taps long at grade 8 and 39 at grade 7, enough for
CONV_LATENCY up to 31.

Outcome of a line sync
""""""""""""""""""""""

The decision applies the first rule that matches, in this order.

=====  =====================================================================  ============================
Order  Condition                                                              Outcome
=====  =====================================================================  ============================
1      scan disabled, frozen, or waiting for the first frame sync and no      ignored, no flag
       frame sync with this line sync
2      previous line busy                                                     ignored, ``early_line``
3      frame sync, a frame in progress with fewer than T transmits            ``frame_cut``,
                                                                              ``short_frame``, then 4
4      frame sync                                                             frame starts at t = 0,
                                                                              unless a freeze is pending
5      frame in progress with fewer than T transmits                          line of transmit t + 1
6      otherwise (T transmits done, no frame sync)                            ignored, ``extra_line``
=====  =====================================================================  ============================

The previous line counts as busy while ``pipe_busy`` is high and for 4 slots
after every ``line_start``, which covers the units' delay in raising
``busy``. ``pipe_busy`` is the OR of the beamformer's, the chains' and the
acquisition packer's ``busy``, which come from all over the die, so the
sequencer registers it before any logic. When T transmits have started, the
frame completes once the line is no longer busy: ``frame_done`` is then high
for one cycle, with the blanked converters and the frame's error flags. A cut
and the next frame's start can come from one decision. ``frame_cut`` and
``frame_start`` are then high in the same cycle, and the cut belongs to the
earlier frame.

The blanked converters are collected only over the input window of each
line, the N + D slots from its ``line_start``, and not while the pipeline
drains after it. The sequencer counts the window itself from
``samples_per_line`` and ``lag_d``. ``live`` comes through a register beside
each link, so slot j of the line shows in cycles 1 + jF to (j + 1)F after
``line_start``, and the window is taken one cycle late to match. A converter
whose first blanked sample is N + D - 1 is flagged and one whose first
blanked sample is N + D is not (unit test ``host_seq_blank_window``, both
folds).

=========================================  =====================================
From                                       To, ``clk_dp`` cycles
=========================================  =====================================
last unit's ``busy`` low                   ``frame_done`` or ``frame_cut`` after
                                           2 to 3 (the register adds one)
``line_start``                             busy for at least 4 slots (guard)
=========================================  =====================================

The error flags of a frame are: bit 0 an early line sync during the frame,
bit 1 the frame began by cutting the previous one short, bit 2 a delay clamp
during the frame, bit 3 an extra line sync between the previous frame's end
and this frame's start. An early line sync while no frame is in progress is
also carried into the next frame's bit 0.

Scan enable, freeze and first frame
"""""""""""""""""""""""""""""""""""

When ``scan_enable`` rises, the sequencer waits for a frame sync and the
first-frame flag is set. When it falls, line syncs are ignored at once, and a
frame in progress is ended when its line is no longer busy: with
``frame_done`` if all T transmits had started, otherwise with ``frame_cut``
(no ``short_frame``). ``scanning`` is high while ``scan_enable`` is set, a
frame is in progress or the line is busy.

A freeze follows the ownership chapter's rules 6 and 9. Once ``cfg.freeze``
has been seen, the freeze is pending and cannot be withdrawn. It takes effect
at the next frame boundary: after ``frame_done`` or ``frame_cut``, at a frame
sync (which then starts no frame), or at once if no frame is in progress.
Then ``frozen`` is set and ``freeze`` is pulsed, behind the frame's last
event. Unfreeze waits until ``cfg.freeze`` is low and the synchronized
``store_frozen`` is high, pulses ``unfreeze``, and releases acquisition only
when ``store_frozen`` has fallen again, because the store holds the unfreeze
back while a readback runs. Acquisition then waits for the next frame sync,
with the first-frame flag set. If the frame store is reset during a freeze,
the sequencer stops waiting for ``store_frozen`` to rise.

The first-frame flag is set by reset, by a rising ``scan_enable`` and by the
release after unfreeze, and cleared by ``frame_done``. A cut frame leaves it
set. ``frame_first`` gives its value at ``frame_start``.

Datapath reset
""""""""""""""

``rst_dp`` clears the sequencer but not the frame store, whose frozen state
lives in ``clk_sram``. Outside a reset the store is frozen only while the
sequencer is, so the sequencer sets ``frozen`` whenever the synchronized
``store_frozen`` is high and it is not. After a reset this takes the freeze
back from the store within three cycles, and the two agree again. We wait
for ``cfg_valid`` and those three cycles before acting on ``cfg.freeze``,
because the configuration copy in ``clk_dp`` reads as zero until
``cfg_cdc`` has carried the registers across again. Without that wait a
reset value of ``freeze`` would unfreeze a store that the host still wants
frozen.

=============================================  =================================================
Reset while                                    Outcome
=============================================  =================================================
frozen, FREEZE still set                       frozen again, no second freeze marker, line syncs
                                               ignored until FREEZE is cleared, then one
                                               unfreeze and a first frame at the next frame sync
frozen, FREEZE cleared during the reset        one unfreeze once ``cfg_valid`` is high, then a
                                               first frame at the next frame sync
unfreeze sent, store still frozen by a         frozen again and the unfreeze is sent a second
readback                                       time, and acquisition restarts once the store has
                                               thawed. The store takes the first unfreeze and
                                               ignores the second, which its rule 10 check
                                               reports in simulation
freeze pending in a frame                      the frame is lost; the freeze takes effect once
                                               ``cfg_valid`` is high if FREEZE is still set
=============================================  =================================================

No frame start reaches a frozen store in any of these cases, which the unit
test ``host_seq_dp_reset`` checks together with the markers above.

A reset can also end while the syncs are high on the pins. ``line_level``
goes on taking the pad sample at every slot end during the reset, because
the slot phase runs on through it, and the pad flops are not reset either.
The first slot end after the reset therefore sees a rising edge only if the
sample of the slot before was low. A pulse is taken in its own slot if the
reset has ended by the clk_dp edge that starts the last phase of its launch
slot, the edge whose pad sample we keep. If that edge falls inside the
reset, the pulse is ignored without a flag, and no later slot takes it for
an edge. The sequencer waits for a frame sync after every reset, so the
other line syncs of that frame are ignored as well. The frame is lost, with
no packet and no frame number, and the next frame sync starts a first frame.
Had ``line_level`` been reset to 0, a pulse still high after the reset would
read as a rising edge one slot after its launch, and the frame would start a
conversion late and be wrong in many words.

The table gives the outcome for each clk_dp edge at which the reset can end,
counted from the encode edge that launches the syncs, for a pulse held for
two encode periods (the testbench's pulse is high from 1 to 51 ns).

=========================================  =========  =========  =================================
``rst_dp`` ends at the clk_dp edge         FOLD 3     FOLD 2     Outcome
=========================================  =========  =========  =================================
last one before the launch                 -4.17 ns   -4.17 ns   frame starts, a first frame
first one after the launch                 4.17 ns    8.33 ns    frame starts, a first frame
starting the launch slot's last phase      12.50 ns   8.33 ns    frame starts, a first frame
next one                                   20.83 ns   20.83 ns   frame lost, no flag
starting the next slot's last phase        37.50 ns   33.33 ns   frame lost, no flag
last one before the pulse falls            45.83 ns   45.83 ns   frame lost, no flag
first one after the pulse falls            54.17 ns   58.33 ns   frame lost, no flag
=========================================  =========  =========  =================================

The top-level case ``ctrl_reset_sync`` ends a datapath reset at each of these
edges, at both folds.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

Out-of-context place and route at grade 8, from the run records: the bridge
from ``runs/ooc-bridge-1.md`` (commit 2205962), the others from ``runs/ooc-host-5.md`` (commit
64a9bab, ``tests/unit/host/smoke/ooc.sh``). The bridge figures include its
three handshake crossings and the pin engine, the register file figures its
fourteen event crossings and three multi-bit crossings. LUT4 is nextpnr's
count of logic cells (TRELLIS_COMB), which includes carry and RAM write
cells.

==================  ======  =====  =======  ======  ==================================
Unit                LUT4    FF     DPR16X4  DP16KD  Fmax, seeds 1 and 2 (target)
==================  ======  =====  =======  ======  ==================================
``bridge``          1,360   985    24       0       154.9, 161.5 MHz (133 MHz)
``regs``            1,299   880    0        0       146.1, 154.4 MHz (67 MHz)
``sequencer``       186     152    0        0       211.5, 218.3 MHz (160 MHz)
``table_loader``    227     134    20       0       154.1 MHz ``clk_bridge``, 253.0 MHz
                                                    ``clk_dp``, seed 1 (133, 160 MHz)
==================  ======  =====  =======  ======  ==================================

The host units use no block RAM or multiplier, against the requirements'
estimate of 3,500 LUTs and 8 EBR for this group, because the frame and
readback FIFOs belong to the frame store. The bridge row includes the pin
engine, with its pad registers as plain flip-flops, because the
out-of-context flow cannot place the I/O primitives.

In the whole design (grade 8, seed 2) the previous pin engine reached
58.7 MHz on ``clk_bridge``, limited by a 17 ns path from the packet FIFO
through the engine's next state into a data pad register. With the engine
above no ``clk_bridge`` worst path touches a pad. The clock then reached
94 to 101 MHz over five runs, limited by the parser and the output
multiplexer, where the far ends' FIFO flags, resets and the readback reply
RAM output enter the reply queue and packet logic. The run record
``runs/pnr-bridge-1.md`` lists every run.

Smoke tests
^^^^^^^^^^^

``tests/unit/host/smoke/run.sh`` builds four Verilator testbenches. The bridge
test connects the host model, the bridge, the table loader, the register file
and a stand-in for the frame store's two streams, and checks register
defaults, range checks, refusal while scanning, a table load word by word,
bad packets with resynchronization, readback refusals and data, SPI write and
read against a converter stand-in, and 40 pipelined reads mixed with six
frame packets under random ``usb_txe_n`` stalls and ``usb_rxf_n`` gaps. The
host model checks the pin rules 5, 7 and 8 of the interface document at every
edge. The pin engine test drives ``usb_txe_n`` and ``usb_rxf_n`` by script
and compares the strobes, the bus drive and the words moved at every edge
with the two tables of the interface document. The rhythm test runs the pin
engine against ``usb_txe_n`` patterns repeated from reset (``01``, ``011``,
``0011``, ``00111``, one low edge in 2 to 32, 63 and 64 edges and others),
some after 200 to 263 high edges that leave the refusal count anywhere, and
needs every word taken once, in order, with no two takes further apart than
the bounds of rule 8. The sequencer test checks
the latency of 24 slots, each outcome of the table above, blanked
converters, freeze with the store's markers, unfreeze and scan disable.

Outcomes on the real pins
^^^^^^^^^^^^^^^^^^^^^^^^^

The control cases run ``rx_top`` on its pins in the top-level testbench, with
the models of the host, the converters and their SPI ports, the SRAM and the
transmit controller, and compare every frame packet and readback word with the
model. Below is the outcome each case expects. We took every outcome from the
interface document and the clock and reset plan before writing the case, and
where they leave a detail open we name the reading that the case checks. Unless
a row says otherwise, cases use short frames (N = 512, T = 2, D from the
tables) and a line sync every 840 encode cycles (21 us, of which the line's
640 input samples take 16 us). Every case loads only the delay knots that its
lines read. The cases are in
``tests/cases/ctrl_*.json`` and run in CI at both folds from
``tests/list.d/top_ctrl.list``, the FOLD 2 rows under the case's name with
``_f2`` added.

Normal operation
""""""""""""""""

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - Stimulus
     - Outcome
   * - ``ctrl_average_spi``
     - AVG_WEIGHT 5 over five frames. SPI writes to all four converters and
       to single ones, two writes sent back to back, reads from converters 2
       and 3, a read while scanning, a mask of 0 and a read with two chip
       selects.
     - The first frame of the scan is written unmodified and the next four
       are blended with w = 5, every packet bit-exact. Each transaction has
       24 SCLK periods of 80 ns, lowers only the chip selects of its mask and
       sends MSB first. SPI_READ holds the byte the converter sent. The second
       of two back-to-back writes starts only after the first has ended. The
       two bad commands get status 2 and make no transaction.
   * - ``ctrl_bridge_clock``
     - ``usb_clk`` 150 ppm fast through setup and two frames, then 150 ppm
       slow. After the table loads the host holds ``usb_txe_n`` high at 30%
       of edges for 1 to 6 edges and for 300 edges at 0.2% of edges, and
       leaves gaps in ``usb_rxf_n`` at 20% of edges.
     - Four frames and the I/Q readback bit-exact, no pin rule broken,
       DROPPED_COUNT 0.
   * - ``ctrl_probe_reload``
     - Two frames with the tables of one probe, then SCAN_ENABLE cleared,
       the delay knots, apodization, bandpass, cosine, sine and low-pass
       tables and LOG_OFFSET of a second probe (7.5 MHz, 0.2 mm pitch,
       f-number 1.5) loaded, and SCAN_ENABLE set again.
     - STATUS.SCANNING falls once the datapath is idle, every load is
       answered with status 0, and the two frames after the reload are
       bit-exact with the second probe's tables, the first of them a first
       frame.
   * - ``ctrl_log_frame``
     - N = 256, T = 2, D = 20, a line sync every 476 encode cycles.
       LOG_OFFSET written 900 so that it reaches ``clk_dp`` 100 encode
       cycles after frame 0's frame sync, inside transmit 0's line, and
       LOG_SCALE written 3,000 the same way in frame 1.
     - Every line of frames 0 and 1 carries the values in force at their
       frame start, frames 1 and 2 take the new ones, and all three packets
       are bit-exact. The testbench checks that each write reached
       ``clk_dp`` 50 to 100 encode cycles after its frame start.
   * - ``ctrl_log_line``
     - As ``ctrl_log_frame`` with T = 1, each write reaching ``clk_dp``
       about 8 encode cycles after the frame's only line start.
     - The same, with each write checked to arrive 2 to 20 encode cycles
       after the frame start.

The testbench delays the image's bridge outputs by 1 ns on their way to the
host model, for the pads and the board. Without it an edge of PLL C's output
a picosecond ahead of ``usb_clk``, which the off-nominal clock gives in
simulation, would show the host the next cycle's strobes.

Errors
""""""

``ctrl_host_errors`` sends these malformed and truncated packets while not
scanning. Each bad header gets one response of status 3 whose type field and
data come from the offending word.

=======================================================  ==========================================
Words sent                                               Replies
=======================================================  ==========================================
``5B100002``, ``19``, ``12345``, a read of LOG_SCALE     status 3, type 1, data ``5B100002``; then
                                                         the read
``5A700001``, a read of LOG_OFFSET                       status 3, type 7; then the read
``5A100003``, ``19``, ``1234``, a read of LOG_SCALE      status 3, type 1; then the read
``5A700000``, ``5A900001``, a read of LOG_SCALE          one status 3 (type 7) for both, because the
                                                         second comes while resynchronizing; then
                                                         the read
``5A300002``, a read of LOG_SCALE                        status 3, type 3; then the read
``5A100002``, ``19``, then a read of LOG_SCALE           the read's header is the write's data,
(truncated write)                                        out of range: status 2, LOG_SCALE kept;
                                                         the read's ``19`` is a bad header: status
                                                         3, type 0, data ``19``; then the next read
=======================================================  ==========================================

ERROR_FLAGS.BAD_PACKET is set after the first of them and clears when 1 is
written to it. While the first frame of the scan is being acquired the same
case sends the commands below.

=========================================================  ====================================
Command while scanning                                     Reply
=========================================================  ====================================
write LAG_D, TRANSMITS_PER_FRAME                           status 1, register unchanged
write SAMPLES_PER_LINE 5,000 (also out of range)           status 1, scanning is checked first
write to 0x0077, write to ID                               status 2, the address comes first
write AVG_WEIGHT 17                                        status 2
bandpass load carrying the low-pass coefficients           status 1, 0 entries written, later
                                                           frames bit-exact with the old table
load of table kind 7                                       status 1, scanning comes first
readback of 128 points                                     status 4 from the frame store
readback with first + count beyond 262,144                 status 2 from the bridge
table load sent right behind the write that sets           status 1
SCAN_ENABLE, after a stop
=========================================================  ====================================

Freeze during readback: after a frame the host sets FREEZE, waits for
STATUS.FROZEN, asks for line 0 of the kept I/Q frame, stops reading for
30 us, and sends a CONTROL write that clears FREEZE right behind the request.
The readback returns the kept frame bit-exact, the write is answered after
it, STATUS.FROZEN falls after the readback packet, and the next frame sync
starts a first frame.

``ctrl_sync_errors`` gives the sequencer's outcomes at the sync pins.

=====  ====================================================  ===============================================
Frame  Transmit controller                                   Outcome
=====  ====================================================  ===============================================
0      normal                                                packet, flags 0
1      a second line sync 2.5 us after transmit 0's          ignored, EARLY_LINE, packet flags bit 0
2      one more line sync a period after transmit 1, no      ignored, EXTRA_LINE
       frame sync
3      normal                                                packet flags bit 3
4      no line sync for transmit 1                           cut by the next frame sync, SHORT_FRAME, no
                                                             packet, no frame number
5      normal                                                packet flags bit 1
6      both line syncs without the frame sync                both ignored as extra lines, EXTRA_LINE, no
                                                             frame
7      normal                                                packet flags bit 3
8      SCAN_ENABLE cleared 2 us into transmit 0              cut once its line is done, no SHORT_FRAME, no
                                                             packet
9      after SCAN_ENABLE is set again                        first frame, flags 0
=====  ====================================================  ===============================================

Each ERROR_FLAGS bit is read as set after its event and cleared by writing 1
to it. At the end FRAME_COUNT is 7 and DROPPED_COUNT 0, and the I/Q readback
returns frame 9.

Domain resets
"""""""""""""

The top level has one reset pin, so a case resets one domain by forcing the
asynchronous input of that domain's ``reset_sync`` in ``clock_reset`` (for
the word domain of link k, ``u_rst_word`` in the link), mostly for 1 or 2 us.
The synchronizer then asserts the reset at once and releases it in its own
clock, as for the board reset. The lock of PLL A would reset two domains at
once (the link and datapath), so the cases do not use the PLL locks. Every transfer named under "first cycle" is on the pins
in the first cycle of the domain's clock after its reset ends: a line and
frame sync seen by the sequencer's first cycle out of reset, or a host word
offered at the first ``usb_clk`` edge after the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Reset
     - When
     - Outcome and first cycle
   * - ``rst_dp``
     - 5 us into transmit 1 of frame 1, held until the first ``clk_dp`` edge
       after the encode edge that launches frame 2's syncs, 4.17 ns after it
       at grade 8 and 8.33 ns at grade 7 (``ctrl_reset_dp``). The
       sequencer's first slot end after the reset is then the one of the
       syncs' own slot, at both grades.
     - Frame 1 is lost, with no packet and no frame number. The sequencer
       returns to not scanning and starts again as after a rising
       SCAN_ENABLE once ``cfg_cdc`` has brought the configuration back, well
       inside the 24-slot sync delay. The syncs of frame 2, on the pins in
       the first cycle after the reset, start frame 2, which is a first frame
       and bit-exact with the tables loaded before the reset (the clock and
       reset plan keeps them). Frame numbers go on from frame 0.
       ERROR_FLAGS, cleared during frame 1, reads 0 after frame 2.
   * - ``rst_ctrl``
     - after frame 3, with a read of LOG_OFFSET waiting at the register file
       and an SPI write on the bus (``ctrl_reset_dp``)
     - The waiting read is answered once, from the reset register file
       (0). The SPI write stops with every chip select high before its
       24th clock. Every register reads its reset value, so scanning stops.
       A write of LOG_SCALE offered in the first cycle is answered after the
       read. The host writes the registers again and sets SCAN_ENABLE, and
       frame 4 is a first frame, bit-exact.
   * - ``rst_sram``
     - during transmit 1 of frame 2, while the host has stopped reading in
       the middle of frame 1's packet (``ctrl_reset_store``)
     - Frame 1's packet keeps its stated length, its words after the reset
       are zero. Frame 2 is lost. A readback offered in the first cycle gets
       status 4, since no I/Q frame has completed since the reset.
       FRAME_COUNT and DROPPED_COUNT read 0, and frame 3 is a first frame
       with frame number 1.
   * - ``rst_bridge``
     - in the middle of frame 4's packet, with SRAM reads of the packet
       still to come and a read of LOG_SCALE waiting at the register file
       (``ctrl_reset_store``)
     - The packet is cut off and the host resynchronizes on the next header.
       The waiting read gets no reply. A read of LOG_OFFSET offered in the
       first cycle is answered with the value written before the reset.
       Frame 4 is offered again and arrives whole and bit-exact, with its own
       frame number.
   * - ``rst_sram``
     - while frozen after frame 5, with the host stopped 40 words into a
       readback packet (``ctrl_reset_store``)
     - The readback packet keeps its stated length, status 0, with the
       points read before the reset and zero words after them.
       STATUS.FROZEN falls with the store's reset. Once the host clears
       FREEZE, frame 6 is a first frame with frame number 1.
   * - ``rst_bridge``
     - after the last SRAM read of frame 1's packet, the host having stopped
       reading at the start of the packet (``ctrl_reset_bridge_tail``)
     - As above: frame 1's last word has not moved, so frame 1 returns to
       FULL and is offered again whole.
   * - ``rst_dp``
     - while frozen after frame 5 (``ctrl_reset_dp``)
     - The freeze holds: STATUS.FROZEN stays set, a readback of the kept I/Q
       frame is bit-exact, and the line syncs of frame 6, sent with FREEZE
       still set, make no frame. After FREEZE is cleared, frame 7 is a first
       frame, bit-exact.
   * - ``rst_dp``
     - while frozen after frame 1, with FREEZE cleared by the host while the
       reset is still asserted (``ctrl_reset_dp_frozen``)
     - A readback during the reset is bit-exact. After the reset the frame
       store unfreezes (STATUS.FROZEN falls), and frame 2 is a first frame,
       bit-exact.
   * - ``rst_word[k]``
     - for k = 0 to 3 in turn, 18 us after a line sync, in the gap between
       two lines, each reset in a different gap (``ctrl_reset_link``)
     - Converter k is blanked at once. The link sees its FIFO run dry while
       the DCO keeps running, which is a slip, so it restarts without waiting
       for the DCO (the DCO has been steady all along). The restart, phase
       measurement and FCO alignment take a few microseconds, more than the
       3.6 us left to the next line start, so the next line is zero in the
       converter's eight channels and the link rejoins at the line start
       after it. The header's blanked field has bit k in the frames of the
       blanked lines, and the other 24 channels stay bit-exact.
   * - ``rst_link``
     - after frame 4, 18 us after its last line sync (``ctrl_reset_link``)
     - All 32 channels are blanked while the slot timer finds the encode
       phase and every link aligns again, without new training. The links
       go live at the first line start after that, which is that of frame 5,
       sent 60 us later. Frame 5 is bit-exact with no converter blanked.
   * - ``rst_dp``
     - between frames, ending at each of the seven clk_dp edges of the table
       under Datapath reset in turn, after a frame 0 with an early line sync
       (``ctrl_reset_sync``, at both folds)
     - The first three start the frame of the syncs, a first frame and
       bit-exact. After the other four that frame leaves no packet, and the
       next one is a first frame, bit-exact. ERROR_FLAGS reads EARLY_LINE
       after frame 0 and, once cleared, 0 after each reset, although the
       early-line crossing's toggle is high when the first reset clears it.
   * - ``rst_link``
     - between frames, after the last of the resets above
       (``ctrl_reset_sync``)
     - The next frame, sent 60 us after the reset, is bit-exact with no
       converter blanked. ERROR_FLAGS still reads 0, and at the end
       FRAME_COUNT is 9 and DROPPED_COUNT 0.

In every case the testbench also checks at each clock edge that no port
accepts a transfer while the logic behind it is in reset
(``tests/top/reset_checks.sv``). The bridge strobes must be high at every
``usb_clk`` edge in ``rst_bridge``, the SRAM deselected while the frame store
is in reset, every chip select high in ``rst_ctrl``, no line start or table
write in ``rst_dp``, and no link live in its own reset. No handshake crossing
(register request and response, readback request) moves a transfer and no
dual-clock FIFO (table, acquisition, frame packet, readback, the four link
FIFOs) is written or read while the reset of either of its sides is
asserted.
