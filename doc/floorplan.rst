=========
Floorplan
=========

The pins fix the frame of the floorplan. The four converters enter on the
left (banks 7 and 6) and right (banks 2 and 3) edges, the SRAM occupies most
of the top edge (banks 0 and 1) with four address bits on bank 8 at the
bottom, and the bridge bus is split over the top and bottom edges. The
placements so far are the tool's own: no region constraints are applied yet.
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
slot phase and first       one register per link, beamformer and sequencer
datapath reset             two stages per chain, beamformer, acquisition
                           and hops
link reset                 two stages per link
line start and live        one register per link each way, so the rejoin
                           gate in the link makes no round trip
table writes               two stages per chain and for the beamformer, then
                           one per beam and one per knot table
beam hops                  two stages per beam from the sums to the chain
beamformer hops            per link, towards and from the line buffers
weight bank writes         one per group of every beam, beside its LUT RAM
SRAM bus release           two registers per DQ pin
bridge pad pipeline        per pad group (top and bottom)
=========================  ===============================================

Region constraints
------------------

nextpnr's Python interface takes rectangular regions before placement
(``createRectangularRegion``, ``constrainCellToRegion``), and
``scripts/pnr.sh`` runs ``constraints/floorplan.py`` when it exists. No such
file is committed, because no run so far has shown a path that a region
would fix and the replicas did not. The grade 7 build adds a second copy of
the line buffers, which fills the remaining EBR rows near the edges.
