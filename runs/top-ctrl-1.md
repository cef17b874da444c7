# Control cases on the real pins: first runs

Commit 0d68327, `TEST_JOBS=3 python3 tests/runner.py --group top`, which runs
the six earlier top-level cases (all pass) and the ten control cases of
`tests/list.d/top_ctrl.list`. Verilator 5.046, FOLD 3, 13 to 17 us of
simulated time per second with three runs side by side. The failed runs in
the table below were made on the commits before it.

The cases drive `rx_top` on its pins with short frames (N = 512, T = 2) and
compare every frame packet and readback word with the model. Their expected
outcomes are in the host chapter, section "Outcomes on the real pins".

## Results

| Case | Simulated | Simulator wall time | Result |
| --- | --- | --- | --- |
| `ctrl_average_spi` | 608 us | 40.4 s | pass, 3,368 words |
| `ctrl_bridge_clock` | 703 us | 55.8 s | pass, 3,104 words |
| `ctrl_host_errors` | 656 us | 50.6 s | pass, 1,840 words |
| `ctrl_sync_errors` | 851 us | 58.5 s | pass, 3,896 words |
| `ctrl_probe_reload` | 779 us | 53.7 s | pass, 3,104 words |
| `ctrl_reset_dp` | 800 us | 51.3 s | pass, 3,632 words, 52,885 reset checks |
| `ctrl_reset_store` | 820 us | 60.3 s | pass, 3,888 words, 47,214 reset checks |
| `ctrl_reset_link` | 653 us | 44.2 s | pass, 1,584 words, 87,482 reset checks |
| `ctrl_reset_bridge_tail` | 700 us (limit) | 46.7 s | known failure |
| `ctrl_reset_dp_frozen` | 623 us | 44 s with export | known failure |

The ten take 8.9 CPU-minutes in the runner, of which about 8.3 are
simulation. No reset check fired in any case. The two known failures end as
follows.

```
ctrl_reset_bridge_tail:  425595000 ctrl: response status 0 type 2 address 0018 data 00000216
                         TOP FAIL: time limit of 700 us reached     (frame 1 is never offered again)
ctrl_reset_dp_frozen:    582415000 ERROR register 0003 stayed 0000000f, expected 00000000 under 00000002
                         [622595000] frame_store: frame end with no WRITING buffer (rule 10)
```

## What failed and what followed

| Run | Symptom | Cause | Fix |
| --- | --- | --- | --- |
| bridge clock, 1 | host protocol errors at 11.7 us: "WR_N low although TXE_N was high two edges before", "WR_N low at two edges in a row" | with `usb_clk` 150 ppm off nominal the PLL C model places its edges up to a picosecond ahead of `usb_clk`, and the image's pads have no delay in simulation, so the host model saw the next cycle's strobes | the host model sees the image's outputs 1 ns after the image's edge, for pads and board |
| link, 1 | frames 2 and 3 blanked 0100 instead of 0111, 986 words wrong | the case expected a 37 us restart after a word-domain reset; the link restarts at once after a slip, since the DCO never stopped, and rejoins at the second line start; the plan also held the next frame back while it waited for each reset to end | outcome rewritten from the link chapter's slip rule (one line blank), resets in the link case no longer hold the plan |
| link, 1 | LINK_STATUS live 0 60 us after `rst_link` | links go live only at a line start, and none had come | read after frame 5 has started |
| dp frozen, 1 | passed | with FREEZE kept through the reset the sequencer freezes again from the configuration | the failing case clears FREEZE during the reset; the passing variant moved into `ctrl_reset_dp` |
| bridge clock, 2 | 929 us simulated | host stalls slowed the table loads | stalls start after the table loads, 703 us |

## Checks seen to fail on bad inputs

Each check was run once on a bad input or a wrong expectation, from edited
plans or a temporary command that forced the fault (not committed), on the
simulators of commits f96cb65 and c97bc82.

| Check | Bad input | Line |
| --- | --- | --- |
| reset checks, bridge pins | `usb_rd_n` forced low in `rst_bridge` | `RESET CHECK: bridge strobes rd 0 wr 1 oe 1 in rst_bridge` |
| reset checks, FIFOs | table FIFO write forced in `rst_dp` | `RESET CHECK: table FIFO written in reset` |
| SPI model | chip select forced low and SCLK pulsed 20 ns apart | `spi_model: first SCLK edge 30000 ps after chip select`, `spi_model: SCLK period 40000 ps` |
| SPI transaction | read byte expected as e7 | `ERROR SPI select 1000 instruction 8005 data e6, 24 bits, expected 1000 8005 e7, 24 bits` |
| response | type 6 expected for a bad header of type 7 | `ERROR response 03700000 5a700001, expected status 3 type 6 ...` |
| readback reply | status 0 expected while scanning | `ERROR readback reply of 2 words, header a5300001 status 00000004, expected status 0 and 258 words` |
| padded frame packet | another frame's words expected | `ERROR padded packet word 1 is 00000002, neither 00000001 nor zero` |
| padded readback | another frame's I/Q expected | `ERROR padded readback word 25 is fffffffc, neither fffffffd nor zero` |
| first cycle after `rst_dp` | frame released without a forced reset | `ERROR rst_dp ended at 508333, not in the cycle of the line sync at 390388500` |
| no reply, no frame, poll | a reply and two frames present, FROZEN polled while not frozen | `ERROR unexpected reply of 3 words`, `ERROR 2 frame packets not expected`, `ERROR register 0003 stayed 0000000d` |
| model outcome | early line sync left out of the model | `ERROR frame_01/packet.hex: word 4 is 00000001, expected 00000000` |

## Not covered

The cases run at FOLD 3 only. Resets are forced at the synchronizers' inputs,
never through a PLL's lock. A word-domain reset is applied only between
lines, so the first blanked sample inside a line is not checked, and
`rst_link` only between frames. The link event counters are not checked
after word-domain resets, since neither the clock and reset plan nor the link
chapter states whether such a reset counts as a slip. Line coverage was not
measured on these runs.
