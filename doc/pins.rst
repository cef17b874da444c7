=================
Pin and bank plan
=================

The receive image uses 194 of the 259 user I/O of the LFE5U-85F in the
CABGA554 package. The four converters come in as 41 LVDS pairs (40 converter
pairs and the encode clock) on the 2.5 V banks of the left and right sides,
and the SRAM, the USB FIFO bridge and the board reset take 98 LVCMOS33 pins on
the 3.3 V banks of the top and bottom. The converter control, the transmit
syncs and two LEDs take 14 LVCMOS25 pins in the side banks.

``scripts/gen_pins.py`` places every port by rule from the Trellis database
(I/O list, tile grid and edge clock multiplexers), which it reads at run time.
One run writes ``constraints/rx_top.lpf`` and the tables at the end of this
document, so the two cannot disagree, and ``--check`` fails when either is out
of date. The prose below explains the rules and the budgets. The figures in
the tables come from the database.

Converters
==========

Each converter has a bank of its own: A (k = 0) in bank 7, B in bank 6, C in
bank 2 and D in bank 3. Bit 8k + d of ``adc_data`` is lane d of converter k.
Every pair is an A/B or C/D pair with the 100 ohm input termination
(``DIFFRESISTOR=100``), and one LOCATE on the true pin places each pair.

The edge clock multiplexers in the database (tiles ``ECLK_L`` and ``ECLK_R``)
decide where the DCO may go. An ECLKSYNC input takes only the true pins of the
four PCLK pairs of its side (``PCLKT6_0``, ``PCLKT6_1``, ``PCLKT7_0``,
``PCLKT7_1`` on the left), the two adjacent PLLs or fabric routing. The
``GR_PCLK`` pins cannot feed it. CLKDIV 0 of a side takes only ECLK 0 of
either bank, and CLKDIV 1 only ECLK 1. The plan follows from that:

=========  ====  ==========  ==========  ==========  ========  ==========================
Converter  Bank  DCO pin     DCO ball    Edge clock  Divider   Lane 0
=========  ====  ==========  ==========  ==========  ========  ==========================
A          7     PCLKT7_0    N6          ECLK 0      CLKDIV 0  bank 6, ``PCLKT6_0`` pair
B          6     PCLKT6_1    H3          ECLK 1      CLKDIV 1  bank 6
C          2     PCLKT2_0    N21         ECLK 0      CLKDIV 0  bank 3, ``PCLKT3_0`` pair
D          3     PCLKT3_1    H24         ECLK 1      CLKDIV 1  bank 3
=========  ====  ==========  ==========  ==========  ========  ==========================

Lane 0 of A and of C sits in the neighbouring bank, on the pair just across
the bank boundary, because of how nextpnr-ecp5 assigns edge clocks. Its
packer gives the first edge clock it meets in a bank index 0 and takes ECLK 1
only when ECLK 0 of that bank is already used. It offers no constraint for
the index. With every pin of A in bank 7 and every pin of B in bank 6, both
would get ECLK 0 and both dividers would ask for CLKDIV 0, which fails in
packing. With lane 0 of A in bank 6, A's edge clock also drives ECLK 0 of bank
6 through the neighbour path of the edge clock tree, and B is pushed to ECLK 1.
The same holds for C and D on the right. The left ``ECLKBRIDGECS`` would
also force ECLK 1, but only on the left side, so we use one rule for both
sides. The proof run (``runs/pins-io-build.md``) shows the resulting routing
in the bitstream.

The packer visits the IDDRX2F instances in name order, so the RTL must keep
the instances of A before those of B and of C before those of D. Generate
loops indexed by k (``g_link[0]`` to ``g_link[3]``) do this. In the other
order the build stops with an error, it does not build a wrong design.

Lanes fill the pairs nearest to the DCO pair, the frame clock taking the other
pair of the DCO's row. The pairs on PLL input pins stay free: ``C2``/``C1``
(upper left PLL) carries the encode clock, and the others are spares.

Encode clock, converter control and syncs
=========================================

``enc_clk`` enters on ``C2``/``C1``, the dedicated input of the upper-left PLL
(PLL A, 0.25 ns routed). PLL B and PLL D take the same net through fabric
routing (4.2 ns routed to PLL B in the proof run), which costs nothing because
their phase against the encode clock does not matter. The board needs no second copy of
the encode clock.

The SPI and power-down pins (10) sit at the far end of bank 6, away from the
LVDS rows, and ``line_sync``, ``frame_sync`` and ``led[1:0]`` at the far end
of bank 3. The LEDs run from 2.5 V (A: an LED with a forward voltage below
2 V, or a transistor), because no 3.3 V pin is left.

Top and bottom
==============

