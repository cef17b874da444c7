=====================
Design review table
=====================

The architecture was reviewed before design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. The
table keeps every fault that was shown with its failing case, the fix that is
now in the design or the reason for none, and the tests or runs that cover
it. Rows 1 to 9 come from the review of the architecture, and rows 10 and
11, the two frame store cases, from a second review of the plan. Rows 12 to
24 were found by the team while writing the specification and the RTL, and
rows 25 to 36 after the RTL was written, most of them by the top-level
testbench. Rows from 37 on come from a review of the link control's
two-cycle decisions (link chapter), made on the chapter before its RTL was
written, and from the lockstep runs of the RTL against a reference written
from the chapter. Row 52 came from the top-level suite after the grade 7
timing changes. Rows from 53 on come from a review of the offsets step,
which is now taken a cycle after its compare, made on the chapter before
its RTL.

The fifth column names unit tests, builds and runs. The last column names
the top-level tests of ``tests/list.d`` (``30-top.list``, ``top_ctrl.list``
and ``top_link.list``) whose case drives the failing case or the logic of
the fix, and says "no top-level case" where none does. Every top-level test
also runs the SRAM model with the budget's delays and its setup, hold and bus
checks, trains all four links and compares every frame packet and readback
word with the model, so a row names only the cases that aim at its finding.
Every top-level case runs in CI at FOLD 3 and at FOLD 2, the FOLD 2 row
under the same name with ``_f2`` added, and a row names the ``_f2`` form
only where the finding is about the grade 7 build.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 25 18 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Unit tests and runs
     - Top-level tests
   * - 1
     - Grade 7 link FIFO overflow. The link FIFO is written 36 bits at 120 MHz,
       but read at the 80 MHz grade 7 datapath clock it gains 40 M words/s and
       overflows 12.8 us into the first line. Alignment at 3:2 also fails.
     - high
     - The FIFO read side, alignment and tagging run on the 120 MHz link
       clock at both grades. At grade 7 a synchronous 3:2 gearbox moves
       tagged samples to the 80 MHz datapath.
     - ``link_gearbox`` smoke test (outside CI); ``link_drop_return_f2``
       and ``link_slip_f2`` run two link FIFOs and the gearbox at FOLD 2;
       grade 7 place and route not run yet (open)
     - ``top_link_fold2``: three short frames on the FOLD 2 build, every
       link read at 120 MHz and geared to 80 MHz; ``top_link_slip_f2``,
       ``top_link_dco_stop_f2`` and ``top_link_window_f2``, whose link
       monitor checks every live sample after the gearbox against its
       conversion. No top-level case sweeps the link phase at FOLD 2.
   * - 2
     - The bank table could not be built. Banks 4 and 8 hold 26 usable pins
       and no PCLK pin, but the bridge needs 38 pins and a clock.
     - medium
     - Bridge clock on a top-bank PCLK pin, bridge split over the top and
       bottom, SRAM address bits on the flash-shared pins of bank 8, every
       SRAM and bridge signal in an I/O register.
     - pin and bank plan; ``pins_checks``; bridge budget in the pin plan;
       pack of the whole design with the real pins (``synth_pack_g8``)
     - no top-level case, because the testbench drives the ports of
       ``rx_top`` and knows no pin sites or banks
   * - 3
     - SRAM read path at 133.33 MHz. With the clock forwarded in phase,
       2.28 ns remain for the SRAM clock-to-output and two flights, less than
       any part offers, and address outputs break the SRAM hold time.
     - medium
     - SRAM clock forwarded from its own PLL B phase, read data captured on a
       later PLL B phase, both from the SRAM timing budget.
     - SRAM budget in the pin plan; clk_sram meets on one of the two seeds
       of each of the last two runs (``runs/pnr-g8-6.md``,
       ``runs/pnr-g8-7.md``); every SRAM register sits in its I/O cell
       (``runs/hold-check-1.md``); the SRAM margins are not recomputed
       from a routed run (open)
     - every top-level test, through the SRAM model at the budget's assumed
       figures; no case varies them
   * - 4
     - Coefficients could not be read fast enough. 12 multipliers per beam use
       32 weights per slot, but one apodization EBR gives 6 reads per slot.
     - medium
     - A 32-weight register bank with a shadow copy per beam, refilled during
       each 128-sample zone and switched at the zone boundary. Filter
       coefficients in registers beside each multiplier.
     - ``beamformer_zones``
     - ``top_review_weights``: a weight of its own in every beam, zone and
       channel over all 32 zones, and filters that differ per beam;
       ``top_ctrl_probe_reload``: every table reloaded between two scans
   * - 5
     - Encode phase sampled on its own edge. PLL A's 40 and 120 MHz outputs
       are edge-aligned, so the slot phase depends on routing.
     - medium
     - The 40 MHz reference is 4.17 ns (two VCO cycles) late, so every sample
       falls mid-level. Its skew is a term of the window budget.
     - link smoke test; the hold check times ``enc_ref`` to its
       synchronizer on routed runs and failed it on one of two seeds
       (``runs/hold-check-1.md``)
     - ``top_link_powerup_0``, ``top_link_powerup_1``,
       ``top_link_powerup_2``, ``top_link_powerup_3``: four power-ups with
       their own converter delays, each compared with the same frame. The
       simulated PLL sets the 4.17 ns, and no routing skew is simulated.
   * - 6
     - Missing last delay knot. Samples 4,089 to 4,095 would interpolate
       towards a knot 512 that does not exist.
     - medium
     - Knot 511 is held for the last eight samples, in the specification,
       the model and the RTL.
     - ``model_tests``; ``beamformer_lastknots``
     - ``top_review_lastknots``: the last four knots random in every beam and
       channel, at 4,096 samples
   * - 7
     - Asynchronous SRAM-domain reset in mid-write floats DQ or writes to a
       half-changed address.
     - medium
     - Registers that drive the SRAM pins are outside the asynchronous reset
       and a reset request deselects the SRAM for two cycles first.
     - ``sram_reset_drain``: a reset at each phase of a write burst
     - ``top_ctrl_reset_store``: two clk_sram resets under the SRAM model's
       checks, the first between two write bursts of an acquisition and the
       second during a readback; ``top_ctrl_reset_store_burst``: a clk_sram
       reset after the sixth write of an acquisition burst, with the reset
       sequence checked on the pins and the next two frames compared. Only
       the unit test checks that no other SRAM word changes.
   * - 8
     - Stale running average after power-up, start or unfreeze.
     - medium
     - The first frame is written into the average unmodified, and it stays
       first until a frame completes.
     - ``model_tests``
     - after power-up over random SRAM contents ``top_short``,
       ``top_first`` and ``top_ctrl_average_spi``; after a new scan enable
       ``top_ctrl_probe_reload`` and ``top_ctrl_sync_errors``; after
       unfreeze ``top_ctrl_host_errors``, ``top_ctrl_reset_dp`` and
       ``top_ctrl_reset_dp_frozen``
   * - 9
     - The I/Q bandwidth row used 4.5 bytes a word and would not fit its region.
     - low
     - An I/Q point is one 36-bit word.
     - bandwidth table in the specification; ``sram_bridge_cap`` (worst
       receive window 68.22% with the bridge at its cap) and ``make
       full-pause`` on commit 9c60b48 (worst receive window 68.3% of the
       peak over 192 windows, 50.2% on average), both in
       ``runs/ooc-sram-5.md``
     - no top-level case; ``make full-pause`` runs the top-level testbench
       at full size outside CI
   * - 10
     - Bridge reads capped at the average frame rate (8.2 M words/s) need the
       whole 8 ms frame period to read a frame, so a 2 ms host pause drops a
       frame although the bridge could move it in 0.66 ms.
     - medium
     - The bridge read cap is 16 M words/s. With the SRAM turnaround cycles
       the receive-window total is 91.0 M words/s, 68.3% of the peak, under
       the 70% limit, and a frame is read in 4.1 ms, so a host pause of up
       to about 3.9 ms drops no frame. The cap was 20 M words/s until the
       turnaround cycles took 5.0 M words/s of the window.
     - ``sram_bridge_cap``; ``make full-pause``: three product-size frames
       at 125 us a transmit with a 2 ms host pause, none dropped (outside
       CI, ``runs/ooc-sram-5.md``)
     - no top-level case; the short frames of the top-level cases never
       reach the cap
   * - 11
     - One I/Q buffer cannot keep the last complete frame. A frame cut short
       by an early frame sync after freeze was requested leaves half of the
       buffer overwritten, and readback returns a mixed frame.
     - medium
     - Two I/Q buffers. Capture alternates and the buffers swap only when a
       frame completes. The memory map uses 704K of 1M words and the
       bandwidth does not change.
     - Murphi message model; ``sram_own_*`` scenario replays;
       ``sram_iq_kept``
     - ``top_freeze_cut``: freeze during a frame that one more frame sync
       cuts short, then every line read back
   * - 12
     - The symmetric bandpass pre-adds two beam samples. An 18-bit beam would
       need a 19-bit pre-add, which does not fit the 18-bit multiplier input.
     - medium
     - The beam is rounded to 17 bits, which holds the full range of 32
       weighted 12-bit samples, so the pre-add fits 18 bits exactly.
     - ``model_tests``; ``chain_*`` unit tests
     - ``top_full_scale``: echoes into the converter rails on every
       channel with every weight at its maximum, so the beam reaches 98.7%
       and the pre-added pairs 98.0% of the largest magnitude that 32
       full-scale samples can give (a 16-bit pre-add fails it). That
       magnitude needs 17 of the pre-add's 18 bits, so no input reaches
       the top bit.
   * - 13
     - I/Q words are 36 bits but the bridge is 32 bits wide, so readback
       cannot send one word per point.
     - low
     - Readback sends each point as two sign-extended words, I then Q.
       Readback is a service path, so the doubled traffic does not matter.
     - ``model_tests``; ``host_reply_order`` and
       ``host_sram_reset_readback`` readback checks
     - ``top_short`` and ``top_freeze_cut``; ``top_ctrl_bridge_clock``
       under host stalls; ``top_ctrl_reset_store``, a readback cut by an
       SRAM-domain reset and padded
   * - 14
     - A reset of one side of a dual-clock FIFO alone leaves the other side's
       pointer pointing into stale data.
     - medium
     - A reset on either side resets both sides of every FIFO and handshake,
       and each side reports full or empty while in reset.
     - ``common_cdc``
     - ``top_ctrl_reset_dp``, ``top_ctrl_reset_store``,
       ``top_ctrl_reset_link``, ``top_ctrl_reset_bridge_tail`` and
       ``top_ctrl_reset_dp_frozen``: one domain reset alone while the
       testbench's reset checks watch both sides of every FIFO and
       handshake, and the frames after it are compared
   * - 15
     - A multi-bit configuration bus taken across clocks while a reset
       releases one side could be captured half-changed.
     - low
     - ``cfg_cdc`` takes a value only when two successive captures agree.
     - ``common_cdc`` unit test; ``common_cfg_cdc_reset`` (row 33)
     - ``top_ctrl_reset_dp``: a clk_ctrl reset, the source of every
       configuration crossing, with the frames after it compared;
       ``top_ctrl_reset_dp_frozen``: FREEZE acted on only once ``cfg_cdc``
       has delivered it after a clk_dp reset. A capture torn between two
       values cannot occur in RTL simulation. Row 31 is a related fault,
       found by ``top_ctrl_reset_dp``.
   * - 16
     - ``pulse_cdc`` had no reset bridge. A reset of the source alone cleared
       a high toggle and the destination reported an event that never
       happened, for example a false early-line flag after a datapath reset.
     - medium
     - The destination resets and primes again with the source's reset.
     - ``common_pulse_cdc_src_reset``
     - ``top_ctrl_reset_dp``: a clk_ctrl reset while the train start
       toggle is high after training. Without the fix the links take a
       false train start on live data and blank. ``top_ctrl_reset_sync``
       and ``top_ctrl_reset_sync_f2``: an early line sync leaves the
       early-line toggle high, and ERROR_FLAGS must read 0 after each of the
       datapath resets that follow and after a link reset. Without the fix
       the FOLD 3 case reads EARLY_LINE set. No case raises a link event
       before the link reset.
   * - 17
     - A frame store reset in the middle of a frame packet emptied the packet
       FIFO, and the bridge waited forever for the rest of the packet, so no
       reply and no frame left again.
     - high
     - The bridge pads the packet to the length its header announced once
       the header has left, and drops it otherwise.
     - ``host_sram_reset_frame``
     - ``top_ctrl_reset_store``: a clk_sram reset while a frame packet is
       half sent. The packet must arrive padded to its stated length, and
       the readback offered in the reset's first cycle and the next frame
       must be answered.
   * - 18
     - The sequencer sampled the links' ``live`` in the cycle it decided a
       frame start, one cycle before the links rejoin at ``line_start``, so
       the first frame after scan enable was flagged as blanked.
     - low
     - Blanking counts only while a line takes samples.
     - no unit test
     - ``top_first`` and ``top_ctrl_average_spi``: the first frame after
       scan enable completes and its header is compared;
       ``top_link_power_down``: the same for a converter that realigned
       between two scans; ``top_link_power_early``: a converter that joins
       at transmit 2 of a frame is flagged in that frame's header only
   * - 19
     - The table write bus went from one register to every coefficient and
       table register of the four chains and the beamformer, 13.75 ns of
       routing at 120 MHz.
     - medium
     - Each destination takes two register stages of its own.
     - ``runs/pnr-g8-2.md`` (the table bus left the worst paths)
     - every case loads its tables through the new stages, and
       ``top_ctrl_probe_reload`` reloads every table between two scans;
       the routing delay is a place and route matter
   * - 20
     - PLL A's 80 MHz output at CPHASE 7 rose on the link edge that starts
       slot phase 1, where the grade 7 gearbox's mid-slot mark changes, so
       the folded datapath saw no slot start at all.
     - high (grade 7)
     - CPHASE 9, on the slot-start edge.
     - simulation of the clock unit, slot timer and gearbox at FOLD 2
       (outside CI)
     - ``top_link_fold2``, with PLL A's phases from the PLL model at
       FOLD 2
   * - 21
     - The bridge pins are spread over the whole width of the top and
       bottom edges, and every pad register's input was a combinational
       function of the bridge state machine, 17 ns at 100 MHz.
     - medium
     - A register stage between the state machine and the pads, and after
       the input pads, with per-group copies.
     - ``runs/pnr-g8-4.md``: clk_bridge 112.5 MHz in run f; host unit tests
     - ``top_ctrl_bridge_clock``: random host stalls and pauses with the
       bridge clock 150 ppm off, through the added register stages
   * - 22
     - Synthesis merges registers that hold equal values in different
       places: the slot phase copies of the beamformer and a link, the
       register hops towards the four edges, the beams' table write address,
       the bits of the beam hops. Each merged register fed units across the
       die, up to 15.4 ns at 120 MHz.
     - medium
     - Such copies are kept on purpose, one process per copy with the keep
       attribute (floorplan document).
     - ``runs/pnr-g8-2.md`` to ``runs/pnr-g8-4.md``; netlist counts in run f
     - no top-level case, because the merging happens in synthesis
   * - 23
     - One SRAM bus-release register fed the tristate control of all 36 DQ
       pads: 7.12 ns from the falling edge of clk_sram to clk_sram_cap, which
       leaves 4.2 ns. nextpnr does not time this path between two phases of
       one PLL.
     - high
     - Two kept registers per DQ pin, the first taking the long route in a
       full cycle; ``scripts/crossings.py`` times the phases.
     - ``make crossings`` on every run since (``runs/pnr-g8-3.md``)
     - no top-level case for the path delay; every top-level test turns the
       DQ bus through the new registers under the SRAM model's bus checks
   * - 24
     - One register drove every reset of the datapath, 10.8 ns across the die.
     - medium
     - The large units take their reset from two kept register stages each.
     - ``runs/pnr-g8-4.md`` and the runs after it
     - ``top_ctrl_reset_dp``: a clk_dp reset released so that the next
       frame's syncs arrive in its first cycle, which the testbench asserts,
       and that frame compared
   * - 25
     - A bridge reset after the frame store had commanded the last SRAM read
       of a frame packet lost that frame. Its buffer was already FREE, so the
       frame was never offered again.
     - medium
     - The buffer stays READING until the bridge has taken the packet's last
       word, which the store learns through a toggle that only its own
       reset clears (ownership rule 15). A bridge reset before that returns
       the buffer to FULL, and the frame is offered again.
     - ``sram_bridge_reset_tail``; both Murphi models with the bridge reset
       (``runs/model-2.md``)
     - ``top_ctrl_reset_bridge_tail``: a bridge reset with the packet's SRAM
       reads done and the host stopped at its start, then the same frame
       compared
   * - 26
     - After a datapath reset while frozen, with FREEZE cleared during the
       reset, the sequencer had forgotten the freeze and never sent the
       unfreeze marker. The frame store stayed frozen and ignored frame
       starts until the next freeze and unfreeze.
     - medium
     - After a datapath reset the sequencer takes the freeze back from the
       frame store's frozen level, and it acts on FREEZE only once
       ``cfg_cdc`` has delivered the registers again (``dst_valid``).
     - ``host_seq_dp_reset``
     - ``top_ctrl_reset_dp_frozen``; ``top_ctrl_reset_dp`` for a reset while
       frozen with FREEZE kept set
   * - 27
     - On the grade 7 build the gearbox delays the samples by one slot, but
       the sequencer's line start was not delayed to match, so the image
       held every channel's samples one slot late (2,378 of 2,576 words of
       ``ci_short`` wrong at FOLD 2, ``runs/top-link-1.md``).
     - high (grade 7)
     - At grade 7 the sequencer reads its delay line one tap later, so its
       line start falls in the datapath slot that holds sample 0.
     - ``host_seq_latency_f2``
     - ``top_link_fold2``
   * - 28
     - At grade 7 the line start went back to the link clock through
       ``pulse_cdc`` and arrived a few link cycles into the slot, so a link
       that rejoined there went live late and could blank the first sample
       of a line.
     - medium (grade 7)
     - The links' own line start is held high at grade 7, and a rejoin gate
       per link (``link_join``) after the gearbox in clk_dp lets a link go
       live only in the slot that holds sample 0. No line start crosses back
       to the link clock.
     - ``link_drop_return_f2``, ``link_slip_f2``
     - ``top_link_slip_f2`` and ``top_link_dco_stop_f2``: links that
       rejoin at FOLD 2, with the link monitor checking that ``live`` rises
       only at a line start and that the first sample after it is the
       right conversion; ``top_link_fold2`` joins every link at the first
       line start of the scan.;
       ``top_link_power_early_f2`` compares a rejoin at FOLD 2: converter 3
       joins at the line start of transmit 2 with sample 0
   * - 29
     - The link cut was a build parameter (``LINK_CUT_BITS``) calibrated on
       the simulated board, so a board whose frame positions sat elsewhere
       needed a new bitstream.
     - medium
     - The cut is the register LINK_CUT (0x0023, 0 to 83, refused while
       scanning). It reaches the links with their enables through
       ``cfg_cdc``, each link takes it at its next restart or training, and
       LINK_STATUS shows the four frame positions to set it from.
     - ``link_cut``; ``host_regs_map`` and ``host_regs_scanning``
     - ``top_link_window``, at the reset value carried through the register
       path; ``top_link_cut`` and ``top_link_cut_f2``: LINK_CUT 25 written
       before training with CONV_LATENCY 17, both frames bit-exact, LINK_CUT
       read back and every frame position read as 7 on the pins;
       ``top_link_align_window``: a frame position of 8 after a realignment
   * - 30
     - With the cut at 38 the simulated converters' first alignment sat at
       the early end of the window, and a converter at 1.0 ns, the early end
       of the link budget, got a window error at power-up.
     - medium
     - LINK_CUT resets to 37. The simulated converters' first alignment
       (p = 6) and trained position (p = 7) sit at window positions 5 and 6,
       so every power-up within the link budget is accepted (link chapter,
       alignment over power-ups).
     - ``host_regs_map`` reads the reset value
     - ``top_link_powerup_0`` (converter 0 at 1.0 ns),
       ``top_link_powerup_1``, ``top_link_powerup_2``,
       ``top_link_powerup_3``; ``top_link_window``: the first delays
       outside the window on either side, -4.0 and 9.5 ns
   * - 31
     - A clk_ctrl reset while ``cfg_cdc`` has a request in flight makes the
       destination capture the crossing's reset value twice and take it.
       The link crossing's reset value has every link enable low, while
       LINK_ENABLE resets to 0xF, so all four links restart and stay blank
       until they have realigned. A frame in that time comes out blanked on
       every converter, and the frame averaged with it is wrong too.
     - medium
     - The held value of ``cfg_cdc`` has no reset and follows the source
       while it is in reset, so both captures of a request in flight read
       values that the registers held.
     - ``common_cdc``: the source register resets to a value of its own
       and 11 of 21 source resets find a request in flight; the old code
       fails it with 153 errors
     - ``top_ctrl_reset_dp``, which failed on it from commit 3de56df on,
       whose bridge and frame store changes moved the time of its control
       reset onto a request in flight
   * - 32
     - A datapath reset that ends after the launch slot's sync sample while
       the syncs are still high. The sequencer's slot level was reset to 0,
       so it took the pulse for a rising edge one slot late and the frame
       started a conversion late. At FOLD 2 a reset ending 20.83 ns after the
       launching encode edge gave 124 of 264 words wrong in that frame.
     - medium
     - The slot level has no reset and samples through the reset, because
       the slot phase runs on. A pulse is taken in its own slot if the reset
       has ended by the edge whose sample the sequencer keeps, and is
       otherwise ignored without a flag. That frame is lost and the next
       frame sync starts a first frame (host chapter, Datapath reset).
     - no unit test ends a reset inside a sync pulse;
       ``runs/top-ctrl-3.md``
     - ``top_ctrl_reset_sync`` and ``top_ctrl_reset_sync_f2``: rst_dp ends
       at seven clk_dp edges from before the pulse to after its fall. The old
       sequencer fails both with 448 word errors, at the edge after the
       launch slot's sample and at the next slot's sample
   * - 33
     - LINK_COUNT counted pulses that ``pulse_cdc`` had carried into
       ``clk_ctrl``, and two events closer than three ``clk_ctrl`` cycles
       merge there, so a host could read fewer clock losses or slips than
       the link reported.
     - low
     - The counts are kept in ``clk_link`` by ``count_cdc`` and read across
       as a Gray count that steps at most once every eight link cycles, so
       every read is a count the link held, whatever the spacing of the
       events.
     - ``common_count_cdc``: bursts of events in every source cycle,
       destination resets in mid-traffic with an event in the first cycle
       after them, saturation at a 5-bit width, and each synchronizer bit
       sampled up to one destination period late. With the steps not
       spaced (``GAP`` = 1) it fails with a count that runs ahead and goes
       back
     - ``top_link_dco_stop``, ``top_link_slip``, ``top_link_power_down`` and
       their FOLD 2 runs read every LINK_COUNT register after their events
   * - 34
     - A source reset of ``cfg_cdc`` with a request in flight clears the
       request toggle at once. The destination sees the toggle change twice
       in two cycles and captures twice in a row, the second time while the
       held value changes to the reset value in the same cycle, and it took
       that second capture, which was never compared. A source reset in the
       setup window of a load also leaves the held value with some bits old
       and some reset.
     - medium
     - A value is taken only if no capture has replaced it since the
       compare. A mixed held value is captured at most by one of two
       successive captures, so it does not agree and is not taken.
     - ``common_cfg_cdc_reset``: the source reset at 20 phases in each of 8
       cycles after a load at four clock ratios, with the setup-window mix
       and a per-bit capture delay of up to two destination periods. The
       old code fails it in 82 checks
     - ``top_ctrl_reset_dp`` and ``top_ctrl_reset_dp_f2`` (control reset
       with configuration requests in flight, frames after it compared)
   * - 35
     - The interface document asked the host to reload the tables after a
       datapath reset, while the beamformer chapter kept the tables and
       weight banks through it.
     - low
     - The RTL keeps every table through ``rst_dp`` and the weight banks are
       refilled from the apodization table, so no reload is needed. Only
       writes still on their way are lost, and the host repeats a load that
       the reset may have overlapped. The interface document, the
       beamformer chapter and the clock and reset plan now say so, and the
       model keeps the tables across the reset.
     - none; a table load cut by a datapath reset is not simulated
     - ``top_ctrl_reset_dp`` and ``top_ctrl_reset_dp_f2``: two datapath
       resets with no reload after either, random apodization so that
       every channel of every beam has a weight, and the frames after both
       resets bit-exact at FOLD 3 and FOLD 2
   * - 36
     - After a converter power-up the host could not see in any register
       that the link had realigned, because the live bits of LINK_STATUS
       rise only at a line start. A handheld that powers converters down
       between scans had to wait a guessed 41 us before each scan.
     - medium
     - LINK_STATUS bits 31:28 show each link ready (aligned, waiting for a
       line start or in a line), from its run state through the link status
       synchronizer. The host polls the bit and starts the scan at once.
     - ``host_regs_map`` reads the ready bits from the register file's port
     - ``top_link_power_ready`` and ``_f2``: the bit is clear while the
       converter is down, the scan starts as soon as it is set and its
       first frame is bit-exact on all 32 channels;
       ``top_link_power_early`` and ``_f2``: the bit is still clear when
       the scan starts and the converter joins at transmit 2;
       ``top_link_train_lost`` and ``_f2``: a clock loss during training;
       ``top_link_align_window`` and ``_f2``: the bit stays clear through
       the retry pause after a window error during alignment
   * - 37
     - A FIFO gap in the move cycle from S_ALIGN to S_OFFSETS was dropped.
       Every lane then reads 4 bits later, lanes with offset 0 match at r =
       +4, and training ends with every offset 4, kept through restarts, so
       every sample of that converter is wrong.
     - high
     - A gap in a move cycle is carried into the first cycle of the new
       state and counts there (``gap_carried``).
     - ``link_lockstep``, ``link_lockstep_s2`` (the run must meet a FIFO
       gap in a move cycle); no directed test puts one before S_OFFSETS
     - no top-level case
   * - 38
     - A gap in the move cycle of S_RUN to S_SWEEP or S_FILL to S_ALIGN was
       not counted as a slip.
     - low
     - The same carry.
     - ``link_lockstep``, ``link_lockstep_s2``
     - no top-level case
   * - 39
     - Held outputs in the move cycle would stretch an event pulse over two
       cycles and count it twice.
     - medium
     - Pulse outputs return to idle in the move cycle and level outputs
       hold.
     - ``link_lockstep``, ``link_lockstep_s2``
     - ``top_link_slip``, ``top_link_dco_stop`` read LINK_COUNT
   * - 40
     - A ``train_start`` in a move cycle, read literally as a dropped
       event, was lost and ``train_done`` stayed set from the last
       training.
     - medium
     - ``train_start`` is latched in every cycle.
     - ``link_lockstep``, ``link_lockstep_s2`` (requests placed in move
       cycles)
     - ``top_link_train_lost``
   * - 41
     - A disable in a move cycle might leave ``training`` set, or a branch
       flag loaded with the disable might be followed after it.
     - low
     - A disable acts at once in any cycle and cancels a pending branch.
     - ``link_lockstep``, ``link_lockstep_s2`` (one-cycle disables in move
       cycles)
     - no top-level case
   * - 42
     - The chapter did not say that ``rst_link`` clears the branch flags.
     - low
     - Stated; the flags and the first-cycle mark are in the reset.
     - ``link_drop_return``, ``link_slip``
     - ``top_ctrl_reset_link``
   * - 43
     - The rule on flags loaded in a state's first cycle could be read as
       dropping a condition met in that cycle.
     - medium
     - Only the flags worked out in the move cycle are ignored.
     - ``link_lockstep``, ``link_lockstep_s2``
     - no top-level case
   * - 44
     - The slip and loss report times were given as 17 and 18 cycles in
       three places.
     - low
     - Given once: an event seen in cycle n gives ``slip`` or
       ``clock_lost`` in cycle n + 19.
     - none
     - no top-level case
   * - 45
     - A restart takes eight more cycles, not six, with the guard band's
       slip that the simulated board takes at every restart.
     - low
     - Both stated (50 or 67 ns).
     - ``link_slip`` (rejoin bound counts the ring's fill)
     - ``top_link_slip``
   * - 46
     - The chapter did not say which timer restarts wait for a move.
     - low
     - Only changes of state wait. The fill restart and every tap step but
       the last clear at once.
     - ``link_lockstep``, ``link_lockstep_s2``
     - no top-level case
   * - 47
     - The list of decision-cycle actions left out ``returned`` and the
       start of training.
     - low
     - Every action of the decision cycle is named as staying there.
     - ``link_lockstep``, ``link_lockstep_s2``
     - no top-level case
   * - 48
     - ``window_error`` and ``clock_lost`` could fire in the same cycle
       (also in the one-cycle control).
     - low
     - A lost clock wins and only ``clock_lost`` is given.
     - ``link_lockstep``, ``link_lockstep_s2``
     - no top-level case
   * - 49
     - Lockstep against the RTL: a lost clock in the move cycle of a branch
       to a state other than S_WAIT_CLOCK raised a second ``clock_lost``,
       sometimes in the next cycle, and later a false ``returned``.
     - medium
     - The lost-clock actions are held in every move cycle.
     - ``link_lockstep``, ``link_lockstep_s2`` (failed on seeds 1 to 3
       before the fix)
     - no top-level case
   * - 50
     - Lockstep against the RTL: S_CENTER sent a DELAYF MOVE pulse in its
       move cycle.
     - low
     - S_CENTER's actions are held in its move cycle.
     - ``link_lockstep``, ``link_lockstep_s2``
     - no top-level case
   * - 51
     - Lockstep against the RTL: S_CONFIG's actions at timer 16 ran in the
       move cycle of a loss decided at timer 15, so ``window_error``
       followed ``clock_lost``.
     - medium
     - S_CONFIG's actions are held in its move cycle.
     - ``link_lockstep``, ``link_lockstep_s2`` (failed before the fix)
     - no top-level case
   * - 52
     - The converter SPI model called an SDIO change in the instant that a
       control reset raised the chip selects a hold violation. With the
       bridge's transmit stage the control reset of ``top_ctrl_reset_dp``
       moved by one ``clk_bridge`` cycle and landed on an SCLK rise, and the
       case failed at both folds. The converter drops a transfer cut short,
       and the model already counted it as stopped.
     - low
     - The model judges such a change after the instant, and flags it only
       while a chip select is still low.
     - ``host_spi_model_hold`` (fails on the old model);
       ``host_spi_model_sdio`` passes with SDIO launched on the SCLK fall,
       and the SDIO hold and setup checks flag it launched 1 ns after or
       before the rise (``host_spi_model_sdio_rise``,
       ``host_spi_model_sdio_early``)
     - ``top_ctrl_reset_dp``, ``top_ctrl_reset_dp_f2``
   * - 53
     - A training request in the cycle before the compare cycle of the last
       offsets step, or in that compare cycle (or anywhere earlier in the
       training), was held for a new training, and the last step then set
       ``train_done`` for the old one. The host reads done for the training
       it asked for, turns the test pattern off, and the held training runs
       on live data, ends in ``train_error`` with every offset 0, and the
       converter's samples are wrong until it trains again. The chapter
       only said that ``train_done`` ends "as it did" with the old control,
       which it never gave.
     - medium
     - The last step sets ``train_done`` only if no request is pending, and
       a request in the step cycle clears it. ``train_done`` reads 0 from
       the second cycle after every ``train_start`` pulse until the training
       that it starts has ended.
     - ``link_offsets_train_request_last_step``, a request in
       each cycle from the one before the compare cycle to the first cycle
       of S_CONFIG; ``link_lockstep``,
       ``link_lockstep_s2`` (the run must meet it)
     - no top-level case
   * - 54
     - A disable in the compare cycle of the last offsets step did not
       cancel the step, so the step was taken in S_OFF. It set
       ``train_done`` for a training that the disable had ended, and its
       branch to S_CONFIG, left standing after a one-cycle disable, would
       take the link from S_OFF into S_CONFIG and S_RUN without a restart
       and with FIFO reading off. In the step cycle the rule that the step
       is not cancelled met the rule that a disable cancels a branch.
     - medium
     - A disable in the compare cycle cancels the step. A disable in the
       step cycle keeps the step's loads and cancels its branch. The step
       flags are cleared by ``rst_link`` and loaded only in S_OFFSETS.
     - ``link_offsets_disable_last_step``, one-cycle and held
       disables in each cycle from the one before the compare cycle to the
       first cycle of S_CONFIG; ``link_lockstep``,
       ``link_lockstep_s2`` (the run must meet it)
     - no top-level case
   * - 55
     - A lost clock decided in the compare or step cycle of the last
       offsets step leaves ``train_done`` and ``trained`` set, although the
       chapter said that a loss during training sets neither. A loss first
       seen in the step cycle is decided there and gives ``clock_lost`` in
       the next cycle, a cycle earlier than the old control and without
       S_CONFIG, although the chapter said
       that every later event moves a cycle later.
     - low
     - Both outcomes stated. The training is done because its last compare
       saw valid words, and the link realigns with its new offsets.
     - ``link_offsets_loss_last_step``, a lost clock decided
       in the compare cycle, in the step cycle and first seen in the move
       cycle into S_CONFIG; ``link_lockstep``,
       ``link_lockstep_s2``
     - no top-level case
   * - 56
     - The chapter did not say what a slip does to a training. A FIFO gap
       in the move cycle into S_OFFSETS, in its first cycle or in a compare
       or step cycle sends the link to S_CHECK, and the link could either
       end the training, leaving the host waiting for ``train_done``, or
       come back through S_ALIGN into a training half done.
     - medium
     - A branch to S_CHECK ends the training in S_CHECK without setting
       ``train_done`` or ``train_error``, whether S_CHECK reports a slip or
       a lost clock, and the host trains again.
     - ``link_offsets_slip_in_training``, gaps in the move
       cycle into S_OFFSETS, in its first cycle and in the compare and step
       cycles of a middle step; ``link_lockstep``,
       ``link_lockstep_s2`` (gaps in training)
     - no top-level case
   * - 57
     - After a lost clock during training the chapter had the link align
       with the offsets of its last completed training, but every offsets
       step but the last stores the offsets of its matching lanes at once.
       A loss after such a step leaves new offsets on some lanes.
     - low
     - The outcome is stated: matched lanes carry their new offsets, the
       others those of the last completed training. The taps have moved
       as well, so the host trains again in either case.
     - ``link_offsets_loss_middle_step``
     - ``top_link_train_lost`` stops the clock in the sweep, before any
       offsets step
   * - 58
     - The expected pattern was said to be safe because ``try_offset`` holds
       four slots before each compare and ``p`` holds through training.
       Neither holds for the first compare: ``p`` is found again in S_ALIGN
       just before S_OFFSETS, and the chapter did not say how the slots of
       S_OFFSETS are counted from its entry, so the cycle of ``train_done``
       could not be worked out.
     - low
     - S_OFFSETS counts slot ends after its first cycle, as before the
       change (a slot end in that cycle is not counted).
       ``try_offset`` and ``p`` stand still for at least nine cycles before
       every compare, and the pattern needs three.
     - ``link_offsets_first_compare``, S_OFFSETS entered in
       each slot phase; ``link_lockstep``,
       ``link_lockstep_s2``
     - no top-level case
