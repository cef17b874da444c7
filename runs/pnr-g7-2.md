# Run m8, grade 7: gearbox load enables, one-hot link control

Netlist of commit 329b1c9 at FOLD 2 (19,555 LUT4, 6,714 CCU2C, 55,202 FF,
146 DP16KD, 116 MULT18X18D): run m5's grade 7 netlist with the gearbox's
registered load enables, one per link's slice of the payload, taken from
the slot timer's next phase, the one-hot link control, the acquisition take
in two steps, the registered FIFO full flag and the slot timer's reset
copy. `scripts/pnr.sh 7 SEED` with `PNR_EXPLORE=1`, seeds 1 to 3 beside
the eight grade 8 seeds of runs/pnr-g8-20.md, 1,505 to 1,584 s each. An
attempt on commit 6f09ad4 stopped in the floorplan script, whose count of
slot copy middle stages expected the beamformer's and the sequencer's
copies, which FOLD 2 does not have (runs/pnr-g8-19.md).

![placement, seed 2](img/pnr-g7-2.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | word clocks, lowest |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 107.86 | 85.84 | 122.71 | 88.04 | 74.13 | 183.15 | 149.10 |
| 2 | 107.58 | 107.00 | 120.24 | 109.40 | 79.59 | 188.61 | 162.31 |
| 3 | 103.34 | 89.18 | 124.12 | 108.57 | 74.28 | 244.50 | 143.70 |

clk_link rose from 67.23 to 72.52 MHz (runs/pnr-g7-1.md) to 103.34 to
107.86 MHz, and the gearbox no longer leads on two of three seeds. The
datapath at 80 MHz meets on all three. clk_sram now misses on all three and
clk_bridge on seed 1. `scripts/setup_paths.py --margin 0`:

```
g7 s1  54 inputs   clk_bridge  rst_bridge -> table FIFO accept and bridge rx_valid   -1.484
                   clk_link    link 1 FIFO fetch -> control tap and eclk_stop enables  -0.938
                   clk_sram    readback buffer                                      -0.649
g7 s2  60 inputs   clk_sram    rst_store -> frame store rbk_push_q                  -1.006
                   clk_link    link 3 control and its status synchronizer input     -0.962
g7 s3  149 inputs  clk_link    gearbox load enable -> held_data enables (69)        -1.344
                   clk_link    link 3 and link 1 control                            -0.972
                   clk_sram    SRAM controller, frame store, acquisition FIFO RAM   -0.557
```

The routed crossing check, with the grade 7 gearbox entries, passes on all
three seeds (runs/crossings-g7-1.md). Hold and I/O placement were not run.
What limits grade 7 now is the link control at 120 MHz on the slower
fabric, reset nets reaching the frame store and bridge data paths, and on
seed 3 a load enable that still drives 97 enables across the edge.
