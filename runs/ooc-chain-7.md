# ooc-chain-7: table write decode registered

In the whole-design run b-blocks-s1 the clock enables of chain 0's bandpass
coefficients missed clk_dp by 0.77 ns from the chain's table write register
`write_data`, and in b-blocks-s2 chain 2's low-pass LUT RAM write enables
missed by 0.38 ns from `tbl_we`. Both went through the decode of the select
byte and the address range into up to 216 coefficient flip-flops or the LUT
RAM write enables.

`rx_chain` now registers the decoded bandpass, mixer and low-pass write
enables together with the entry (`write_entry`), so a coefficient's enable
is the registered bandpass enable and four address bits. A table write
reaches its table two cycles after `tbl_we` instead of one. Tables are
written only while no line is in the chain.

Commands, from this checkout, seeds 1 and 2 side by side:

    make ooc UNIT=chain SEED=1|2 BUILD=build

Before is commit 35cb0de, after is commit 625fc35. FOLD = 3, grade 8,
clk_dp set to 160 MHz.

| Seed | Commit | Fmax clk_dp | TRELLIS_COMB | TRELLIS_FF | nextpnr time |
| --- | --- | --- | --- | --- | --- |
| 1 | 35cb0de | 168.46 MHz | 2,441 | 3,362 | 32 s |
| 2 | 35cb0de | 166.03 MHz | 2,441 | 3,362 | 34 s |
| 1 | 625fc35 | 165.76 MHz | 2,435 | 3,396 | 30 s |
| 2 | 625fc35 | 164.85 MHz | 2,435 | 3,396 | 29 s |

Both seeds meet 160 MHz before and after. The worst paths out of context are
elsewhere, a multiplier of the low-pass or the mixer (3.07 ns inside the
MULT18X18D) and the envelope ring, so the change does not show in these
figures, and the spread between the runs is placement noise. The table
write paths were not listed separately in these runs.

`chain_full_f3`, `chain_full_f2`, `chain_bandpass`, `chain_demod` and
`chain_lowpass` passed on commit 625fc35, and `top_ctrl_probe_reload`, which
loads the tables for a second probe, passed on commit 49a5cbd.
