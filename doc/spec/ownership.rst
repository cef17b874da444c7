Frame buffer ownership
----------------------

The frame store in ``clk_sram`` owns the two ping-pong frame buffers and the
two I/Q buffers. Three parties change their state: the acquisition stream,
whose frame start, frame end and cut markers arrive through the acquisition
FIFO in order with the pixel words; the bridge reader, which asks for a frame
at the start of every frame packet and hands the buffer back at its end; and
the host, which freezes, unfreezes and asks for an I/Q readback. All changes
go through one ownership table in the frame store, so the store is the only
place that decides who owns a buffer.

Each frame buffer is FREE, WRITING, FULL or READING. A FULL or READING buffer
carries the frame number that goes into the frame header (the count of frames
completed since reset). One I/Q buffer is the capture target and the other
holds the last complete I/Q frame.

In normal operation with the host keeping up, the buffers alternate. Frame 1
is written into buffer 0, which becomes FULL when frame 1 completes. Frame 2
goes into buffer 1 while the reader takes buffer 0 (READING) and sends it.
Once the bridge has put the packet's last word on its pins, buffer 0 is FREE
again and is taken by frame 3.

The rules below were decided where the specification's "Frame buffer
ownership" section is silent, and checked with two Murphi models. The RTL and
the tests cite them by number.

Protocol rules
^^^^^^^^^^^^^^

1. At frame start the writer takes a FREE buffer. With both FREE it may take
   either.
2. If no buffer is FREE, the writer takes a FULL one and increments the
   dropped-frame count. With both FULL it takes the one with the lower frame
   number, so the older frame is the one lost.
3. A read start is a request that the store answers. The store grants the
   newest FULL buffer and makes it READING. If the other buffer is also FULL,
   it is released to FREE and counted as dropped. With no FULL buffer the
   answer is "no frame" and the reader asks again later. The reader never
   picks a buffer from a status it has sampled.
4. A completed frame makes its buffer FULL and gets the next frame number. A
   frame cut short makes its buffer FREE and uses no number. A read end makes
   the READING buffer FREE.
5. The capture target and the last complete I/Q buffer always differ. They
   swap only when a frame completes. A frame cut short leaves both unchanged,
   so the next frame captures over the torn one.
6. Freeze is applied by the sequencer at the next frame boundary: when the
   frame in progress completes, at the frame sync that cuts it short, or at
   once if no frame is in progress. The sequencer then sends a freeze marker
   down the acquisition FIFO behind the last data of that frame, and the
   store sets ``STATUS.FROZEN`` when the marker arrives. A freeze that has
   been asked for cannot be withdrawn before it takes effect.
7. The store sets the first-frame flag at reset and at unfreeze. Each frame
   start latches it into that frame (average written unmodified, header flag
   set). Only a completed frame clears it.
8. An I/Q readback is accepted only while ``STATUS.FROZEN`` is set and an I/Q
   frame has completed since reset. Otherwise it is refused with status 4.
   An accepted readback reads the last complete I/Q buffer and holds it until
   the readback packet ends.
9. Unfreeze is executed by the frame store, not the sequencer. It waits until
   ``STATUS.FROZEN`` is set, clears it, sets the first-frame flag and only
   then releases the sequencer, which starts again at the next frame sync.
   Host commands execute one at a time, so an unfreeze behind a readback
   waits for the readback packet to end.
10. Any other message is an error that these rules make impossible: a frame
    end or cut with no WRITING buffer, a frame start while one is WRITING, a
    read end for a buffer that is not READING, a freeze marker inside a frame,
    an unfreeze while not frozen. The RTL asserts on each of them in
    simulation.

Pipeline rules
^^^^^^^^^^^^^^

