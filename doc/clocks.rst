=======================
Clock and reset plan
=======================

Four PLLs and four edge clocks make every clock of the receive image. PLL A
locks to the 40 MHz encode clock and makes the link and datapath clock, the
encode phase reference and the grade 7 datapath clock. PLL B locks to the same
encode clock and makes the SRAM clock with its forward and capture phases, and
PLL D makes the control clock from it. PLL C locks to the bridge's clock and
gives it back to the bridge pins with the edge of the ``usb_clk`` pin, taking
out the clock tree and the input buffer. Each converter's bit clock
drives an edge clock of its own bank and a divider that makes its word clock.

Clocks
======

=================  ===========  ==========================================  ===============================
Clock              Frequency    Source                                      Logic
=================  ===========  ==========================================  ===============================
``clk_bit[k]``     240 MHz DDR  ``adc_dco[k]``, ECLKSYNCB, bank edge clock  IDDRX2F of converter k
``clk_word[k]``    120 MHz      CLKDIVF ``"2.0"`` of ``clk_bit[k]``         word registers, link FIFO write
``clk_link``       120 MHz      PLL A CLKOP                                 link FIFO read, alignment, syncs
``enc_ref``        40 MHz       PLL A CLKOS, 4.17 ns after ``clk_link``     sampled by ``clk_link``
``clk_link_q``     120 MHz      PLL A CLKOS3, 2.08 ns after ``clk_link``    word clock phase detector
``clk_dp``         120 MHz      same net as ``clk_link`` (grade 8)          beamformer to pixels
                   80 MHz       PLL A CLKOS2 (grade 7)
``clk_sram``       133.33 MHz   PLL B CLKOP                                 SRAM controller, frame store
``clk_sram_fwd``   133.33 MHz   PLL B CLKOS, 4.5 ns after ``clk_sram``      ``sram_clk`` ODDRX1F only
``clk_sram_cap``   133.33 MHz   PLL B CLKOS2, 0.375 ns after ``clk_sram``   SRAM data pin registers
``clk_ctrl``       50 MHz       PLL D CLKOP                                 registers, converter SPI, LEDs
``clk_bridge``     100 MHz      ``usb_clk`` through PLL C CLKOS, 1.071 ns   bridge pins and packets
                                before PLL C CLKOP
=================  ===========  ==========================================  ===============================

