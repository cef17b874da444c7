# Runs g7s and g8s: registered link control terms

Netlist of commit 6ef24c5 at each grade. The link control registers four
terms that stood in front of about half of the clk_link inputs within
0.4 ns of setup in run g7q (runs/pnr-g7-12.md): the OR of the branch flags,
the lost clock, the centring load and the centre taps (link chapter,
"Decisions in two cycles"). Each register is loaded with its next cycle's
value, so the control is the same cycle for cycle. `link_lockstep` and
`link_lockstep_s2` pass against the reference copy, the whole suite passes
(127 tests), and each of the four new simulation checks stopped
`link_lockstep` when its register was altered on purpose (centre tap a tap
short, the S_PHASE mark a cycle early, one flag left out of the OR, an extra
centring load at timer 300). Floorplan as in the release. `PNR_EXPLORE=1
scripts/pnr.sh GRADE SEED`, 18 to 20 minutes a seed with up to 20 side by
side.

![placement, run g7s seed 1](img/pnr-g7-13.png)

| Run, seed | clk_link (120) | clk_dp (80 / 120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | missed |
| --- | --- | --- | --- | --- | --- | --- |
| g7s 1 | **124.86** | 96.02 | 144.61 | 103.99 | 83.70 | none |
| g7s 2 | 118.57 | 109.36 | 129.33 | 103.92 | 91.99 | clk_link, clk_link_q, clk_sram |
| g7s 3 | 105.40 | 98.49 | 157.95 | 104.03 | 92.40 | clk_link |
| g7s 4 | **123.79** | 110.08 | 141.78 | 95.44 | 80.91 | clk_bridge |
| g7s 5 | 114.47 | 92.11 | 163.32 | 95.92 | 91.61 | clk_bridge, clk_link |
| g7s 6 | 116.08 | 98.43 | 148.88 | 104.72 | 87.18 | clk_link |
| g7s 7 | **126.15** | 107.96 | 147.47 | 97.07 | 95.33 | clk_bridge |
| g7s 8 | 112.97 | 105.51 | 137.76 | 98.43 | 82.24 | clk_bridge, clk_link |
| g7s 9 | 118.02 | 107.14 | 145.62 | 110.25 | 85.47 | clk_link |
| g7s 10 | 114.05 | 112.28 | 135.26 | 101.78 | 89.56 | clk_link |
| g7s 11 | 110.66 | 100.76 | 144.22 | 100.88 | 95.72 | clk_link |
| g7s 12 | 110.63 | 101.33 | 136.97 | 90.29 | 83.31 | clk_bridge, clk_link |
| g7s 13 | **120.57** | 107.64 | 135.78 | 110.22 | 82.47 | none |
| g7s 14 | 117.10 | 99.40 | 148.79 | 100.85 | 89.56 | clk_link |
| g7s 15 | 116.10 | 104.23 | 150.67 | 98.28 | 90.56 | clk_bridge, clk_link |
| g7s 16 | 103.69 | 110.60 | 146.89 | 107.71 | 75.71 | clk_link |
| g7s 17 | 96.71 | 95.40 | 140.85 | 102.19 | 89.62 | clk_link |
| g7s 18 | **120.74** | 101.41 | 149.86 | 102.88 | 80.74 | none |
| g8s 1 | (clk_dp) | 114.31 | 159.95 | 132.87 | 92.60 | clk_dp |
| g8s 2 | (clk_dp) | 108.11 | 168.44 | 131.10 | 102.02 | clk_dp |
| g8s 3 | (clk_dp) | 126.89 | 160.77 | 120.29 | 98.61 | none |
| g8s 4 | (clk_dp) | 118.33 | 167.22 | 122.73 | 93.34 | clk_dp |
| g8s 5 | (clk_dp) | 120.13 | 185.36 | 137.59 | 99.43 | none |
| g8s 6 | (clk_dp) | 118.86 | 171.91 | 132.24 | 103.66 | clk_dp |
| g8s 7 | (clk_dp) | 138.29 | 150.47 | 118.29 | 99.25 | none |
| g8s 8 | (clk_dp) | 115.06 | 171.00 | 114.39 | 101.37 | clk_dp |
| g8s 9 | (clk_dp) | 139.39 | 172.00 | 114.36 | 92.52 | none |
| g8s 10 | (clk_dp) | 131.30 | 160.67 | 126.31 | 93.18 | none |
| g8s 11 | (clk_dp) | 131.54 | 179.24 | 120.64 | 93.30 | none |
| g8s 12 | (clk_dp) | 124.04 | 168.66 | 139.90 | 93.74 | none |

The word clocks met on every seed (139.04 MHz lowest, g7s seed 9).

## What the runs show

* Grade 7 seeds 1, 13 and 18 meet every clock, clk_link included. No grade
  7 placement had done so before. Seeds 4 and 7 meet clk_link and miss only
  clk_bridge, by 0.48 and 0.30 ns.
* Over seeds 1 to 12 the clk_link spread is the same as run g7q's: 105.40
  to 126.15 MHz against 106.42 to 123.26, median 115.3 against 115.2 MHz,
  three of twelve above 120 MHz in both. What changed is which seeds meet
  clk_link together with the other clocks. The margin of seeds 13 and 18 is
  0.5 and 0.6%.
* In seeds 1 to 12 the clk_link inputs within 0.4 ns of setup rise from 105
  to 131 (`scripts/setup_paths.py --margin 0.4`). The centring load
  and the flag OR no longer appear. The offsets step now leads: its
  registers take 59 of the 131, from the branch flags, the FIFO
  valid copy, the expected pattern and the control. The control into the
  sweep's reference and the expected pattern follows with 26.
* Grade 8 meets every clock on seeds 3, 5, 7 and 9 to 12, and misses
  clk_dp by 0.08 to 0.92 ns on seeds 1, 2, 4, 6 and 8. The worst inputs
  of seeds 1, 2 and 4 are a link offset register from the timer marks
  (-0.42 ns), the acquisition stage's valid flag from its reset register
  (-0.92 ns) and a beam sum multiplier input (-0.12 ns), each alone below
  zero on its seed. At grade 8 every netlist change moves the seeds (README
  known issue 2); run g8p met on all six seeds before.
* Out of context the link at grade 7 reaches 149.77 to 160.64 MHz, up from
  136.13 to 153.56 MHz (runs/ooc-link-9.md).

## Decision

The registered terms stay. The release takes grade 7 seeds 1 (committed,
the best clk_link of the three that meet every clock), 13, 18 and 7 (best
clk_link of the rest), and grade 8 seeds 7 (committed, best margin on the
slowest of clk_dp and clk_bridge), 9, 10 and 11. Grade 7 clk_link is no
longer a stated miss in `scripts/release_report.py`. The routed checks
(crossings, hold, I/O) of these seeds were not run here; the release runs
them.
