# Beamformer out-of-context run 14: bank read address copies, line buffer phase copies, reset copies

Commit 8e04322 against 5498c8e, FOLD = 3, grade 8, seeds 1 and 2 side by
side with `make ooc UNIT=beamformer SEED=n BUILD=build`, and seed 3 on
commit 37e5712, whose beamformer differs from 8e04322 only in where the
MULT18X18D declaration sits. The unit is slower after the change on two of
the three seeds, and seed 3 misses the 160 MHz aim.

```
5498c8e seed 1: clk_dp 160.00 180.18 met
5498c8e seed 2: clk_dp 160.00 186.85 met
5498c8e seed 3: clk_dp 160.00 179.60 met
8e04322 seed 1: clk_dp 160.00 186.50 met
8e04322 seed 2: clk_dp 160.00 165.23 met
37e5712 seed 3: clk_dp 160.00 155.64 MISSED
```

## Cause

Release run 2 (runs/release-g8-2.md) and run f seed 2 (runs/pnr-g8-11.md)
showed three beamformer paths from one register to loads spread over the
die:

```
seed 3  -0.676 ns  u_bf.g_beam[2].u_tag_hops.data_q_TRELLIS_FF_Q_5 -> u_bf.g_beam[2].u_sum.g_group[7].u_mult.u_dsp/B2
seed 2  -0.390 ns  u_bf.g_link[1].u_write_hops.g_hops.hop_TRELLIS_FF_Q_4 -> u_bf.g_link[1].u_linebuf.g_copy[0].g_lane[5].b_addr_TRELLIS_FF_Q_1/DI
run f   -2.48 ns   rst_unit[RST_BF] to the beamformer registers it clears
```

The tag line's last register of a beam addressed the weight LUT RAMs of all
12 groups, whose outputs go straight into the multipliers' B registers. The
last write hop of a link carried the slot phase that steers the address
registers of both ports of all 8 EBRs and the 12 read-data buses of its
line buffer.
One reset copy cleared the beamformer's control and all four beams.

## Change

The tag line ends one stage short, and `bf_sum` holds the last stage and a
kept copy of the bank read address per group, loaded from the tag a cycle
early, so the address register of a LUT RAM can sit beside it. The slot
phase takes HOPS_OUT - 1 shared hops, and every EBR and read-data bus of a
line buffer registers its own copy as the last hop. `rx_top` keeps one
first reset stage for the beamformer and builds the second as one kept
register for its control (`rst_dp`) and one per beam (`rst_beam`), so the
unit still enters and leaves reset two cycles after `rst_dp`. No latency
changes. Bank 0 still holds an apodization write 9 to 40 cycles after its
`tbl_we` (`beamformer_bank_fill`).

| Item | 5498c8e | 8e04322 |
| --- | --- | --- |
| TRELLIS_FF | 24,079 | 24,473 |
| TRELLIS_COMB | 13,226 | 13,301 |
| Seed 1 | 180.18 MHz | 186.50 MHz |
| Seed 2 | 186.85 MHz | 165.23 MHz |
| Seed 3 | 179.60 MHz | 155.64 MHz (37e5712) |

Seed 1 ends on a knot table read (4.26 ns EBR clock-to-output and 1.10 ns of
route), as most earlier runs did. Seed 2 ends on the line control, which
did not change: `nsamp_zero` through the `go` gate and two more LUTs into
the clock enable of a write counter register, 0.94 ns of logic and 5.12 ns
of route over three long hops. That path shows only in this placement and
stays 0.20 ns inside the 160 MHz aim. It was not in the whole-design lists,
but `go` fans out to every beam's flush and is a candidate should it appear
there.

Seed 3 ends on the route from a multiplier's output register to its beam's
adder tree: beam 2, group 7 placed at X 27 and the first tree level at
X 113, 4.32 ns of route, 6.42 ns in all. Before the change the one tag
register of a beam addressed all 12 weight LUT RAMs, and through them held
the beam's multipliers together. With a read address copy per group nothing
in the unit pulls a beam's groups together any more, so a group can land
across the region from its tree. The path still has 1.9 ns of slack at
120 MHz, but it is the kind that the whole design can lose. If the next
release run shows it, the multipliers of a beam should be held in a
narrower region of their own. Seed 4 was not run.

`beamformer_line`, `beamformer_zones`, `beamformer_lastknots`,
`beamformer_clamp`, `beamformer_tables_midline` and `beamformer_bank_fill`
pass on 8e04322 at both folds.

`make test PYTHON=/usr/bin/python3 TEST_JOBS=3` on commit 21c07f5 (the RTL
of every later commit of this record) gave 99 passed, 0 failed, with the
synthesis and pack at both grades, the planted faults and every top-level
case among them. No whole-design place and route was run for these changes.