That is 13 primary clocks at grade 8 (the four word clocks, three from PLL A,
three from PLL B, the bridge clock, PLL C's feedback and the control clock)
and 14 at grade 7, of the device's 16.
The proof build of the pin plan routes 10 of them.

PLL settings
============

Each PLL is an EHXPLLL. The VCO runs at f_in / CLKI_DIV x CLKFB_DIV x the
divider of the feedback output and must stay within 400 to 800 MHz, the phase
detector at f_in / CLKI_DIV at or above 3.125 MHz. We assume that the encode
clock and ``usb_clk`` are each within 200 ppm of their nominal frequency
(the top-level case ``ctrl_bridge_clock`` runs ``usb_clk`` 150 ppm fast and
slow). Every VCO must stay inside its range across that tolerance, so none
may sit at either end of it. An output's phase counts
from CPHASE = DIV - 1, FPHASE = 0, the setting Lattice's tools use for zero
degrees. One CPHASE step is one VCO period and one FPHASE step an eighth of
one. The simulation model in ``sim/primitives`` follows the same convention.
It measures each reference period and stops the PLL, with LOCK low and an
error message, when the VCO comes out below 400.0 or above 800.0 MHz, with no
allowance, so a setting at the end of the range fails in any case that runs
its reference fast or slow. On a routed run, ``hold_report.py`` computes each PLL's VCO
from its routed parameters and fails one that leaves the range with its
reference 200 ppm off either way. A copy of a routed test design whose
CLKOP divider puts the VCO at 800 MHz fails it.

``tests/clocks/check_vco.py`` reads every EHXPLLL in the RTL with its
``FREQUENCY_PIN_CLKI`` attribute and fails when a VCO leaves that range with
the reference 200 ppm off either way, or when it cannot work out a PLL's
settings. ``tests/clocks/run_checks.sh`` runs it in CI on the RTL and on a
clean case of four PLLs (``tests/cases/plls/vco_good.sv``), and on edited
copies that must fail: a VCO of exactly 800 MHz or 400 MHz, one of 840 MHz, an
unknown constant, a feedback path with no divider, a missing attribute, no
PLL at all, and a divider taken from a parameter that an instance sets.

``clock_reset`` fixes each PLL to its site with a ``BEL`` attribute. Left to
itself, nextpnr put PLL A on the lower-left site in both seeds of run j
(``runs/hold-check-1.md``), where ``enc_clk`` reached it over 3.9 to 4.3 ns of
fabric instead of its dedicated input, and ``enc_ref`` then arrived at its
synchronizer after the link edge on seed 3.

PLL A (upper left, ``EHXPLL_UL``)
---------------------------------

=====================  ==========  =======================================================
Parameter              Value       Result
=====================  ==========  =======================================================
CLKI_DIV               1           phase detector at 40 MHz
FEEDBK_PATH            INT_OS      CLKOS (``enc_ref``) is the output compared with CLKI
CLKFB_DIV              1           VCO 40 x 1 x 12 = 480 MHz, period 2.083 ns
CLKOP_DIV, CPHASE      4, 5        ``clk_link`` 120 MHz, 2 VCO periods after zero phase
CLKOS_DIV, CPHASE      12, 11      ``enc_ref`` 40 MHz at zero phase
CLKOS2_DIV, CPHASE     6, 9        80 MHz, on the ``clk_link`` edge of every slot start
CLKOS3_DIV, CPHASE     4, 6        ``clk_link_q``, one VCO period after ``clk_link``
all FPHASE             0
=====================  ==========  =======================================================

``clk_link`` edges lie 2 VCO periods (4.17 ns, half a link cycle) before the
``enc_ref`` edge that follows them, so every ``enc_ref`` edge falls in the
middle of a link cycle and the link clock samples it mid-level (design review
finding 5). We feed back the 40 MHz output itself, internally. Its phase
against the encode clock is then set by the loop and does not depend on how
the feedback divider lines up with the output dividers when the PLL starts,
which a CLKOP feedback through a divide by 3 would leave open. The 80 MHz
output rises with the ``clk_link`` edge that starts each slot, every 25 ns,
which is what the grade 7 gearbox needs. CPHASE 7 would put it on the edge
that starts slot phase 1, where the gearbox's mid-slot mark changes, and a
simulation of ``clock_reset``, ``slot_timer`` and ``link_gearbox`` at FOLD 2
saw no slot start at all with it; with CPHASE 9 every slot started. ``clock_reset`` sets exactly the values in the table.

PLL B (lower left, ``EHXPLL_LL``)
---------------------------------

=====================  ==========  =======================================================
Parameter              Value       Result
=====================  ==========  =======================================================
CLKI_DIV               3           phase detector at 13.33 MHz
FEEDBK_PATH            CLKOP       fed back from the ``clk_sram`` clock tree
CLKFB_DIV              10          VCO 13.33 x 10 x 5 = 666.67 MHz, period 1.5 ns
CLKOP_DIV, CPHASE      5, 4        ``clk_sram`` 133.33 MHz, zero phase
CLKOS_DIV, CPHASE      5, 7        ``clk_sram_fwd``, 3 VCO periods = 4.5 ns later
CLKOS_FPHASE           0
CLKOS2_DIV, CPHASE     5, 4        ``clk_sram_cap``
CLKOS2_FPHASE          2           2/8 VCO period = 0.375 ns after ``clk_sram``
=====================  ==========  =======================================================

A 133.33 MHz output puts the VCO at 133.33 MHz times its divider, so 533.33
and 666.67 MHz are the two settings inside the range. ``budget.py --search``
finds the largest smallest SRAM margin at both grades to be 1.150 ns at
533.33 MHz (forward 4.453 ns, capture 0.234 ns) and 1.147 ns at 666.67 MHz.
We run at 666.67 MHz, because the two are equal at the precision of the
assumed figures, and its capture phase keeps 0.14 ns more of the hold offset
between ``clk_sram_cap`` and ``clk_sram`` (Hold, below). Its phase step is
0.1875 ns. The forward and capture phases are those of the SRAM budget in the
pin and bank plan, and ``clock_reset`` sets them as its defaults
(``SRAM_FWD_CPHASE`` 7, ``SRAM_FWD_FPHASE`` 0, ``SRAM_CAP_CPHASE`` 4,
``SRAM_CAP_FPHASE`` 2). PLL B takes
the encode clock over fabric routing, since only PLL A has the dedicated
path from its pin. Its phase against the encode clock does not
matter, because everything it clocks reaches the other domains through the
crossings listed below.

The control clock cannot come from PLL B as well. The only VCO frequencies
that give both 133.33 MHz and 50 MHz with integer dividers are 400 and
800 MHz, both ends of the range, so it has a PLL of its own.

PLL C (upper right, ``EHXPLL_UR``)
----------------------------------

=====================  ==========  =======================================================
Parameter              Value       Result
=====================  ==========  =======================================================
CLKI_DIV               1           phase detector at 100 MHz
FEEDBK_PATH            CLKOP       through the DCCA ``u_bridge_feedback`` and back to CLKFB
CLKFB_DIV              1           VCO 100 x 1 x 7 = 700 MHz, period 1.429 ns
CLKOP_DIV, CPHASE      7, 6        zero phase, clocks nothing but the feedback
CLKOS_DIV, CPHASE      7, 5        ``clk_bridge``, one VCO period before CLKOP
CLKOS_FPHASE           2           back by 2/8 VCO period, 1.071 ns before CLKOP in all
=====================  ==========  =======================================================

``usb_clk`` enters on ``E13`` (``PCLKT1_1``), which reaches this PLL directly.
The phase detector compares CLKI with CLKFB, so the loop puts CLKOP's edge at
the end of its clock tree on the edge at CLKI. That is why CLKOP goes through
a primary clock buffer of its own before it comes back. A plain CLKOP to CLKFB
connection is routed over general wires beside the PLL and compensates no
tree at all (run j, 0.59 to 0.70 ns).

The edge at CLKI trails the ``usb_clk`` pin by the input buffer (0.92 to
0.97 ns at grade 8) and the 0.25 ns route, and the bridge budget in the pin
and bank plan has no room for that. ``clk_bridge`` is therefore CLKOS, 1.071 ns
ahead of CLKOP, which puts the edge at our I/O cells within about 0.1 ns of
the pin edge, before the PLL error and tree skew. The phase comes from
``budget.py --search-bridge``. A 100 MHz output puts the VCO at 100 MHz times
its divider, and of 500, 600 and 700 MHz, the settings inside the range, 700
MHz has the finest phase step, 0.179 ns. Its 6 steps come nearest the centre
of the bridge's input windows. At 500 and 600 MHz the nearest step is
1.25 ns, which leaves the bottom-edge pins 0.07 ns of input setup at grade 7
(pin and bank plan).

The whole bridge domain runs on CLKOS, not only the pin registers. With the
fabric on CLKOP, an input register would launch 1.1 ns before the next
fabric edge. The path to the first fabric register is about that long, so it
would either have to meet setup in 1.1 ns or be guaranteed to miss that
edge, and neither can be built. With one clock for the domain there is no
crossing between the two outputs at all, and the paths into the output
registers keep the full 10 ns.

``rst_bridge`` is held while PLL C is out of lock. PLL C's lock is not
reported in STATUS, which shows PLL A and PLL B only.

PLL D (lower right, ``EHXPLL_LR``)
----------------------------------

=====================  ==========  =======================================================
Parameter              Value       Result
=====================  ==========  =======================================================
CLKI_DIV               4           phase detector at 10 MHz
FEEDBK_PATH            CLKOP       fed back from the ``clk_ctrl`` clock tree
CLKFB_DIV              5           VCO 10 x 5 x 12 = 600 MHz, period 1.667 ns
CLKOP_DIV, CPHASE      12, 11      ``clk_ctrl`` 50 MHz, zero phase
=====================  ==========  =======================================================

PLL D takes the encode clock over fabric routing, as PLL B does, and its
phase does not matter either, because every path between ``clk_ctrl`` and
another clock is one of the crossings below. ``rst_ctrl`` is held while PLL D
is out of lock, so a loss of PLL D returns every register to its reset
value, ERROR_FLAGS included. Its lock is therefore neither in STATUS nor in
PLL_UNLOCK, which report PLL A and PLL B. The lock LED (``led[0]``) is lit
while PLL A, PLL B and PLL D are all locked.

Converter clocks
================

The DCO of converter k enters on a PCLK pin of its own bank and drives that
bank's ECLKSYNCB. Its output is the bank's edge clock (ECLK 0 for A and C,
ECLK 1 for B and D, as the pin plan explains) and clocks the nine IDDRX2F of
the converter. The same edge clock drives CLKDIVF with DIV ``"2.0"``, whose
120 MHz output ``clk_word[k]`` goes onto the primary clock network and clocks
the IDDRX2F words and the write side of the link FIFO.

An IDDRX2F word holds the four bits sampled on the four edge clock edges
before the ``clk_word`` rising edge, the earliest in Q0. It is updated on every
``clk_word`` edge, so a bit sampled at time t is in the word visible after
the first ``clk_word`` rise later than t. A pulse on CLKDIVF's ALIGNWD makes
the divider skip one toggle, which delays ``clk_word`` by one edge clock cycle
and moves the word boundary by two bits. The IDDRX2F's own ALIGNWD does
nothing in this mode, and nextpnr leaves it unconnected.

When a DCO returns after a stop, the link restarts its edge clock in the
order that keeps the divider in step with the gearing: STOP high on the
ECLKSYNCB, RST high on the CLKDIVF and the IDDRX2F, RST low, then STOP low.
ECLKSYNCB takes STOP through two falling edges of its input, so the edge clock
stops and starts only while low and never makes a short pulse. The toggle that
shows the DCO is present comes from the word clock and has no reset, so it
keeps running through this sequence.

Crossings
=========

Every signal that leaves its clock domain goes through one of the blocks in
``rtl/common`` or through a path between two clocks of one PLL with a fixed
phase. The table lists each crossing in the RTL with the bound that the
routed-delay check must confirm. A two-flop synchronizer's bound is the delay
from the source register to the first synchronizer stage. A Gray pointer's
bound is the spread between its bits, which must stay below one period of the
faster clock, so the receiving side never sees two bits change at once. Each
bit of a pointer also enters a two-flop synchronizer and keeps that bound.

==================================  ============================  ==================================  ==================================
From, to                            What                          Mechanism                           Routed bound
==================================  ============================  ==================================  ==================================
``clk_word[k]``, ``clk_link``       36-bit link words             ``link_fifo``, Gray pointers        pointer bit spread below 8.33 ns
``clk_word[k]``, ``clk_link``       DCO present (toggle)          ``cdc_sync`` on a toggle            8.33 ns
``clk_word[k]``, ``clk_link``       word clock phase, measured    ``cdc_sync``, quasi-static          8.33 ns
                                    with ``clk_link_q``
``enc_ref``, ``clk_link``           encode phase reference        ``cdc_sync``, sampled mid-level     enc_ref at its first register
                                                                                                      within 2.0 ns of ``clk_link``
``clk_link``, ``clk_dp`` (grade 7)  mid-slot mark (``middle``)    3:2 gearbox, one PLL, sampled at    4.17 ns path less setup
                                                                  the mid-slot edge
``clk_link``, ``clk_dp`` (grade 7)  aligned samples, live and     3:2 gearbox, one PLL, held from     8.33 ns path less setup
                                    slot count (``held_data``,    the slot's second link cycle and
                                    ``held_count``)               taken at the next slot boundary
``clk_link``, ``clk_dp`` (grade 7)  gearbox datapath side reset   ``reset_sync`` in ``clk_dp``        asserted asynchronously, release
                                    (``rst_link``)                (``u_rst_gearbox``)                 within one destination period
``clk_ctrl``, link, dp, SRAM        configuration                 ``cfg_cdc``, quasi-static           one destination period
``clk_bridge``, ``clk_dp``          table writes                  ``dc_fifo`` (table loader)          pointer bit spread below 8.33 ns
``clk_dp``, ``clk_sram``            acquisition words             ``store_fifo`` (``acq_pack``)       pointer bit spread below 7.5 ns
``clk_sram``, ``clk_bridge``        frame and readback packets    ``store_fifo`` x 2 (frame store)    pointer bit spread below 7.5 ns
``clk_bridge``, ``clk_sram``        readback request              ``hs_cdc`` (frame store)            data within two destination
                                                                                                      periods
``clk_bridge``, ``clk_ctrl``        register requests, replies    ``hs_cdc`` each way                 data within two destination
                                                                                                      periods
``clk_dp``, ``clk_ctrl``            events (early, extra, short,  ``pulse_cdc``                       one destination period
                                    clamp)
``clk_link``, ``clk_ctrl``          events (drop, window, slip)   ``pulse_cdc``                       one destination period
``clk_link``, ``clk_ctrl``          drop and slip counts          ``count_cdc``, Gray count stepped   one destination period
                                    (LINK_COUNT)                  at most every 8 source cycles
``clk_bridge``, ``clk_ctrl``        bad packet event              ``pulse_cdc``                       one destination period
``clk_ctrl``, ``clk_link``          train start                   ``pulse_cdc``                       one destination period
``clk_sram``, ``clk_ctrl``          frame and drop counts         ``cfg_cdc``                         one destination period
``clk_link``, ``clk_ctrl``          link frame positions          ``cfg_cdc``                         one destination period
``clk_link``, ``clk_ctrl``          link levels, PLL lock         ``cdc_sync``, quasi-static          20 ns
``clk_dp``, ``clk_ctrl`` (grade 7)  link live after the gates     ``cdc_sync``, quasi-static          20 ns
``clk_dp``, ``clk_bridge``          scanning                      ``cdc_sync``, quasi-static          10 ns
``clk_sram``, ``clk_dp``            store frozen                  ``cdc_sync``, quasi-static          8.33 ns
``clk_bridge``, ``clk_sram``        bridge idle                   ``cdc_sync``, quasi-static          7.5 ns
``clk_bridge``, ``clk_sram``        packet's last word taken      ``cdc_sync`` on a toggle            7.5 ns
                                    (frame store)
``clk_bridge``, ``clk_sram``        tail report of the pads       ``cdc_sync`` on a level that holds  7.5 ns
                                    (``tail_toggle``)             still while the store reads it,
                                                                  after the bridge reset (below)
``usb_clk`` pin, ``clk_bridge``     pin samples of the tail       sampled as data at both edges of    route 0.4 to 2.6 ns (below)
                                    report                        ``clk_bridge``, no synchronizer
``clk_sram``, ``clk_bridge``        store reset of that toggle    ``reset_sync`` in ``clk_bridge``    asserted asynchronously, release
                                                                                                      within one destination period
``clk_ctrl``, ``clk_link``          control reset of              ``reset_sync`` in ``clk_link``      asserted asynchronously, release
                                    ``count_cdc`` (LINK_COUNT)                                        within one destination period
``clk_sram``, ``clk_sram_cap``      write data and enables        falling-edge register, fixed phase  4.13 ns path less setup
``clk_sram_cap``, ``clk_sram``      read data                     fixed phase                         7.13 ns path less setup
any, any                            domain resets                 ``reset_sync``                      release within one destination
                                                                                                      period
==================================  ============================  ==================================  ==================================

``clk_sram`` and ``clk_ctrl`` come from different PLLs, so every signal
between them goes through one of the asynchronous mechanisms of the table
(``cfg_cdc``, ``pulse_cdc``, ``cdc_sync`` or ``reset_sync``), and the check
fails any other path between them as an unknown crossing.

The tail report of the bridge's pads crosses as one level, and the frame
store reads it only when it ends the abort of a packet, after its own
``reset_sync`` of ``rst_bridge`` has released. The level holds still from the
first ``clk_bridge`` edge in ``rst_bridge`` (host chapter) until the next
packet's last word is offered, which needs a packet that the store starts
only after the abort has ended. ``rst_bridge`` falls at the earliest two ``clk_bridge`` edges after
that first edge, 20 ns later. The store's synchronizer releases at the third
``clk_sram`` edge after the fall, and the decision, one cycle later, reads
the report through the two synchronizer stages and one register, so as it
was sampled at the first ``clk_sram`` edge after ``rst_bridge`` fell. The
level has then held still for at least 20 ns, and its route is bound by
7.5 ns like any synchronizer input, so this is an order of events and no
timing exception. In simulation the store stops with an error when the
report changed in the four ``clk_sram`` edges before a decision that reads
it (frame store chapter).

The pads' two samples of the ``usb_clk`` pin (host chapter, tail report)
take the pin as data in ``clk_bridge``. Our edge at the I/O cells lies
within 0.7 ns of the pin edge either way (0.5 ns PLL C error, 0.2 ns for the
CLKOS tree), the pin reaches the samples after its input buffer (0.92 to
0.97 ns at grade 8) and a route r, and we allow the bridge a duty cycle of
45 to 55%, with 0.2 ns of setup and 0.1 ns of hold at the samples. The
rising-edge sample must see the pin low. The pin's rise arrives at
0.92 - 0.7 + r at the earliest, after the hold for any r, and its fall
before at 0.97 + 0.7 + r - 4.5 at the latest, which must come 0.2 ns before
our edge, so r < 2.63 ns. The falling-edge sample at 5.0 ns must see the pin
high. The rise must arrive 0.2 ns before it, 0.97 + 0.7 + r < 4.8, so
r < 3.13 ns, and the fall may arrive 0.1 ns after it at the earliest,
0.92 - 0.7 + 4.5 + r > 5.1, so r > 0.38 ns. We bound the routed delay of
both samples to 0.4 to 2.6 ns and hold them in the bridge's top pad region,
a few tiles from ``usb_clk``. ``scripts/crossings.py`` fails a route outside
that range or a missing sample. At grade 7 the slower buffer moves both
limits down by its extra delay, which the check does not take into account.

Bounds counted in destination periods take the periods of the build's
grade. At grade 7 ``clk_dp`` runs at 12.5 ns, so a synchronizer into it has
12.5 ns and a handshake 25 ns where the table shows the grade 8 figures,
while ``clk_link`` keeps 8.33 ns. The Gray pointer bounds follow in the same
way. The table loader's pointers are held to 10 ns at grade 7, where
``clk_bridge`` is the faster clock, and the others keep their figures. The
check tells the grade from the report,
where only grade 7 has a ``clk_link`` net of its own, refuses a ``--grade``
that disagrees, and fails any clock whose frequency in the report differs
from that grade's.

The check (``scripts/crossings.py``) takes every routed net from nextpnr's
detailed timing report, with its fastest and slowest delay to each endpoint.
For each Gray pointer of the table loader, the acquisition FIFO, the frame
store's packet and readback FIFOs and the four link FIFOs, it collects the
nets into that pointer's synchronizer (``u_wr_gray.meta`` or
``u_rd_gray.meta`` of the FIFO). The spread is the slowest delay of the
latest bit less the fastest delay of the earliest, and it must be below one
period of the faster of the FIFO's two clocks. Each bit's slowest delay is
also held to one destination period as a synchronizer input. A pointer with
fewer than two bits in the report fails, and so does a pointer synchronizer
of a FIFO that the check does not know.