The top (banks 0 and 1) has 72 pins and the bottom (banks 4 and 8) 27, 99 in
all, 98 once the flash chip select ``CSSPIN`` (``AA2``) is kept for
configuration. The SRAM drives 59 pins (36 data, 20 address, clock, chip
enable, write enable) and the bridge 38 (32 data, clock, five strobes), 97 in
all. The board straps the rest of both full pin sets: the SRAM's byte writes,
second and third chip enables, clock enable, ADV/LD, output enable, sleep and
mode (11 pins), and the bridge's byte enables, wake-up, two GPIO and reset
(8 pins). The one pin left takes ``rst_n``.

The database adds one detail that the earlier counts did not show. Ball
``AD3`` (``WRITEN``, bank 8) sits on a tile without I/O logic, so it has no
input or output register. It cannot carry an SRAM or bridge signal, which are
all launched and captured in I/O registers, but it suits ``rst_n``, which
needs none. The generator finds such pins in the tile grid and refuses to put
a registered port there.

==============================================  ====  ============================================
Group                                           Pins  Where
==============================================  ====  ============================================
SRAM data 31:0                                  32    bank 0, in column order
SRAM clock, controls, address 15:0, data 35:32  23    bank 1, right of the bridge group
SRAM address 19:16                              4     bank 8, the flash data pins ``D0`` to ``D3``
bridge clock, strobes, data 10:0                17    bank 1, around ``E13``
bridge data 31:11                               21    bank 4 (14), then bank 8 (7)
board reset                                     1     ``AD3``, bank 8
==============================================  ====  ============================================

The bridge clock is on ``E13`` (``PCLKT1_1``), a top-bank PCLK pin with a
dedicated path into the upper-right PLL (0.25 ns routed, against 3.1 ns from
``PCLKT0_0``). PLL C runs there in zero-delay mode, because the capture of the
bridge's outputs does not close on the primary clock tree alone (see the
bridge budget).

The SRAM address bits 19:16 share the flash data pins. During configuration
the FPGA leaves them floating and the SRAM is deselected (the board pulls
``sram_ce_n`` high), so the flash sees no load it can notice. ``SYSCONFIG
MASTER_SPI_PORT=DISABLE`` releases those pins to the design after
configuration. Bank 8 is a die height away from the SRAM logic at the top. In
the proof run a direct path from a top register to a bank 8 pin register took
8.4 ns, so these bits need one register stage on the way. The SRAM controller
passes every address and control bit through one fabric register before its
I/O register, and delays the write data and the read tags by one cycle to
match (frame store chapter). The stage is not tied to a region, so nextpnr
places each of its registers between the store and the pad it feeds, and the
two halves of the path are timed as ordinary ``clk_sram`` paths. The budget
below starts at the I/O registers and is the same with or without the stage.

The plan uses 194 pins, against the requirement's estimate of about 220 and
the architecture's about 200. The difference from 220 is mainly the 19
strapped pins. The count is 82 LVDS, 14 LVCMOS25 and 98 LVCMOS33 pins, and 64
pins stay spare, all in the side banks.

Rules for the RTL
=================

* Every SRAM and bridge pin register is an explicit ``OFS1P3DX``,
  ``OFS1P3BX``, ``IFS1P3DX`` or ``IFS1P3BX``, and each bidirectional pin a
  ``BB``. The tristate enable of every data pin has its own ``OFS1P3BX``.
  yosys merges flip-flops with the same input, so 36 output enables written
  as one vector become one flip-flop that nextpnr cannot pack into 36 I/O
  cells.
* An I/O cell has one clock for its input, output and tristate registers. The
  SRAM data pins therefore run entirely on ``clk_sram_cap``.
* Bank 8 pins take a pipeline stage, as above. The SRAM address and controls
  all take it.
* The instance order of the link receivers keeps A before B and C before D.

Interface budgets
=================

``tests/pins/budget.py`` computes every margin below from the speed grade data
in the Trellis database (speed 8 and speed 7) and the assumed figures marked
(A). nextpnr-ecp5 models the global and edge clock networks as ideal, so the
clock tree figures are assumed too and can only be confirmed on the board.
Times are in ns.

===================================================================  ===================
Assumed figure                                                       Value
===================================================================  ===================
clock tree skew between I/O cells of one edge, or two PLL B outputs  0.2 (A)
clock tree skew, top edge against bottom edge                        0.4 (A)
board flight of any trace                                            0.2 to 0.5 (A)
SRAM setup, hold (tS, tH)                                            1.5, 0.5 (A)
SRAM clock to output, output hold (tCO, tDOH)                        3.5, 1.5 (A)
SRAM clock to high-Z, to low-Z (tCHZ max, tCLZ min)                  3.5, 1.5 (A)
bridge output valid after its clock                                  1.0 to 7.0 (A)
bridge input setup, hold                                             1.0, 0 (A)
PLL C error and tree skew, I/O cells against the fed-back clock      0.5 either way (A)
primary clock tree from a PCLK pin, no PLL                           2.5 to 5.7 (A)
transmit controller, sync after its encode edge                      1.0 to 6.0 (A)
sync flight                                                          up to 1.0 (A)
converter data against DCO                                           0.2 either way (A)
converter and DCO jitter, peak to peak                               0.1 (A)
pair to pair length mismatch                                         0.1 (A)
edge clock skew across a bank and its neighbour                      0.1 (A)
lane against DCO drift over temperature after training               0.25 either way (A)
DELAYF step, 128 steps                                               0.025 (A)
===================================================================  ===================

