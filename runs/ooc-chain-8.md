# ooc-chain-8: low-pass load copies and chain multipliers with DSP operand registers

In release run 2 (runs/release-g8-2.md) two kinds of chain paths missed
clk_dp or came within 0.3 ns of it. The setup_paths lists of that run show:

```
seed 4  -0.814 ns  g_chain[1].u_chain.mix_valid_TRELLIS_FF_DI -> g_chain[1].u_chain.u_lowpass.load_copy_TRELLIS_FF_Q/M
seed 4  -0.178 ns  g_chain[0].u_chain.u_lowpass.take_q[0]_TRELLIS_FF_Q_17 -> g_chain[0].u_chain.u_lowpass.product_q_TRELLIS_FF_Q_69/M
seed 2   0.034 ns  g_chain[0].u_chain.u_bandpass.pair[3]_TRELLIS_FF_Q_11 -> g_chain[0].u_chain.u_bandpass.product_TRELLIS_FF_Q_75/M
seed 3  -0.033 ns  g_chain[1].u_chain.u_demod.coef_TRELLIS_FF_Q_5 -> g_chain[1].u_chain.u_demod.product_TRELLIS_FF_Q/M
```

The first is the low-pass `valid_q` register (placed at X 10, in chain 0's
band) through four LUTs of the flush logic (`next_slot`, `flush_left_next`,
`arrive_next`) into the twelve kept history load copies, with 2.95 ns and
2.12 ns of route. The others are the inferred multipliers: a fabric operand
register, a route, the 3.07 ns inside the MULT18X18D and another route into
the fabric product register.

## Change

Commit 77e00a4 registers the empty-slot part of the next arrive a cycle
ahead (`flush_due`). With no sample the gap counter only counts up, so the
next cycle's empty slot is due exactly when the current gap is F - 2 and
slots are left, and a load copy's input becomes `in_valid || flush_due`, one
gate on two registers. The simulation check that compares every copy with
`arrive` stays in and fails when `flush_due` is built from the wrong gap
(tried once with F - 1: `chain_lowpass` stops on the check).

Commit 21c07f5 adds `chain_mult`, a MULT18X18D instantiated with its A and
B input registers, and the bandpass and low-pass use it in place of their
`pair`/`take` and `weight` registers. The fabric product register stays, so
the latency from operand select to product is one cycle as before. The
demodulator keeps its inferred multiplier, because its operand register has
a load enable of its own while the coefficient register has none, and the
DSP model in `sim/primitives` and the netlist flows use one clock enable.

## Results

`make ooc UNIT=chain SEED=1|2 BUILD=build`, FOLD = 3, grade 8, clk_dp asked
at 160 MHz.

| Commit | Seed 1 | Seed 2 | TRELLIS_FF | TRELLIS_COMB | MULT18X18D |
| --- | --- | --- | --- | --- | --- |
| 5498c8e (before) | 165.73 MHz | 165.32 MHz | 3,416 | 2,475 | 9 |
| 8e04322 (flush_due) | 162.55 MHz | 168.58 MHz | not kept | not kept | 9 |
| 21c07f5 (chain_mult) | 165.23 MHz | 168.89 MHz | 3,165 | 2,477 | 9 |

Every run meets 160 MHz. The worst path of all six is the demodulator's
`coef` to `product` through the multiplier (5.92 to 6.15 ns, 3.07 ns of it
inside the DSP), so the changed paths do not set these figures and the
spread between the runs is placement. The out-of-context report gives one
path per clock, and the folders of the 8e04322 runs were overwritten by the
21c07f5 runs before their cell counts were read. The slack of the low-pass
load copies and of the bandpass
and low-pass multipliers was not read separately here. Whether they close in
the whole design is for the next release run.

`chain_bandpass`, `chain_demod`, `chain_lowpass`, `chain_envelope`,
`chain_log`, `chain_full_f3` and `chain_full_f2` pass on 21c07f5.

`make test PYTHON=/usr/bin/python3 TEST_JOBS=3` on commit 21c07f5 (the RTL
of every later commit of this record) gave 99 passed, 0 failed, with the
synthesis and pack at both grades, the planted faults and every top-level
case among them. No whole-design place and route was run for these changes.