The grade 7 gearbox has two windows. The 80 MHz clock rises with the
``clk_link`` edge that starts each slot. ``middle`` rises at the end of the
slot's first link cycle, and ``clk_dp`` samples it at its mid-slot edge
4.17 ns later, with another 4.17 ns before ``middle`` falls. The payload and
the slot count are loaded one link edge later, at the end of the slot's
second link cycle, and held for a whole slot, and ``clk_dp`` takes them at
the next slot boundary. That gives them 8.33 ns of setup and 16.67 ns of
hold, and we bound the routed delay by the setup figure. As for the PLL B
phases, the check takes 0.6 ns of clock to out and setup off each window,
which leaves 3.57 ns for ``middle`` and 7.73 ns for the payload. The load
enables (``load_middle``, ``zero_count``, ``load_count``, ``zero_data``,
``load_data``) are ``clk_link``
registers feeding ``clk_link`` registers and make no crossing. A path from one
of them, or from any other link register outside the rows above, into
``clk_dp`` fails the check as an unknown crossing, and a grade 7 report
without the mark, the payload or the reset fails as well.

``tests/crossings/run_checks.sh`` runs the check in CI on a small grade 7
report (``tests/cases/reports/crossings_g7.json``), whose names and delays come from a
routed grade 7 run, and on edited copies of it. The clean report passes, and
so do a payload 7.72 ns late and the table loader's write pointer into
``clk_dp`` moved whole so that its latest bit arrives at 12.40 ns.
A payload at 7.80 ns, a mark at 3.60 ns, that pointer at 12.60 ns, a lost
mark, a load enable moved into ``clk_dp``, a ``clk_dp`` of 120 MHz and a
``--grade 8`` must each fail. The same report turned into a grade 8 build
passes, and fails with the pointer at 12.40 ns, whose bound is then 8.33 ns.
For the Gray pointers, one bit of the packet FIFO's write pointer moved to
9.0 ns fails on its spread while its own 10 ns bound holds, and every bit of
the readback FIFO's write pointer moved past 10 ns fails on the bit bound
with a small spread. A table loader pointer with a spread of 9.1 ns passes
at grade 7 and fails as a grade 8 build, and a report without the
acquisition FIFO's read pointer fails.