The DELAYF step is the typical figure used in ECP5 designs. We could not
retrieve the data sheet value, so it is assumed. The FPGA figures read from
the database are, for speed 8 (speed 7 in parentheses): output register
1.018 (1.109), ODDRX1F 0.74 (0.86), tristate register 0.763 (0.898), LVCMOS33
output buffer 1.82 to 2.19 (1.90 to 2.43), tristate buffer 2.11 to 2.54 (2.16
to 2.78), LVCMOS33 input buffer 0.92 to 0.97 (0.96 to 1.06), input register
setup 0.317 (0.378) and hold 0.258 (0.285), IDDRX2F setup 0.284 (0.365) and
hold 0.098 (0.055).

SRAM at 133.33 MHz
------------------

Address and controls leave their I/O registers on ``clk_sram``. The clock
leaves an ODDRX1F on ``clk_sram_fwd``, which trails ``clk_sram`` by the
forward phase, so the SRAM samples each address on the forwarded edge of the
same cycle. Write data leave on ``clk_sram_cap`` edge j for SRAM edge j, and
read data driven after SRAM edge k are captured on ``clk_sram_cap`` edge
k + 2, two cycles after the address. This is the timeline of the SRAM
controller in the specification. The address bits 19:16 on the bottom edge
carry the larger clock tree skew. ``budget.py --search`` tries every point
of the PLL B phase grid (0.1875 ns steps at the 666.67 MHz VCO) for the
phases with the largest smallest margin at both grades, and gives a forward
phase of 4.5 ns (CLKOS_CPHASE 7, CLKOS_FPHASE 0) and a capture phase of
0.375 ns (CLKOS2_CPHASE 4, CLKOS2_FPHASE 2):

======================================  ==========  ==========
Margin                                     grade 8     grade 7
======================================  ==========  ==========
address setup, top pins                       1.65        1.52
address hold, top pins                        1.70        1.51
address setup, bits 19:16                     1.45        1.32
address hold, bits 19:16                      1.50        1.31
write data setup                              1.27        1.15
write data hold                               2.08        1.89
read capture setup                            1.75        1.24
read capture hold                             1.35        1.56
read to write, SRAM off before FPGA on        6.61        6.43
write to read, FPGA off before SRAM on        4.18        4.01
======================================  ==========  ==========

These are the defaults of ``clock_reset`` (``SRAM_FWD_CPHASE`` 7,
``SRAM_FWD_FPHASE`` 0, ``SRAM_CAP_CPHASE`` 4, ``SRAM_CAP_FPHASE`` 2). Every
margin is at least 1.15 ns at both grades. The thinnest are the write data
setup at grade 7, which a later capture phase would shorten, and the read
capture setup at grade 7, which an earlier one would shorten. At the 533.33 MHz
VCO, the other PLL B setting inside the range, the best grid point gives
1.150 ns, the same to the precision of these figures (clock and reset plan).

The two last rows are the bus turnaround. The FPGA drives a write for a
whole cycle plus the spread of its tristate path, while the SRAM leaves a gap
of one cycle less tCHZ plus tCLZ between its own read data. With a read and
a write in adjacent SRAM cycles the drivers would overlap at any phase, by
0.88 ns before and 3.32 ns after a write that sits between reads (1.07 and
3.49 ns at grade 7). The frame store therefore never puts a read and a write
in adjacent cycles, and the deselected cycle between them moves the second
driver one period (7.5 ns) later. For a write after a read the SRAM's drive
ends at most tCHZ (3.5 ns) after the forwarded edge that ends its data, and
ours starts at the capture edge that launches the write data, which the
turnaround moves a period later, so the two are at least 6.61 ns apart
(6.43 ns at grade 7). For a
read after a write our drive ends at the capture edge after the write data,
and the SRAM's starts tCLZ after the forwarded edge that samples the write
data, again a period later, at least 4.18 ns after ours ends (4.01 ns at
grade 7).
``budget.py --turnaround 0`` shows the overlaps without the cycle and fails
on them.

Bridge at 100 MHz
-----------------

The bridge launches its outputs on its clock and samples ours on the same
edge. All 37 signal pins are registered in their I/O cells, the tristate
enables of the 32 data pins included. PLL C's phase detector compares its
CLKI input with the fed-back clock, so the loop lines the end of the fed-back
clock tree up with the edge at CLKI, not with the ``usb_clk`` pin. That edge
trails the pin by the input buffer (0.92 to 0.97 ns at speed 8) and the
dedicated route to the PLL (0.25 ns). ``clock_reset`` therefore feeds CLKOP
back through a DCCA of its own and clocks the bridge from CLKOS, 1.071 ns
ahead of CLKOP (6 steps of 0.179 ns at the 700 MHz VCO). The I/O cells then
see the pin edge within the assumed 0.5 ns of PLL error and tree skew, plus
0.2 ns because CLKOS runs on a clock tree of its own. The bottom-edge pins
add the top-to-bottom skew. Data take a further 0.05 ns from the pad to the
input register and 0.10 ns from the output register to the pad, the routed
wires of the proof build, which are the same on every pin. Margins in ns at
grades 8 and 7, with the pins on the fed-back output itself for comparison:

========================================  ===========  ===========  ===========  ===========
Margin                                       CLKOS, 8     CLKOS, 7     CLKOP, 8     CLKOP, 7
========================================  ===========  ===========  ===========  ===========
input setup, top                                 0.76         0.65         2.03         1.92
input hold, top                                  0.56         0.49        -0.31        -0.38
output setup, top                                3.84         3.42         2.97         2.55
output hold, top                                 2.74         2.95         4.01         4.22
input setup, bottom                              0.36         0.25         1.63         1.52
input hold, bottom                               0.16         0.09        -0.71        -0.78
output setup, bottom                             3.44         3.02         2.57         2.15
output hold, bottom                              2.34         2.55         3.61         3.82
without PLL C: window less tree spread          -0.82        -0.96        -0.82        -0.96
========================================  ===========  ===========  ===========  ===========

On CLKOP the capture edge comes after the bridge's earliest output change and
the input hold fails, which ``budget.py --bridge-phase 0`` reports. On CLKOS
the thinnest margin is the input hold of the bottom-edge pins, 0.09 ns at
grade 7.

The bottom-edge window is what limits these margins, and no phase can give
it 0.3 ns on both sides. At grade 8 the data at the pin are valid from 7.0
ns after the bridge's edge (its assumed output delay) to 1.0 ns after the
next one, which leaves 4.0 ns of the 10 ns period. The board flights of data
and clock (0.2 to 0.5 ns each) take 0.6 ns, the input buffer's spread 0.05
ns and the input register's setup and hold 0.58 ns, so 2.78 ns reach the
register. Our clock edge at a bottom-edge I/O cell is known only within 1.1
ns either way (0.5 PLL C error, 0.2 for the tree of CLKOS, 0.4 top to
bottom), which takes 2.2 ns plus the buffer spread of the clock pin, and
0.53 ns are left for setup and hold together. At grade 7 the slower buffer
and register leave 0.34 ns. Every term of that arithmetic except the buffer
and register figures is an assumed one: the bridge's output delay of 1.0 to
7.0 ns, the flights, the PLL error and both clock tree skews. At grade 7,
0.3 ns on both sides would need 0.26 ns more, for example a bridge output
delay of at most 6.74 ns or a top-to-bottom skew of 0.27 ns.

The phase therefore balances the two sides as closely as the PLL allows.
With CLKOS at 1.25 ns ahead, the bottom edge would have 0.18 ns of setup
and 0.34 ns of hold at grade 8 and 0.07 and 0.27 ns at grade 7, so the
centre of its window lies 0.08 and 0.10 ns later than that. The top edge's
window has the same centre, because the top-to-bottom
skew widens both of its sides equally, so a PLL output of the bottom edge's
own would want the same phase, and it would add a crossing between two PLL
outputs inside the domain (clock and reset plan). A phase step is one eighth
of the VCO period. At 100 MHz the VCO runs at 100 MHz times CLKOP_DIV, and
with the reference off by up to 200 ppm (clock and reset plan) only 500, 600
and 700 MHz stay inside 400 to 800 MHz. The finest step is then
1.429 / 8 = 0.179 ns at 700 MHz, and 6 steps, 1.071 ns, land 0.099 ns past
the centre at grade 8 and 0.082 ns past it at grade 7. At 500 and 600 MHz no
step lies nearer than 1.25 ns. ``budget.py --search-bridge`` tries every step
at the three VCO frequencies and gives this phase, whose thinnest bridge
margin is 0.09 ns at grade 7 and 0.16 ns at grade 8, against 0.07 and
0.18 ns at 1.25 ns. The 800 MHz VCO, at the end of the range, would allow
1.094 ns and 0.11 ns at grade 7. Exactly centred, the bottom edge would have
0.26 ns each side at grade 8 and 0.17 ns at grade 7.

Input delay cells (DELAYG) could move the bottom-edge data by 25 ps steps
and close the rest. We do not use them. nextpnr packs a DELAYG into the
I/O logic, but the Trellis timing data have no entry for it, so its delay
would be one more assumed figure, with an unknown delay at step zero, that
no routed run can check.

The last row is the reason for PLL C. On the primary clock tree alone the
capture edge moves by the assumed 3.2 ns spread of the tree plus the
top-to-bottom skew, which is wider than the 2.8 ns the bridge's data stay
valid at our registers, so no fixed input delay could centre it.

