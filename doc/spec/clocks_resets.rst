Clocks and resets
-----------------

The clock and reset plan holds the PLL settings, the converter clocks, the
list of crossings with their mechanisms and routed bounds, and the effect of
a reset of each domain alone. This chapter keeps the rules that the RTL and
the tests rely on.

Four PLLs make every internal clock. PLL A takes the 40 MHz encode clock on
its dedicated pin and is fed back from its 40 MHz reference output, so the
link clock's phase against the encode clock is fixed by the loop at every
power-up. PLL B takes the encode clock over fabric routing and makes the SRAM
clock, its forward phase (4.5 ns) and capture phase (0.375 ns). PLL D takes
the encode clock the same way and makes the 50 MHz control clock. PLL C
deskews the bridge clock onto the bridge's I/O registers. Every VCO stays
inside its range with the reference 200 ppm off.

Every domain has its own reset, asserted asynchronously by the board reset or
a PLL out of lock and released synchronously in its own clock. A reset of one
domain alone never reaches another domain's logic, except through the crossing
blocks. ``dc_fifo``, ``store_fifo`` and ``hs_cdc`` carry a reset of either
side into the other side through a ``reset_sync``, so that no transfer is half
done, and hold the source side not ready and the destination side not valid
while either reset is asserted. A side is open in the first cycle after its
own reset ends, and the other side three of its own clock edges later.
``pulse_cdc`` resets its destination with its source, so a source reset alone
makes no pulse. ``count_cdc`` (LINK_COUNT) is cleared by its destination's
reset, which its source side takes through a ``reset_sync``, and a source
reset leaves the count as it is. ``cfg_cdc`` resets each side with its own
reset. A source reset can make its destination capture twice in successive
cycles, the second time while the held value changes, so a value is taken only
if no capture has replaced it since the compare. A source reset in the setup
window of a load can leave the held value with some bits old and some reset,
and the next capture does not agree with such a mix, so it is not taken.
``common_cfg_cdc_reset`` simulates both with a modelled setup window at every
phase around a load (clock and reset plan). Some resets reach their units
through copies of their last register, which assert and release in the same
cycle as the original. The acquisition FIFO's read side, the table loader's
write side and the frame store's two output FIFOs take such copies of
``rst_sram``, ``rst_bridge`` and ``rst_store``, and the clock and reset plan
lists them all. Data registers,
and marks and fields that are read only with a valid flag, have no reset
(clock and reset plan). The testbench forces each domain's reset alone in mid-traffic.

The link cut (register ``LINK_CUT``) depends on the phase of the link clock
against the encode clock. With PLL A as above its reset value of 37 places
the simulated converters' first alignment (position 6) at window position 5
and their trained position (7) at window position 6.
On a board the host sets it at bring-up from the frame positions that
``LINK_STATUS`` shows (link chapter).

Inside the datapath the large units (the four chains, the beamformer, the
acquisition packer and the register hops between them) take their reset from
two register stages of their own that follow ``rst_dp``. They enter reset two
cycles after ``rst_dp`` rises and leave it two cycles after it falls, so a
single reset register no longer spans the die. The beamformer's second stage
is itself five registers, one for its control and one per beam, because its
registers cover most of the die. Each link takes ``rst_link`` the same way,
the first stage in the top level and the second in the link, as three
registers (its control, the control's training registers, and the FIFO and
the rest), because one register for the link's 677 reset loads took up to
9.3 ns of routing at grade 7 (``runs/pnr-spread-g7-14.md``). The sequencer, the table
loader and the crossing blocks take ``rst_dp`` itself. The sequencer's sync
pad flops and its register of the previous slot's line sync sample have no
reset and keep sampling through ``rst_dp``, so a reset that ends while a sync
is high on the pin cannot turn it into a rising edge a slot late (host
chapter, Datapath reset). The slot signals reach
each link, the beamformer and the sequencer the same way, from a register of
their own loaded with the phase that the slot timer will show in the next
cycle, so each copy equals the timer's output in every cycle once the phase is
found. At grade 7 the datapath takes its slot signals from the gearbox
instead, and the gearbox's datapath side is reset with the link domain,
through a ``reset_sync`` in ``clk_dp``, never by ``rst_dp``. The slot phase
therefore runs on through a datapath reset at both grades, and the
sequencer's first slot end after the reset is a real one. Reset by
``rst_dp``, the gearbox showed the last phase for one or two extra cycles
after the reset, and a line sync taken in the slot where the reset ended
moved one slot early in the delay line, so the frame it started was wrong in
many words. Each link likewise takes its reset from two stages of its own.
The line start reaches each link's rejoin gate (in the link at grade 8, after
the gearbox at grade 7) from a register beside it, loaded with the decision
that the sequencer's own ``line_start`` register takes, so both rise in the
same cycle; each link's ``live`` returns to the sequencer through a register
beside the gate, one cycle late, and the sequencer counts blanking from the
cycle after the line start. The floorplan document lists every replicated
register.