The bound on ``enc_ref`` is a term of the alignment window in the
specification. Half a link cycle (4.17 ns) separates the sampling edge from
the reference edge, and 2.0 ns of routed skew leaves the rest for the
register's setup and hold and the PLL's jitter. nextpnr leaves this net out
of its timing report, so ``hold_report.py --enc-ref`` checks it on the routed
netlist (Hold, below).

The line start never leaves ``clk_dp``. At grade 8 ``clk_link`` and
``clk_dp`` are one net, and at grade 7 the links' rejoin gates sit after the
gearbox in ``clk_dp`` (link chapter), so the line start has no crossing at
either grade.

PLL C's two outputs make no crossing, because CLKOP clocks no register. The
crossing check fails a path between two clocks that fits none of the
mechanisms above, so a register put on CLKOP later would show up there.

Resets
======

Two things start a reset: the ``rst_n`` pin (pulled up, low to reset) and a
PLL out of lock. Each domain's reset is asserted asynchronously by its sources
and released synchronously by ``reset_sync`` in its own clock.

================  =====================================  =================================================
Reset             Asserted by                            A reset of this domain alone
================  =====================================  =================================================
``rst_word[k]``   ``rst_link``, or link k's restart      Converter k's eight channels are blanked, its
                                                         FIFO write side and word registers clear, and
                                                         the link realigns and rejoins at the next line
                                                         sync. The other links and domains go on.