``scripts/io_placement.py`` recomputes these margins for every bridge pin of
a routed run, from the routed wire into CLKI, the routed delay of the
feedback, the clock delay of each I/O cell and the wires between pad and I/O
cell, and prints them pin by pin. It fails when the PLL C phase in the
netlist differs from the one above. Every pin has the same wires between
pad and I/O cell and nextpnr takes the clock trees as ideal, so the routed
margins equal the table's to the hundredth, as they did on grade 8 seed 2 and
grade 7 seed 6 with the 700 MHz setting.

Converter lanes at 480 Mb/s
---------------------------

One bit lasts 2.083 ns. Training at power-up sets each lane's DELAYF and bit
offset on the converter's test pattern, which removes the static terms: the
converter's data-to-DCO skew, the board mismatch, the edge clock skew and the
difference between the edge clock insertion and the lane's input path. The
128 steps of 25 ps (3.2 ns) cover more than one bit, so every static offset can
be trained out. What is left is the IDDRX2F window, jitter, drift after
training and the half step of quantization:

============================================  ==========  ==========
Margin                                           grade 8     grade 7
============================================  ==========  ==========
eye after capture window and dynamic terms          1.08        1.04
eye if the static terms were not trained out        0.28        0.24
DELAYF range against one bit period                 1.12        1.12
============================================  ==========  ==========

The 1.08 ns remaining leaves about 0.5 ns either side of the trained sampling
point, about 20 steps.

On a routed run ``scripts/io_placement.py`` checks that each lane's IDDRX2F
sits in the I/O logic of its own pin, on the edge clock of its own
converter's DCO and the word clock divided from that edge clock, and adds the
spread of the routed wires to the static terms where it exceeds the assumed
edge clock skew. nextpnr's wires are fixed figures, 0.150 ns from pin to
IDDRX2F and 0.350 ns from the DCO pin to the edge clock for every lane, so in
run j the spread is zero and the margins above stand.

Line and frame sync
-------------------

``line_sync`` and ``frame_sync`` change on encode edges and are registered in
their I/O cells on ``clk_link``. The link edges fall 4.17 ns after each
``enc_ref`` edge and every 8.33 ns after that, and the primary clock tree
delays both by the same unknown 2.5 to 5.7 ns (A). The sequencer keeps the
sample of the second link edge after the ``enc_ref`` edge, the edge that
starts slot phase 2:

=======================  ==========  ==========
Margin                      grade 8     grade 7
=======================  ==========  ==========
sync setup, tree 2.5 ns        6.81        6.68
sync hold, tree 2.5 ns        11.57       11.57
sync setup, tree 5.7 ns       10.01        9.88
sync hold, tree 5.7 ns         8.37        8.37
=======================  ==========  ==========

Checks
======

========================================  ==================================================
Command                                   What it checks
========================================  ==================================================
``scripts/gen_pins.py --check``           LPF and these tables match the database
``tests/pins/check_pins.py TOP LPF``      every port of the top has a pin and a standard, no
                                          ball is used twice, LVDS on true pairs of side
                                          banks with termination, standards match the bank
                                          voltage, clock inputs on their pins with a
                                          FREQUENCY, registered ports on pins that have I/O
                                          registers
``tests/pins/budget.py``                  every margin above at both grades, and the bridge
                                          phase on the PLL C grid
``tests/pins/run_checks.sh``              all of the above, each shown failing once on a
                                          bad input
``tests/pins/run_io_build.sh``            the proof top built with nextpnr and packed, edge
                                          clocks and dividers as planned, every clock met
``scripts/io_placement.py RUN``           every SRAM, bridge and converter pin register in
                                          the I/O logic of its own pin on its clock, the
                                          bridge and converter margins with the routed wires
                                          (every bridge pin listed), the PLL C phase
``tests/hold/run_checks.sh``              the check above passing on a proof top with the
                                          bridge fix and failing on planted faults
========================================  ==================================================

.. pin tables begin (generated by scripts/gen_pins.py, do not edit)

Bank use
--------

====  ======  =====  ====  ====  ====  =====
Bank  Side    VCCIO  Pins  Used  Kept  Spare
====  ======  =====  ====  ====  ====  =====
0     top     3.3    32    32    0     0
1     top     3.3    40    40    0     0
2     right   2.5    32    18    0     14
3     right   2.5    48    26    0     22
4     bottom  3.3    14    14    0     0
6     left    2.5    48    32    0     16
7     left    2.5    32    20    0     12
8     bottom  3.3    13    12    1     0
all                  259   194   1     64
====  ======  =====  ====  ====  ====  =====

Top and bottom arithmetic
-------------------------

===================================  ====
Quantity                             Pins
===================================  ====
pins in banks 0 and 1 (top)          72
pins in banks 4 and 8 (bottom)       27
top and bottom                       99
less the flash chip select           98
SRAM pins driven                     59
bridge pins driven                   38
SRAM and bridge                      97
board reset                          1
spare                                0
pins strapped on the board (SRAM)    11
pins strapped on the board (bridge)  8
===================================  ====

