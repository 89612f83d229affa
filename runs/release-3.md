# Release 1.1

Release 1.1 is commit b037236. Its receiver keeps a running template per finger, so that tracking no longer depends on the B delay that interleave alignment sets, and alignment uses the edge window rule (Receiver specification, Weight and tap updates and Interleave alignment). Every clock, hold and crossing bound is met on all four seeds, every train of `make rates` and `make rates-set` delivers every frame at 90.368 Mb/s, and every check of `make test`, the netlist smoke test, the protocol models and line coverage passes. The FER campaigns of the release commit are runs/fer-5.md.

## Runs

Three release runs were made. The first and second stopped, the second was completed by hand, and the third passed as a whole.

1. 005eb4b, clean clone, 04:37 to 05:37 UTC. `make test` passed. Two seeds missed core_clk: 100.40, 89.73, 100.35 and 97.55 MHz on seeds 1 to 4. On every seed the worst path ran from the deframer's field registers through the header and frame end compares and df_end into the rx_ctrl state (11.15 ns on seed 2, 9.31 ns of it routing). The run was stopped after the seeds. The end tests behind df_end became flags registered from the next field values (dee1b60, b037236), with simulation assertions that failed on two planted errors.
2. b037236, clean clone, `make release` (05:49 to 06:49 UTC, 60 minutes). Synthesis, the four seeds, `make test` and `make netlist` passed, and the run stopped at `make model` with "rumur not found (apt package rumur)", because the machine had been replaced without it. rumur 2025.02.02-1 was installed from the distribution, and the remaining steps of the release ran by hand in the same clone, side by side: `make model`, `make -C tests BUILD=build/tb coverage`, `make rates RATES_JOBS=4` followed by `make rates-set RATES_JOBS=5`, and `make bitstream`. The figures below come from this run, and the third run gave the same.
3. b037236, a second clean clone, `make release` from 06:58 UTC with rumur installed. It passed in 105 minutes. Its four seed reports are byte for byte those of the second run, and every other step printed the same verdicts and figures.

`make release` now checks for rumur before synthesis (2834f66).

## Results of the second run

| Step | Result |
|---|---|
| `make synth` | 50,423 LUT (34,157 LUT4, 7,578 CCU2C, 555 DPR16X4), 48,767 flip-flops, 96 DP16KD, 56 MULT18X18D |
| `make seeds` | every clock, hold and crossing met on all four seeds (table below) |
| `make test` | all checks passed: lint, model tests (18 passed, 6 listed misses), unit tests (63 passed, 61 listed misses), 15 of 15 top-level scenarios, four-state run (a planted unknown caught), 50 of 50 planted checker errors caught, pin plan (55 ports on 5 banks), 16 live planted faults caught and the runner's own planted row, host receiver on the capture pcap |
| `make netlist` | every frame byte for byte at the pins of the reduced scenario, and its planted byte caught |
| `make model` | tap store 541,268 states and frame ring 16,104,352 states without a counterexample, and all four planted faults caught |
| `make -C tests coverage` | 97.7% of rtl/ lines, every file at 90% or more (lowest cdc_event.sv 90.5%, acq_bank.sv 92.8%, reset_ctrl.sv 93.8%) |
| `make rates` | 6 of 6: 101 of 101 maximum frames at 90.368 Mb/s on rates_plus, rates_minus and rates_ch41 (worst latency 0.742 us), 10 of 10 on rates_short, 24 of 24 with a capture read out (worst 5.334 us), and the four planted runs caught |
| `make rates-set` | 23 of 23 with an empty miss list: every train delivers 101 of 101 maximum frames at 90.368 Mb/s, worst latency 0.743 us, ten of them with the B delay one sample off, each train as in runs/rates-5.md |
| `make bitstream` | ecppack packed the routed seed 2, 1,466,556 bytes compressed |

| Seed | core_clk (100) | eth_clk (125) | reg_clk (50) | sclk_a (125) | sclk_b (125) | Hold violations | Longest crossing | router1 |
|---|---|---|---|---|---|---|---|---|
| 1 | 106.34 | 132.29 | 122.59 | 130.68 | 130.33 | 0 | 5.51 ns | 1,570 s |
| 2 (committed) | 114.53 | 131.20 | 114.78 | 129.72 | 130.68 | 0 | 5.32 ns | 2,470 s |
| 3 | 112.60 | 128.19 | 123.35 | 127.24 | 131.72 | 0 | 5.50 ns | 1,543 s |
| 4 | 112.49 | 138.26 | 128.16 | 141.36 | 129.05 | 0 | 5.27 ns | 2,201 s |

The longest crossing is reg_clk to sclk_b on every seed, against its 8 ns bound. The worst core_clk path now runs from rx_ctrl's decision register through the deframer and df_end back into the rx_ctrl state, 8.73 to 9.40 ns with 7.08 to 7.75 ns of routing, because the deframer sits 15 to 25 columns from rx_ctrl:

```
| $glbnet$core_clk | 9.40 | 1.66 | 7.75 | core.u_back.u_ctrl.dec_bit_TRELLIS_FF_Q (87,69) | aligned_TRELLIS_FF_DI_Q_LUT4_B_Z_LUT4_Z_D_TRELLIS_FF_Q_1 (68,72) |
```

(seed 1.) runs/release-3.png is the placement of seed 2.

## Not run or not met

- The FER campaigns are not part of the release run. runs/fer-5.md gives `make fer` and `make -C model fer-self` on b037236.
- The taps do not follow the drift as R19 and R20 ask (README known issues), and the unit cases and model tests that check it are listed misses.
