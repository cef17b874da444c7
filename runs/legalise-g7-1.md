# Run legalise-g7-1, grade 7: which pin-side region stops the static placer's legalisation

Seeds 3 and 4 of release run g7-1 (commit b56f88f, runs/release-g7-1.md) stood
in the static placer's final strict legalisation ("Strict legalising 56590
cells") until the release stopped them at 45 minutes, as did seeds of runs
g7j, g7k and g7l, always with the pin-side regions and never without them.
We placed the release's grade 7 netlist again with seeds 3 and 4, each time
with one group of pin-side regions (all other regions as committed), and
timed the final legalisation from its log line to "HPWL after legalise".
A run that passed two minutes in it was stopped. No routing was done.

`nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --no-route
--seed S --pre-place` with a copy of `constraints/floorplan.py` that keeps
the named regions only.

| Pin-side regions held | Seed 3 | Seed 4 |
| --- | --- | --- |
| none | 25 s | 21 s |
| bridge (3 regions) | 15 s | 20 s |
| SRAM data (3 regions) | 15 s | 15 s |
| link word side, all 6 registers | stopped after 261 s | stopped after 256 s |
| link: word toggle, both samples, read pointer synchronizer | stopped after 166 s | stopped after 161 s |
| link: write pointer and its Gray copy | 16 s | 31 s |
| link: word toggle, read pointer synchronizer | 25 s | 20 s |
| link: the word toggle's two samples only | 15 s | stopped after 131 s |

The runs that ended took 15 to 31 s. The ones that were stopped had stood
4 to 17 times as long, and the release's two seeds stood 35 minutes.

Only the link regions stop the legaliser, and only when they hold
`quarter_sample` and `three_quarter_sample`. These two registers are clocked
by `clk_link_q`, one of them on the falling edge, and take the word toggle
(`clk_word`) on their M input. The other link registers are in `clk_word`.
We did not find why these two cannot be legalised. The link boxes are not
short of sites: X 1 to 8 by 32 rows has over 1,600 flip-flop sites (column
X 1 has none) for 32 registers.

No placement picture: every run stopped before placement ended.

## Fix that followed

The two samples are no longer held (commit 82311e0); the word toggle, both
FIFO pointers and the read pointer synchronizer still are. The floorplan
script now also finds the pin-side registers in one pass over the netlist:
the runs above with the bridge or SRAM regions reached the legaliser 2.7 to
3.5 minutes later than the run without regions, and the new script takes
18 to 24 s for all regions.