``rst_link``      ``rst_n``, PLL A lock                  Every link and the slot timer restart and all
                                                         32 channels are blanked until each link has
                                                         found the encode phase and aligned again.
``rst_dp``        ``rst_n``, PLL A lock                  Lines in flight are dropped and no output comes
                                                         from them. Tables and weight banks keep their
                                                         contents (beamformer and chain chapters), so no
                                                         reload is needed. Table writes still on their
                                                         way are lost. The sequencer takes a freeze
                                                         back from the frame store, and a sync still
                                                         high when the reset ends starts its frame in
                                                         its own slot or not at all (host chapter).
``rst_sram``      ``rst_n``, PLL B lock                  The SRAM is deselected for two cycles first,
                                                         then the frame store resets and the frame in
                                                         progress is lost (frame store chapter).
``rst_bridge``    ``rst_n``, PLL C lock                  The packet on the bus is aborted. A frame whose
                                                         last word has not moved at the pins returns to
                                                         FULL and is offered again. Once its last SRAM
                                                         read has been commanded, the store decides this
                                                         only after the reset has ended (frame store
                                                         chapter).
``rst_ctrl``      ``rst_n``, PLL D lock                  Registers return to their reset values, which
                                                         ``cfg_cdc`` carries into the other domains. A
                                                         register request in flight is sent again by the
                                                         parser (host chapter). An SPI transfer stops
                                                         with every chip select high. LINK_COUNT is
                                                         cleared, and only by this reset.