Package totals
--------------

=======================  ====
Quantity                 Pins
=======================  ====
user I/O in the package  259
LVDS pairs               41
LVDS pins                82
LVCMOS25 pins            14
LVCMOS33 pins            98
used in all              194
spare                    64
=======================  ====

Ball list
---------

============  ====  ==========  ====  ========  =====  ==================  =============
Port          Ball  Complement  Bank  Standard  Dir    PIO                 Function
============  ====  ==========  ====  ========  =====  ==================  =============
adc_dco[0]    N6    N5          7     LVDS      in     C, row 44, col 0    PCLKT7_0
adc_fco[0]    K4    L4          7     LVDS      in     A, row 44, col 0    PCLKT7_1
adc_data[0]   H2    H1          6     LVDS      in     C, row 47, col 0    PCLKT6_0
adc_data[1]   K5    J4          7     LVDS      in     A, row 41, col 0    GR_PCLK7_1
adc_data[2]   M6    M4          7     LVDS      in     C, row 41, col 0    GR_PCLK7_0
adc_data[3]   J6    K6          7     LVDS      in     A, row 38, col 0
adc_data[4]   H4    L5          7     LVDS      in     C, row 38, col 0
adc_data[5]   F5    F4          7     LVDS      in     A, row 35, col 0
adc_data[6]   H5    H6          7     LVDS      in     C, row 35, col 0    VREF1_7
adc_data[7]   F2    F1          7     LVDS      in     A, row 20, col 0
adc_dco[1]    H3    J3          6     LVDS      in     A, row 47, col 0    PCLKT6_1
adc_fco[1]    K2    J1          6     LVDS      in     A, row 50, col 0    GR_PCLK6_0
adc_data[8]   K3    L3          6     LVDS      in     C, row 50, col 0    GR_PCLK6_1
adc_data[9]   L2    M1          6     LVDS      in     A, row 53, col 0
adc_data[10]  K1    L1          6     LVDS      in     C, row 53, col 0
adc_data[11]  N1    N2          6     LVDS      in     A, row 56, col 0
adc_data[12]  N3    M3          6     LVDS      in     C, row 56, col 0
adc_data[13]  P4    P5          6     LVDS      in     A, row 71, col 0
adc_data[14]  P6    N4          6     LVDS      in     C, row 71, col 0
adc_data[15]  R4    T5          6     LVDS      in     A, row 74, col 0
adc_dco[2]    N21   N22         2     LVDS      in     C, row 44, col 126  PCLKT2_0
adc_fco[2]    K23   L23         2     LVDS      in     A, row 44, col 126  PCLKT2_1
adc_data[16]  H25   H26         3     LVDS      in     C, row 47, col 126  PCLKT3_0
adc_data[17]  K22   J23         2     LVDS      in     A, row 41, col 126  GR_PCLK2_1
adc_data[18]  M21   M23         2     LVDS      in     C, row 41, col 126  GR_PCLK2_0
adc_data[19]  J21   K21         2     LVDS      in     A, row 38, col 126
adc_data[20]  H23   L22         2     LVDS      in     C, row 38, col 126
adc_data[21]  F22   F23         2     LVDS      in     A, row 35, col 126
adc_data[22]  H22   H21         2     LVDS      in     C, row 35, col 126  VREF1_2
adc_data[23]  F25   F26         2     LVDS      in     A, row 20, col 126
adc_dco[3]    H24   J24         3     LVDS      in     A, row 47, col 126  PCLKT3_1
adc_fco[3]    K25   J26         3     LVDS      in     A, row 50, col 126  GR_PCLK3_0
adc_data[24]  K24   L24         3     LVDS      in     C, row 50, col 126  GR_PCLK3_1
adc_data[25]  L25   M26         3     LVDS      in     A, row 53, col 126
adc_data[26]  K26   L26         3     LVDS      in     C, row 53, col 126
adc_data[27]  N26   N25         3     LVDS      in     A, row 56, col 126
adc_data[28]  N24   M24         3     LVDS      in     C, row 56, col 126
adc_data[29]  P23   P22         3     LVDS      in     A, row 71, col 126
adc_data[30]  P21   N23         3     LVDS      in     C, row 71, col 126
adc_data[31]  R23   T22         3     LVDS      in     A, row 74, col 126
enc_clk       C2    C1          7     LVDS      in     A, row 11, col 0    ULC_GPLL0T_IN
adc_sclk      V3                6     LVCMOS25  out    A, row 92, col 0
adc_sdio      W1                6     LVCMOS25  inout  B, row 92, col 0
adc_csb_n[0]  V1                6     LVCMOS25  out    A, row 89, col 0
adc_csb_n[1]  U2                6     LVCMOS25  out    B, row 89, col 0
adc_csb_n[2]  U1                6     LVCMOS25  out    C, row 89, col 0
adc_csb_n[3]  T1                6     LVCMOS25  out    D, row 89, col 0
adc_pdwn[0]   P2                6     LVCMOS25  out    A, row 86, col 0
adc_pdwn[1]   P1                6     LVCMOS25  out    B, row 86, col 0
adc_pdwn[2]   T2                6     LVCMOS25  out    C, row 86, col 0
adc_pdwn[3]   R1                6     LVCMOS25  out    D, row 86, col 0
line_sync     V24               3     LVCMOS25  in     A, row 92, col 126
frame_sync    W26               3     LVCMOS25  in     B, row 92, col 126
led[0]        V26               3     LVCMOS25  out    A, row 89, col 126
led[1]        U25               3     LVCMOS25  out    B, row 89, col 126
usb_clk       E13               1     LVCMOS33  in     A, row 0, col 69    PCLKT1_1
usb_txe_n     E14               1     LVCMOS33  in     B, row 0, col 69    PCLKC1_1
usb_rxf_n     D13               1     LVCMOS33  in     A, row 0, col 71    PCLKT1_0
usb_wr_n      D14               1     LVCMOS33  out    B, row 0, col 71    PCLKC1_0
usb_rd_n      C13               1     LVCMOS33  out    A, row 0, col 74    GR_PCLK1_0
usb_oe_n      C14               1     LVCMOS33  out    B, row 0, col 74    GR_PCLK1_1
usb_data[0]   B13               1     LVCMOS33  inout  A, row 0, col 76
usb_data[1]   B14               1     LVCMOS33  inout  B, row 0, col 76
usb_data[2]   A14               1     LVCMOS33  inout  A, row 0, col 78
usb_data[3]   A15               1     LVCMOS33  inout  B, row 0, col 78
usb_data[4]   D16               1     LVCMOS33  inout  A, row 0, col 80
usb_data[5]   E16               1     LVCMOS33  inout  B, row 0, col 80
usb_data[6]   B16               1     LVCMOS33  inout  A, row 0, col 83
usb_data[7]   C16               1     LVCMOS33  inout  B, row 0, col 83
usb_data[8]   A16               1     LVCMOS33  inout  A, row 0, col 85
usb_data[9]   A17               1     LVCMOS33  inout  B, row 0, col 85
usb_data[10]  B17               1     LVCMOS33  inout  A, row 0, col 96
sram_dq[0]    A2                0     LVCMOS33  inout  A, row 0, col 4     ULC_GPLL1T_IN
sram_dq[1]    A3                0     LVCMOS33  inout  B, row 0, col 4     ULC_GPLL1C_IN
sram_dq[2]    B4                0     LVCMOS33  inout  A, row 0, col 6
sram_dq[3]    A4                0     LVCMOS33  inout  B, row 0, col 6
sram_dq[4]    D5                0     LVCMOS33  inout  A, row 0, col 9
sram_dq[5]    C5                0     LVCMOS33  inout  B, row 0, col 9
sram_dq[6]    E6                0     LVCMOS33  inout  A, row 0, col 11
sram_dq[7]    D6                0     LVCMOS33  inout  B, row 0, col 11
sram_dq[8]    C6                0     LVCMOS33  inout  A, row 0, col 13
sram_dq[9]    B6                0     LVCMOS33  inout  B, row 0, col 13
sram_dq[10]   A5                0     LVCMOS33  inout  A, row 0, col 15
sram_dq[11]   A6                0     LVCMOS33  inout  B, row 0, col 15
sram_dq[12]   A8                0     LVCMOS33  inout  A, row 0, col 18
sram_dq[13]   A9                0     LVCMOS33  inout  B, row 0, col 18
sram_dq[14]   B8                0     LVCMOS33  inout  A, row 0, col 20
sram_dq[15]   C8                0     LVCMOS33  inout  B, row 0, col 20
sram_dq[16]   E8                0     LVCMOS33  inout  A, row 0, col 49
sram_dq[17]   D8                0     LVCMOS33  inout  B, row 0, col 49
sram_dq[18]   D9                0     LVCMOS33  inout  A, row 0, col 51
sram_dq[19]   C9                0     LVCMOS33  inout  B, row 0, col 51
sram_dq[20]   E10               0     LVCMOS33  inout  A, row 0, col 54
sram_dq[21]   D10               0     LVCMOS33  inout  B, row 0, col 54
sram_dq[22]   C10               0     LVCMOS33  inout  A, row 0, col 56
sram_dq[23]   B10               0     LVCMOS33  inout  B, row 0, col 56
sram_dq[24]   A10               0     LVCMOS33  inout  A, row 0, col 58
sram_dq[25]   A11               0     LVCMOS33  inout  B, row 0, col 58
sram_dq[26]   C11               0     LVCMOS33  inout  A, row 0, col 60    GR_PCLK0_1
sram_dq[27]   B11               0     LVCMOS33  inout  B, row 0, col 60    GR_PCLK0_0
sram_dq[28]   E11               0     LVCMOS33  inout  A, row 0, col 63    PCLKT0_1
sram_dq[29]   D11               0     LVCMOS33  inout  B, row 0, col 63    PCLKC0_1
sram_dq[30]   A12               0     LVCMOS33  inout  A, row 0, col 65    PCLKT0_0
sram_dq[31]   A13               0     LVCMOS33  inout  B, row 0, col 65    PCLKC0_0
sram_clk      C17               1     LVCMOS33  out    B, row 0, col 96
sram_ce_n     D17               1     LVCMOS33  out    A, row 0, col 98
sram_we_n     E17               1     LVCMOS33  out    B, row 0, col 98
sram_a[0]     C18               1     LVCMOS33  out    A, row 0, col 101
sram_a[1]     D18               1     LVCMOS33  out    B, row 0, col 101
sram_a[2]     E19               1     LVCMOS33  out    A, row 0, col 103
sram_a[3]     D19               1     LVCMOS33  out    B, row 0, col 103
sram_a[4]     C19               1     LVCMOS33  out    A, row 0, col 105
sram_a[5]     B19               1     LVCMOS33  out    B, row 0, col 105
sram_a[6]     A18               1     LVCMOS33  out    A, row 0, col 107
sram_a[7]     A19               1     LVCMOS33  out    B, row 0, col 107
sram_a[8]     A21               1     LVCMOS33  out    A, row 0, col 110
sram_a[9]     A22               1     LVCMOS33  out    B, row 0, col 110
sram_a[10]    B21               1     LVCMOS33  out    A, row 0, col 112
sram_a[11]    C21               1     LVCMOS33  out    B, row 0, col 112
sram_a[12]    D21               1     LVCMOS33  out    A, row 0, col 114
sram_a[13]    E21               1     LVCMOS33  out    B, row 0, col 114
sram_a[14]    C22               1     LVCMOS33  out    A, row 0, col 116
sram_a[15]    D22               1     LVCMOS33  out    B, row 0, col 116
sram_dq[32]   A23               1     LVCMOS33  inout  A, row 0, col 119
sram_dq[33]   B23               1     LVCMOS33  inout  B, row 0, col 119
sram_dq[34]   A24               1     LVCMOS33  inout  A, row 0, col 121   URC_GPLL1T_IN
sram_dq[35]   A25               1     LVCMOS33  inout  B, row 0, col 121   URC_GPLL1C_IN
rst_n         AD3               8     LVCMOS33  in     A, row 95, col 18   WRITEN
sram_a[16]    AE2               8     LVCMOS33  out    B, row 95, col 11   D0/MOSI/IO0
sram_a[17]    AD2               8     LVCMOS33  out    A, row 95, col 11   D1/MISO/IO1
sram_a[18]    AF2               8     LVCMOS33  out    B, row 95, col 9    D2/IO2
sram_a[19]    AE1               8     LVCMOS33  out    A, row 95, col 9    D3/IO3
usb_data[11]  AA22              4     LVCMOS33  inout  A, row 95, col 107
usb_data[12]  AA23              4     LVCMOS33  inout  B, row 95, col 107
usb_data[13]  AB24              4     LVCMOS33  inout  A, row 95, col 110
usb_data[14]  AA24              4     LVCMOS33  inout  B, row 95, col 110
usb_data[15]  AB25              4     LVCMOS33  inout  A, row 95, col 112
usb_data[16]  AA25              4     LVCMOS33  inout  B, row 95, col 112
usb_data[17]  AE25              4     LVCMOS33  inout  A, row 95, col 114
usb_data[18]  AD25              4     LVCMOS33  inout  B, row 95, col 114
usb_data[19]  AF25              4     LVCMOS33  inout  A, row 95, col 116
usb_data[20]  AE26              4     LVCMOS33  inout  B, row 95, col 116
usb_data[21]  AD26              4     LVCMOS33  inout  A, row 95, col 119
usb_data[22]  AC26              4     LVCMOS33  inout  B, row 95, col 119
usb_data[23]  AB26              4     LVCMOS33  inout  A, row 95, col 121
usb_data[24]  AA26              4     LVCMOS33  inout  B, row 95, col 121
usb_data[25]  AA1               8     LVCMOS33  inout  A, row 95, col 4    D7/IO7
usb_data[26]  AB1               8     LVCMOS33  inout  B, row 95, col 4    D6/IO6
usb_data[27]  AC1               8     LVCMOS33  inout  A, row 95, col 6    D5/MISO2/IO5
usb_data[28]  AD1               8     LVCMOS33  inout  B, row 95, col 6    D4/MOSI2/IO4
usb_data[29]  AB2               8     LVCMOS33  inout  A, row 95, col 13   SN/CSN
usb_data[30]  AC2               8     LVCMOS33  inout  B, row 95, col 13   CS1N
usb_data[31]  AB3               8     LVCMOS33  inout  B, row 95, col 15   DOUT/CSON
============  ====  ==========  ====  ========  =====  ==================  =============

.. pin tables end
