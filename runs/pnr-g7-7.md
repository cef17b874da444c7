# Run g7g, grade 7: link control decisions in two cycles

Netlist of commit 1d7fa97: run g7f's design (runs/pnr-g7-6.md) with the
link control's branch decisions loaded into target flags and made in the
next cycle (link chapter, Decisions in two cycles), the timer clear, the
FIFO read stop and the move-cycle holds following from the flags, and the
training registers in blocks of their own. `scripts/pnr.sh 7 SEED` with
`PNR_EXPLORE=1`, seeds 1 to 3, beside other runs (load average about 30).

![placement, seed 3](img/pnr-g7-7.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| 1 | 87.09 | 97.44 | 121.97 | 110.47 | 82.04 |
| 2 | 94.59 | 99.09 | 140.39 | 117.15 | 91.76 |
| 3 | 98.06 | 103.84 | 139.66 | 108.39 | 82.84 |

clk_link fell from 109.21 to 114.71 MHz (run g7f, seeds 1 to 3) to 87.09
to 98.06 MHz. The worst path on every seed was not in the link control but
in the slot timer's own phase counter:

```
g7g s1  slot_phase -> LUT -> phase_zero_next LUT (4.8 ns away) -> slot_phase (4.4 ns back)   -3.150
g7g s1  gearbox zero_data (the same LUT)                                                    -1.877
g7g s1  link 3 control: reading -> train_begin -> 108 reference enables                     -1.101
g7g s1  link 2 control                                                                      -1.019
```

Synthesis shared the LUT of `phase_zero_next` with the counter's own next
state, and the placer put that LUT between the slot timer and the
gearbox's far load marks, so the counter's loop took two long hops. In the
link control the deepest remaining inputs were the sweep registers, whose
enables the restructure had put behind the start of training, and the
FIFO read flag's fanout. Out of context at grade 7 the link gave 147.0 to
155.0 MHz before and 142.6 to 155.0 MHz after the change over four seeds
each, limited there by the FIFO's block RAM output (5.05 ns clock to out)
and the test wrapper, so it could not tell the two apart.

Next: the counter wraps on its top bit, which keeps its next-state LUT apart
from `phase_zero_next`; the sweep registers are split by enable; and the
three move-cycle faults that the lockstep run found (design review rows 49
to 51) are fixed. Hold, I/O and crossings were not run.