================  =====================================  =================================================

Where one reset register would have to reach loads far apart, the last
stage is copied. A copy is a register of its own with the same input as the
last stage and the ``keep`` attribute (``reset_sync`` parameter ``COPIES``),
so every copy asserts and releases in the same cycle as the reset it copies
and the placer can put it beside its loads. A reset that is used as data, in
a full flag or an accept, is taken from a copy beside that logic.

=====================  ==============  ==================================================
Copy                   Copy of         Loads
=====================  ==============  ==================================================
``rst_link_slot``      ``rst_link``    slot timer, first stages of the slot phase copies
``rst_link_copy``      ``rst_link``    later stages of the slot phase copies
``rst_link_regs``      ``rst_link``    link side of the register file's crossings
``rst_control``,       ``rst_link``    second stage in each link, for its control, the
``rst_train``,                         control's training registers, and the FIFO read
``rst_local``                          side with the rest of the link
``rst_dp_seq``         ``rst_dp``      sequencer
``rst_sram_acq``       ``rst_sram``    read side of the acquisition FIFO
``rst_bridge_tables``  ``rst_bridge``  write side of the table loader's FIFO
``rst_bridge_pins``    ``rst_bridge``  pin engine and the top pin group
``rst_bridge_far``     ``rst_bridge``  bottom-edge pin groups of the bridge
``rst_store_pkt``,     ``rst_store``   write sides of the frame store's packet and
``rst_store_rbk``                      readback FIFOs
accept copy in         ``rst_store``   the SRAM controller's command accept
``sram_ctrl``
=====================  ==============  ==================================================

At grade 7 the single SRAM and bridge registers sat up to 4.5 ns of routing
from the FIFOs and missed ``clk_sram`` by up to 1.0 ns and ``clk_bridge`` by
1.48 ns, which the FIFO side copies remove. On spread g7-12
(runs/pnr-spread-g7-12.md) ``rst_link`` still reached a slot phase copy
1.45 ns late and the register file's training crossing 0.49 ns late, and
``rst_bridge`` reached the bridge core 0.68 ns late and a bottom pin group
0.16 ns late. Those loads now take the four newer copies.

A port never accepts a transfer while the logic behind it is in reset.
``dc_fifo``, ``store_fifo`` and ``hs_cdc`` take each side's reset into the
other side through a ``reset_sync`` in the other side's clock. A reset of
either side therefore clears both, so no transfer is left half done, and
``hs_cdc`` drops the request in flight. The source side is not ready and the
destination side not valid while either reset is asserted. A side's own reset
is not taken back into it, so a side is open in the first cycle after its own
reset ends. The other side follows when its copy of the reset is released,
three of its clock edges after the reset ends. For example, after
``rst_bridge`` alone the table loader takes a write in the first
``clk_bridge`` cycle, and the ``clk_dp`` side delivers it once its copy of the
reset has gone.

