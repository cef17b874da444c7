# link_rx timing, run 5: registered timer compares

Commit 92fe230 against its parent 2a6171c, `scripts/ooc.sh link SEED OUT`
(what `make ooc UNIT=link` runs) for seeds 1 to 12 of each, the parent from
an export of its tree. The RTL placed for 92fe230 was its tree before one
comment label was added, so the netlist is the same.

In the routed whole design (run b-hard-s1) the link control missed setup in
links 0, 1 and 2 by up to 0.62 ns. `scripts/setup_paths.py` names those
registers after nearby nets (`clock_lost_...`, `quiet_...`, `u_safe.meta_...`),
but their source attributes in the routed netlist put every start and end
point in the control block of `link_align.sv`. The wrapper's worst path on
seed 1 showed the cone:

```
 0.40 clk-to-q  link_align.sv:366 (control register)
 1.68 FCO       link_align.sv:498 (timer >= 24, carry chain)
 ...  six LUT4
 6.39 setup CE  link_align.sv:366 (state)
```

Every timer compare of the control is now a mark register loaded from
`timer + 1`, and the control takes the mark while the timer is nonzero and
the marks of zero otherwise. The timer only counts up or clears, so this is
exactly the old compare, and the marks do not wait for the clear decision.
The timer clear is gathered into one signal for all branches.

| Seed | 2a6171c `clk_link` | 92fe230 `clk_link` |
| --- | --- | --- |
| 1 | 156.49 MHz | 151.84 MHz |
| 2 | 160.33 MHz | 165.13 MHz |
| 3 | 149.34 MHz | 160.85 MHz |
| 4 | 157.78 MHz | 160.28 MHz |
| 5 | 163.43 MHz | 168.63 MHz |
| 6 | 162.00 MHz | 162.02 MHz |
| 7 | 152.63 MHz | 152.14 MHz |
| 8 | 147.28 MHz | 156.79 MHz |
| 9 | 149.48 MHz | 160.98 MHz |
| 10 | 154.06 MHz | 169.43 MHz |
| 11 | 146.65 MHz | 155.26 MHz |
| 12 | 152.25 MHz | 159.13 MHz |
| Mean | 154.3 MHz | 160.2 MHz |
| At or above 160 MHz | 3 of 12 | 7 of 12 |

| Resource | 2a6171c | 92fe230 |
| --- | --- | --- |
| LUT4 | 1,347 | 1,341 |
| CCU2C | 211 | 211 |
| TRELLIS_FF | 1,290 | 1,307 |

Seed 1 got worse, so one seed alone says little here. The worst paths
after the change start at the state register and run through five to seven
LUT levels into the state clock enable, `lane_offset` (the offset compare
of `hist` against `expected`), the FIFO read side and `live` at the wrapper.

Three other forms were placed on seeds 1 to 6 and dropped. Mark registers
loaded from the clear decision averaged 157.7 MHz (against 158.2 MHz for
2a6171c on those seeds), because the clear put the whole state decision in
front of them. A one-hot copy of the state with a `unique case (1'b1)`
averaged 141.3 MHz, and the same copy with the old `case (state)` 147.1 MHz,
since the copy's load needs the whole next-state logic. Taking
`state == S_RUN` out of `join_now` gave 152.4 MHz.

The new control was compared against the parent's `link_align` in lockstep,
both driven with the same random stimulus (DCO outages, FIFO gaps, FCO moves
and dead FCO, enable drops, training pulses, cut changes) and every output
compared in every cycle, for 4 million cycles on each of 8 stimulus seeds,
with no difference. Every state was visited. That testbench is not part of
the tree. With `at_200` changed to 201 it reported a mismatch at cycle
191,143.

Not checked here: the whole design at either grade, hold, and the link with
`RETURN_CYCLES` and `RETRY_CYCLES` at their defaults in the lockstep run
(64 and 200 were used so that the long waits pass quickly).