The frame store is pipelined. A write reaches DQ some cycles after it is
commanded, and a table decision (frame start, read start, read end) samples
the table in cycle n and commits at the end of cycle n + 1. The models use
the shortest such pipeline, in which a write commanded in cycle n drives DQ
in cycle n + 2. The RTL's is longer (frame store chapter), but the rules
below are stated against pipeline events, not cycle counts, so they carry
over. The specification states no stall or bypass for this pipeline, so we
decided the following.

11. End and cut markers take a command slot and travel the SRAM command
    pipeline behind the frame's last write. The table update is made in the
    cycle the marker reaches the DQ stage, so no write to a buffer is in
    flight when it becomes FULL or FREE.
12. A frame start is not decided while an end or cut marker is in the command
    pipeline.
13. The table has one decision slot. No decision is taken in a cycle in which
    another is taken or is waiting for its commit. The order of priority is
    frame start, read end, read start. A loser waits, which costs at most two
    cycles.
14. The first pixel word of a frame is not commanded until the frame start
    has committed and loaded the write buffer register.
15. A read end is raised only once the host has the packet's last word. In
    normal operation that is when the bridge takes the word from the packet
    FIFO, which it does only when every word of the packet has left its
    pins. A bridge reset before the take returns the buffer to FULL, and the
    frame is offered again, even if a newer frame was dropped while it was
    READING, unless the last word had already moved at the pins. Then the
    buffer becomes FREE. The take and the move are reported to the store
    across clocks, so once the packet's last SRAM read has been commanded,
    the store keeps the buffer READING until the bridge reset has ended and
    then makes it FREE or FULL from the reports. All reads of the packet
    have been commanded long before, so no write can reach the freed buffer
    ahead of them.
16. The reader's decision sees a frame-complete update from the cycle after
    the marker reaches DQ. A request that misses it by a cycle gets "no frame"
    (or the older FULL frame) and the next request finds the new one.

In the RTL a marker is decided six cycles after the last write command
(rule 11), a second marker two cycles after the first (rule 13), and the
first word of a frame two cycles after its start (rule 14). A cut followed
at once by the next frame's start therefore holds the acquisition stream for
at most nine cycles, 67.5 ns, against the 22.6 us of each transmit period
outside the receive window.

Models
^^^^^^

Both models are in ``formal/murphi`` and run with ``make model`` (rumur, two
threads). The message model has every message of the protocol and lets them
interleave freely: the acquisition FIFO is three markers deep, the reader and
the host each have one request outstanding. A bridge reset may strike while a
grant is on its way to the reader or while the reader is in a packet, up to
the take of its last word. The swap pipeline model has the frame store cycle
by cycle with the two-stage command pipeline, the three decisions, the table
and two words per frame, and an arbiter that may give the SRAM slot to either
stream whenever both want it. Its bridge takes the packet's last word at any
time after that word has entered the packet FIFO, and a bridge reset may
strike at any time before the take.

Frame numbers are kept finite by renaming the live numbers to 0, 1, 2 and so
on after every step, keeping their order. Only order and equality are
checked, so the renaming loses nothing.

Both models check the following.

============================  ============================================================
Property                      Check
============================  ============================================================
Ownership                     at most one WRITING and one READING buffer, the writer and
                              reader registers match the table, the writer never writes
                              the buffer being read
Data                          a delivered frame holds exactly the frame number in its
                              header and is complete when granted and when the bridge
                              takes its last word
Order                         delivered frame numbers increase, and no frame older than a
                              dropped one is granted, unless a bridge reset returned it
                              to FULL
Bridge reset                  the buffer of an aborted packet is still held, so the frame
                              is never lost
Pipeline                      no write lands in, or is in flight to, a FULL or READING
                              buffer (pipeline model)
Freeze and readback           a readback returns the last complete I/Q frame, the capture
                              target is never the kept buffer, the store writes nothing
                              while frozen (message model)
First frame                   a blended frame never starts on a stale average (message
                              model)
Deadlock freedom              from every state a frame can still be written, be read and
                              (message model) a readback can still run, as rumur liveness
                              properties
============================  ============================================================