Some registers in ``clk_bridge`` are not cleared by ``rst_bridge``. The
toggle that reports the take of a frame packet's last word to the frame store
is cleared only by the store's own reset, which a ``reset_sync`` brings into
``clk_bridge``. The pin engine's ``tail_toggle`` and ``tail_offer`` and its
flags of last words are cleared only by ``rst_sram`` through the bridge's
``reset_sync`` of it, and the ``usb_txe_n`` pad register and the pads'
samples of the ``usb_clk`` pin have no reset. A
take or a move at the pins just before a bridge reset therefore still
reaches the store, which waits for the end of that reset before it frees or
returns the frame's buffer.

``pulse_cdc`` resets its destination with its source, because a source reset
clears the toggle and the destination would take that for a pulse. After
either reset the destination waits three cycles before it reports pulses, so
an event in that time is lost.

``cfg_cdc`` compares two successive captures in the cycle after the second
one and takes the value in the cycle after that, so the full-width compare
drives one register and the output's clock enable comes from a register. A
value is taken only if no capture has replaced it since the compare.
``cfg_cdc`` resets each side with its own reset only. Its held value has no
reset and follows the registers while they are in reset, so a request in
flight at a source reset is captured from values the registers held, never
from the destination's placeholder, and a control-domain reset leaves the
links enabled (``top_ctrl_reset_dp``).

The rule on replaced captures came from simulating a source reset around a
load. A source reset clears the request toggle at once, so with a request in
flight the destination sees the toggle change twice within two cycles and
captures twice in a row, the second time while the held value changes to
the reset value. The design took that second capture, which had never been
compared. The unit test ``common_cfg_cdc_reset`` asserts the source reset at
20 phases in each of 8 cycles after a load, at four clock ratios (the
control clock into the datapath and link clocks, and the link and SRAM
clocks into the control clock). Each bit of a capture takes the held value
as it was up to two destination periods before the edge, the routed bound of
that crossing, and a reset in the setup window of a load edge leaves each
bit of the held value old or reset at random. The old code put a value that
the source never held on the output in 82 checks. With the rule, 128 such
mixes are made and 8 of them captured, and none reaches the output, because
the next capture never agrees with it. The test runs in Icarus without
timing, so the setup window (300 ps) and the capture delays are modelled,
not measured. Two captures in successive cycles that one change of the held
value tears in exactly the same bits would still agree. The random delays of
the test make that unlikely, and it was not seen.

``count_cdc`` counts events in the source clock and shows the count in Gray
code, stepping at most once every eight source cycles, so its bits change
one at a time and never twice within a destination period plus the routed
bound. The destination's synchronizer therefore always holds a count that
the source showed, and LINK_COUNT is exact for any spacing of the events. A
burst is shown at one step per 67 ns. The count is cleared by the
destination's reset, which the source takes through a ``reset_sync``, and
the source domain's own reset does not touch it. ``common_count_cdc``
samples each synchronizer bit up to one destination period late and fails
with a count that runs ahead or goes back when the steps are not spaced
(``GAP`` = 1).

The link FIFO (``link_fifo``) feeds each reset into the
``reset_sync`` of both of its sides, so each side stays closed for three
cycles of its own clock after either reset ends.

The SRAM pin registers are never reset, so a write in flight completes
(design review finding 7).

Only registers whose value after a reset is seen outside their unit, or
decides what the unit does next, take the reset. These are the valid flags,
counters, state machines, event and status flags, and the write enables of
tables that keep their contents through a reset. Data registers, products
and sums have no reset, and neither have the first and last marks and other
fields that travel beside a valid flag, the line registers that a line's
first sample loads, or copies that are loaded from reset registers in every
cycle. The low-pass filter's history load copies are an example. In the
first edge of a reset they still hold the cycle before it, and after that
they follow ``arrive``, which the reset clears. They move only the history,
which the first sample of a line clears anyway.

Each of these registers is written before it is read. The four-state run
shows them unknown after reset while every control output is known, and
the top-level cases compare every word bit for bit with the model, so a
data register read before its first write would show as a difference.
Registers without reset also pack into any slice, while registers with an
asynchronous reset share a slice's one LSR net only with registers on the
same reset. ``scripts/reset_fanout.py`` counts the flip-flops on each reset
net of a synthesized netlist, and ``runs/reset-fanout-1.md`` compares the
counts before and after the resets were taken off.

The pin plan puts ``rst_n`` on ``AD3``, which has no I/O register. It needs
none, because ``reset_sync`` takes it asynchronously.

Hold
====

Every register path of the receive image that is not one of the crossings
above runs within one primary clock, within one edge clock, or between two
outputs of one PLL, so hold comes down
to three terms: the shortest routed path, the skew of the clock trees, and
the relation between the launch and capture edges. nextpnr-ecp5 covers the
first term only, within one clock, and the release flow therefore runs
``scripts/hold_report.py`` on every routed run.

What nextpnr checks
-------------------

Its timing engine has a min-delay check and prints ``N Hold/min time
violations`` when N is above zero. It checks a path only within one clock or
between two clocks with a single combinational driver in common, and it
takes primary and edge clock trees as ideal. Two outputs of one PLL are
unrelated to it, pins are asynchronous end points, and for a clock derived
through LUTs it counts the LUT delays without their routing and with the
wrong sign. With ideal trees no path within one primary clock can fail,
because the shortest clock-to-out (0.33 ns at grade 8) exceeds the longest
hold time (0.28 ns). A small design with a late capture clock shows all of
this (``tests/hold/hold_skew.sv``, ``runs/hold-check-1.md``): nextpnr flags
the safe path out of the late clock and misses the one into it.

