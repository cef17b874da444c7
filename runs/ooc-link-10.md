# link_rx timing, runs 10 to 13: grade 7, offsets step after its compare

`OOC_GRADE=7 scripts/ooc.sh link SEED OUT`, seeds 1 to 4 side by side, on
the link with the offsets step taken a cycle after its compare (link
chapter). The first run traced every seed's critical path; each later run
removed what the one before showed.

| Run | Commit | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| 9 | bb4c084 | (release 2.1) | 149.77 | 160.64 | 156.74 | 150.94 |
| 10 | 48336ce | offsets step after its compare | 147.12 | 140.29 | 146.48 | 142.13 |
| 11 | 44a1a0e | wrapper's line start from a register | 153.19 | 159.24 | 159.29 | 157.55 |
| 12 | 7f1f6f1 | unit mapped with the whole design's abc9 delay target | 152.95 | 159.46 | 157.78 | **164.77** |
| 13 | a817ba0 | wrapper's output fold in two registered steps | 149.19 | **160.38** | **160.82** | 155.91 |

clk_link in MHz against the 160 MHz unit aim (120 MHz in the device).

## What the runs show

* Run 10: on all four seeds the path ran from the wrapper's control
  register through its slot count compare, `join_now` and `live` into the
  reset of the wrapper's output registers (7.13 ns on seed 2). The wrapper
  made the line start from a compare of its own in the slot_first cycle,
  where `rx_top` drives each link from a register copy. The wrapper now
  registers it.
* Run 11: seeds 1 and 2 ended on chains of eight and nine LUTs into the
  branch flags, which the device build does not have: `ooc.sh` mapped the
  unit with synth_ecp5's own LUT mapping, the whole design with abc9 and a
  delay target. `ooc.sh` now uses the whole design's mapping for every
  unit. Seed 4 ended on the window position into the ring distance.
* Run 12: seed 1 ended in the wrapper's 256-input XOR fold (six LUTs), seed
  2 in the FIFO's block RAM output into the lane history, seed 3 in the
  window check into the branch flags (six LUTs, 6.34 ns). The wrapper now
  folds in two registered steps.
* Run 13: seeds 2 and 3 meet the aim. Seeds 1 and 4 end on the FIFO's
  DP16KD output straight into the lane history:

      clk-to-q  5.05  5.05 Source u_link.u_fifo.u_ram.mem.0.0.DOB12
      routing   1.66  6.70 Net u_link.fifo_data[30] (49,46) -> (63,45)
      setup     0.00  6.70 Source u_link.u_align.hist_TRELLIS_FF_Q_30.M

  The block RAM's clock to output is 5.05 ns at grade 7 (4.26 ns at grade
  8), so the route to the history register decides the seed. Not tried:
  the DP16KD output register, which costs the FIFO a read cycle and moves
  the control's first-word timing, and a placement region for the unit.

The unit meets its aim on two seeds of four at grade 7; the whole design
meets 120 MHz on every grade 7 seed of run g7x (runs/pnr-g7-14.md). No
placement picture: the unit is placed alone in its test wrapper. The
grade 8 out-of-context runs were not repeated.