============================  ============  ============  ========
Model                         States        Rules fired   Time
============================  ============  ============  ========
Message (ownership_msg.m)     877,964       3,274,552     22 s
Pipeline (ownership_pipe.m)   61,218        184,290       2 s
============================  ============  ============  ========

The figures are from ``runs/model-2.md``. Both models ran well inside the
five-minute limit, so neither was cut down.

Counterexamples
^^^^^^^^^^^^^^^

Each counterexample found while the models were written is a scenario in
``tests/cases/ownership``.

===============================  =============================================================  =====
Scenario                         Failing case                                                   Rule
===============================  =============================================================  =====
msg_readback_before_complete     freeze takes effect at a cut of frame 1, and a readback        8
                                 returns an I/Q buffer that never held a complete frame
msg_unfreeze_crosses_readback    unfreeze is sent to the sequencer while the freeze marker is   9
                                 still in the FIFO, a readback is accepted, and the unfreeze
                                 then reaches the store during the readback
msg_readback_then_unfreeze       the same rule seen from the host: unfreeze behind a readback   9
msg_both_full_drop_older         with both FULL the writer overwrites frame 2 and the reader    2
                                 later gets frame 1
msg_older_full_released          the reader takes frame 2, frame 1 stays FULL and is sent       3
                                 after it, out of order
msg_cut_frame_keeps_iq           with one I/Q buffer, frame 2 cut short at the freeze leaves    5
                                 a torn I/Q frame for readback
pipe_cut_marker_behind_write     a cut updated at once frees the buffer while the last word     11
                                 is two cycles from DQ
pipe_start_behind_cut_marker     a frame start decided behind a cut marker sees the cut         12
                                 buffer WRITING, takes the FULL one and collides with a read
                                 start in the same cycle
pipe_stale_table_double_owner    a read start commits buffer 0 while a frame start decided on   13
                                 the stale table takes buffer 0 too
pipe_first_word_waits_start      the first pixel word is commanded before the write buffer      14
                                 register is loaded
===============================  =============================================================  =====

The single I/Q buffer case confirms the specification's two I/Q buffers
rather than a new rule.

Rule 15 was first stated as a read end raised right after the packet's last
SRAM read, and a bridge reset between that read and the host's receipt of the
last word then lost the frame. The store unit test ``sram_bridge_reset_tail``
and the top-level case ``top_ctrl_reset_bridge_tail`` are that
counterexample, since the scenario format has no bridge reset. The pipeline
model with the rule cleared (``Rule15EndAfterTake``) fails on it with "frame
lost to a bridge reset" after 205 states.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

The message model leaves out scan enable and disable, every domain reset but
the bridge's, the averaging read-modify-write (kept as one flag for a fresh
average), the readback point range, and the dropped count beyond 2 (it
saturates in the model). The crossings between domains are modelled as
arbitrary delays between a request and its handling.

Both models take the bridge's take of the last word as the delivery of the
frame and let the store learn of it without delay. In the RTL the delivery is
the move of the last word at the pins, which the store learns from the take
or, after a bridge reset, from the pin engine's tail report. The models do
not see the pins, so to them a reset between the move and the take is a
reset after the delivery. A bridge reset after the delivery is not modelled,
and neither is the store's wait for the end of the reset while the reports
may still be crossing. The unit tests ``sram_bridge_reset_tail`` and
``sram_bridge_reset_pins`` sweep a bridge reset over that crossing and over
the moves at the pins instead.

The pipeline model leaves out freeze, unfreeze and the I/Q buffers, which the
message model covers, and the averaging and I/Q capture streams, which only
compete for the command slot like the pixel write stream. A frame is two
words and a packet reads them one at a time. The command pipeline has two
stages instead of the RTL's five from grant to DQ, and the bus turnaround
cycle and the bridge's token bucket are not modelled. The two-cycle deselect
before an SRAM-domain reset is not modelled either.