How we check it
---------------

``hold_report.py`` loads the routed netlist back into nextpnr with nothing
to pack, place or route, writes an SDF and times every register input from
its minimum delays. It takes the phase of every PLL output from the routed
PLL parameters, with the phase counted as in PLL settings above, and the I/O
register figures from the Trellis database, since nextpnr writes a flat
0.5 ns for those. A path meets hold when::

    offset + launch clock delay + clock-to-out + data path
        >= capture clock delay + hold time + assumed skew

with minimum delays on the left and maximum delays on the right. The offset
is the launch edge less the capture edge that must not see the new data,
which is the first capture edge after the launch edge less one capture
period. Where launch and capture share part of a clock route, its spread is
counted once. Any hold line from nextpnr fails the check too.

=======================================  ==========  =================================================
Launch, capture                          Offset, ns  Reason
=======================================  ==========  =================================================
any clock, the same clock and edge       0           the capture edge is the launch edge
``clk_sram``, falling ``clk_sram``       3.750       half a period
falling ``clk_sram``, ``clk_sram_cap``   3.375       ``clk_sram_cap`` rises 0.375 ns after ``clk_sram``
``clk_sram_cap``, ``clk_sram``           0.375       the same phase step, the other way
``clk_link_q``, ``clk_dp`` (grade 8)     2.083       ``clk_link_q`` trails by one VCO period
falling ``clk_link_q``, ``clk_link_q``   4.167       half a period
``enc_ref`` as data, ``clk_dp``          4.167       rising edge only, see below
``clk_link``, ``clk_dp`` (grade 7)       0           the 80 MHz edge meets a link edge every 25 ns
=======================================  ==========  =================================================

nextpnr models no clock tree delay, so the skew is assumed: 0.2 ns between
two sinks of one primary clock (the figure of the pin and bank plan for I/O
cells of one edge) and 0.4 ns between sinks of two outputs of one PLL, which
adds 0.2 ns between the outputs. Nothing on this machine confirms these
figures. In the routed SDF a PLL output reaches its DCCA in 0.150 ns, and the
DCCA reaches every one of its clock pins in 0 ns (44,977 pins on
``clk_dp``). The Trellis timing database times general routing and the
slice, block RAM and I/O cells, and has no entry for the global clock
network, the DCCA or the PLL. The figures can only be confirmed on the board.
``hold_report.py --skew-list 0.3,0.4`` lists the inputs that would fail with
a larger skew within one clock (0.2 ns more between PLL outputs), for
information, and the release runs it on every seed. A path from one PLL output into a
synchronizer or handshake register of another, recognized by the names of
the crossing check, is reported but does not fail, because missing hold
there costs at most one synchronizer cycle.

``enc_ref`` is sampled as data by ``slot_timer``, which looks for rising
edges only, because the falling edge of the 40 MHz reference lands on a
``clk_link`` edge. No other check times this net, since nextpnr leaves it
out of its report, so ``hold_report.py`` also checks its setup to the link
edge 4.17 ns after the reference edge, with the same 0.4 ns skew. With
``--enc-ref``, which the release gives, it holds the route to the bound of
the crossing table as well: the slowest delay from PLL A's CLKOS to the
first register's data input, less the fastest delay of ``clk_link`` to that
register's clock pin, must be at most 2.0 ns, and a run in which no register
of PLL A samples ``enc_ref`` fails. ``tests/hold/hold_enc_ref.sv`` samples a
PLL output on another output of the same PLL. Its routed build passes, and
copies of it whose SDF moves the route to 2.45 ns pass and to 2.60 ns fail,
against 0.49 ns of clock delay, and ``--enc-ref`` on a design without the
net fails.

Not covered here: paths between clocks from different sources, which the
crossing check bounds, paths from and to pins, which ``io_placement.py``
holds against the interface budgets of the pin and bank plan, and the
asynchronous assertion of the domain resets.

Results
-------

On run j (``runs/hold-check-1.md``) hold is met on both seeds. The smallest
slack within one clock is 0.117 ns (``clk_dp``, a line buffer address), and
between two outputs of one PLL 0.774 ns (read data from ``clk_sram_cap``).
Seed 3 fails the ``enc_ref`` setup by 0.864 ns: the reference takes 4.39 to
4.78 ns to reach its synchronizer, longer than the 4.17 ns before the link
edge, so the slot grid comes out one link cycle later than on seed 2, where
it takes 3.03 to 3.31 ns. Both seeds put PLL A on the lower-left PLL site, where
``enc_clk`` comes over 3.9 to 4.3 ns of fabric, and PLL B on the upper-left
one, the other way round from the PLL settings above.

On the committed seeds (``runs/hold-check-2.md``) hold is met at the assumed
figures, and the thinnest input within one clock has 0.063 ns at grade 8.
At 0.3 ns within one clock, 8 inputs fail at grade 8 and 23 at grade 7.
Most are the write address of a beamformer weight bank, whose register the
placer puts in the LUT RAM's own write slice. At grade 7, 7 gearbox payload
bits are among them, although the gearbox holds them for 8.33 ns. At 0.4 ns
3,166 inputs fail at grade 8 and 1,039 at grade 7, nearly all between
registers of one tile with no logic between them. The skew between such
registers should be a small part of the tree skew across the die, but
nothing here measures it.
