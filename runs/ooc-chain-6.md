# Envelope ring entry out of context, run 6

In the full grade 8 run b-hard-s1 the envelope of every chain missed setup
at clk_dp, worst in chain 0 with 10.12 ns of arrival against 8.33 ns. All of
these paths started at the thread's amount register in the add stage and
went through the `finished` compare, `inject`, the entry select and the
barrel shifters into `delta_x` and `delta_y`. The shifter select lines were
therefore behind three levels of control logic.

The add stage now registers two flags with the amount it passes on, `live`
(amount below 12) and `finished` (valid and amount at least 12). The ring's
data is shifted by its registered amount, a new point by the fixed amount 1,
and the select between the two comes after the shifters, together with the
zeroing and the sign XOR. The same code serves FOLD = 2, where the chained
unit also takes its `live` flag from the register. Output and latency are
unchanged. The RTL is commit 52d47a5, and the envelope entry of
`scripts/ooc.sh` was added in 564e26a.

Each row is `make ooc UNIT=envelope` or `make ooc UNIT=chain` (grade 8,
FOLD = 3, target 160 MHz) with the named seed. "Before" is the envelope of
commit 2a6171c. The FOLD = 2 rows came from the same yosys and nextpnr
commands with `-G FOLD=2` and a 250 MHz target, run by hand.

| Unit | Fold | Seed | Before | After | TRELLIS_COMB | FF |
| --- | --- | --- | --- | --- | --- | --- |
| envelope | 3 | 1 | 174.89 MHz | 210.22 MHz | 524 to 559 | 261 to 263 |
| envelope | 3 | 2 | 168.92 MHz | 218.25 MHz | 524 to 559 | 261 to 263 |
| envelope | 2 | 1 | 179.44 MHz | 207.04 MHz | 756 to 794 | 405 to 408 |
| envelope | 2 | 2 | 176.90 MHz | 215.66 MHz | 756 to 794 | 405 to 408 |
| rx_chain | 3 | 1 | 168.46 MHz | 164.99 MHz | 2,441 to 2,458 | 3,362 to 3,364 |
| rx_chain | 3 | 2 | 166.03 MHz | 161.97 MHz | 2,441 to 2,458 | 3,362 to 3,364 |

Envelope alone at FOLD = 3, worst path before (seed 2) and after (seed 1):

```
from unit[0].advanced_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2 to delta_y[0]_TRELLIS_FF_Q_18, 15 steps
Info: 1.48 ns logic, 4.45 ns routing
from add_y[0]_TRELLIS_FF_Q_13 to delta_x[0]_TRELLIS_FF_Q_2, 13 steps
Info: 1.29 ns logic, 3.46 ns routing
```

The worst path now starts at the ring's data register and has five LUT
levels (the four shifter levels and the final select) instead of seven.
Before the change the worst rx_chain path of seed 2 was this envelope path
(6.02 ns). After it both seeds end on multiplier paths (demodulation and
bandpass products, 6.06 and 6.17 ns), and the lower chain figures are
placement spread on those paths, which the envelope change did not touch.

Tests run after the change: `tests/unit/chain/stages/run.sh envelope 3 2`
(869 of 869 outputs at both folds, no errors, latency 26 and 30 cycles), the
other four stage tests and `tests/unit/chain/full/run.sh 3` and `2` (all
PASS), the top-level cases `ci_short`, `top_first`, `clamp` and `ci_short`
at FOLD = 2 (TOP PASS each, 2,576 or 4,616 words), and then
`make test PYTHON=/usr/bin/python3 TEST_JOBS=2` on commit 32415cc, which
differs from 52d47a5 only in comments:

```
0 known failures (listed in tests/known_failures.txt)
95 passed, 0 failed
```

An intermediate version put the `'0` in the same conditional as the shift,
which made the shift unsigned. The envelope stage test failed on it with 787
of 869 outputs wrong at both folds, so that test does catch a wrong shift.

The full design was placed again at grade 8, seed 1, with `PNR_EXPLORE=1`,
but nextpnr was still in the strict legalisation of 50,309 cells after 22
minutes and was stopped. The run b-hard-s1 had passed that step within its
566 s in all, with 50,177 cells.
The envelope slack in context therefore has not been measured, and the
10.12 ns figure of b-hard-s1 is the last one known.
