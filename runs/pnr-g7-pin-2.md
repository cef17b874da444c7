# Run g7p2, grade 7: frame store fixes and pin-side regions with the bridge first stage free

Netlist of commit ab4ed84 (frame store of commit 23f5658 with the decoded
reads-in-flight flag, bridge pin engine with `keep` declarations) placed with
the floorplan of commit f536918. A bridge group now holds its count, places
and pad registers only (43, 78 and 76 cells in `bridge_left`, `bridge_right`
and `bridge_top`), and the SRAM data pins and link word sides are held as in
run g7p1 (runs/pnr-g7-pin-1.md). `PNR_EXPLORE=1 scripts/pnr.sh 7 SEED` on
seeds 3 and 4, 1,134 and 1,154 s.

![placement, seed 3](img/pnr-g7-pin-2.png)

| Run, seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| g7f 3 | 109.21 | 99.41 | 124.39 | 85.46 | 73.36 |
| g7f 4 | 112.70 | 96.48 | 114.96 | 106.81 | 92.87 |
| g7p2 3 | 117.70 | 108.46 | 143.76 | 100.76 | 91.54 |
| g7p2 4 | 108.10 | 107.32 | 152.02 | 90.10 | 85.19 |

clk_sram meets on both seeds with room. `scripts/setup_paths.py --clock
clk_sram --margin 0.8` lists four frame store inputs on seed 3, the worst at
0.544 ns, and none on seed 4. The grant path and the ownership path of run
g7f are gone.

On seed 3 the window logic of data 31:25 stays beside its pads (group 2's
held registers at X 16 to 19, Y 88 to 90, the pad registers of data 25 at
X 4 to 18, Y 88 to 95), and no clk_bridge input is below 0 ns. Seed 4 misses
clk_bridge by 1.10 ns on a path the regions made:

```
g7p2 s4  clk_bridge  packet mux register -> tx_valid, next_load (X 58, Y 37)
                     -> g_group[2].next_valid_copy (X 16 to 21, Y 85 to 87)   -1.099
g7p2 s4  clk_bridge  the same into g_group[1].next_valid_copy                 -0.216
```

`next_valid_copy` takes `next_load`, which is the bridge's transmit valid
through three LUT levels, and its own loads (the count and the window
enables) are now held at the pads, so the placer put it there and the long
route came after the LUTs. It is left as an open point (see below).

clk_link and clk_dp did not lose on these seeds. clk_link still misses in
the link control, as on every grade 7 run.

## Region check

A copy of `constraints/floorplan.py` with the left bridge box moved to
X 82 to 87, Y 35 to 45, where seed 3 of run g7f had put the logic, run on
the g7p1 netlist, stops before placement:

```
RuntimeError: floorplan: region bridge_left (82, 35, 87, 45) lies outside its pads' reach (-4, 87, 23, 103)
ERROR: Error occurred while executing Python script /tmp/g7floor/floorplan_bad.py
```

## Open and unchecked

The first stage of each bottom group takes `next_load` and `offer` as
combinational decisions of the engine, and whichever end of the die
crossing it sits at, one path carries both the LUTs and the long route.
Registering a copy of `next_load` for the groups, or a region halfway between
the engine and each bottom group, would split it. Neither was tried. Only
seeds 3 and 4 were run, and hold, I/O, crossings and the release checks were
not run.
