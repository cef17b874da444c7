# Release run 5, grade 8 (failed)

Commit c51464d, `make release GRADE=8 PYTHON=/usr/bin/python3` in a fresh
clone with no `build/` folder and a new, empty HOME, 31.5 min of wall time
on 15 cores beside grade 7 seeds 4 to 9 of runs/pnr-g7-6.md. The release
failed: 69 rows, 65 PASS, 4 FAIL, 0 MISSING.

![placement, seed 1](img/release-g8-5.png)

Timing passed. The netlist routed to the figures of run g8e
(runs/pnr-g8-22.md): clk_dp 128.70, 131.65, 108.32 and 123.58 MHz on seeds 1
to 4, so the committed seed 1 and seeds 2 and 4 meet every clock. Crossings
(38 groups), hold, I/O register placement, bitstreams, both full-length
runs (SRAM window 68.3%), the netlist smoke test, the four-state run and the
Murphi models passed.

The failures were `make test` (104 passed, 1 failed) and the two coverage
rows, all from one case:

```
[368016666] %Error: link_rx.sv:133: Assertion failed in tb_top.dut.g_link[0].u_link:
            link_rx: FIFO valid copy differs from the FIFO while reading
```

`top_ctrl_reset_link` forces the word-domain reset alone at its
synchronizer while the link runs. The FIFO's valid flag then clears
asynchronously and the control's copy follows a cycle later, which the new
simulation check in `link_rx` had no exception for. The frames of the case
matched the model on commit d3a63a4, before the check was added, where
`.ci/run` on a fresh clone with an empty HOME passed 105 of 105 tests. In operation the word-side reset comes only
from the control while it is not reading, or with `rst_link`, which resets
the control too.

Fix (commit 6c0cbe4): the check skips cycles in which the FIFO's read side
is in reset, and the link chapter describes the one extra word the control
takes after a forced word-side reset. Release run 6 follows.
