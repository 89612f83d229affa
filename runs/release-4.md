# Release 1.2

Release 1.2 is commit c665e46. Its acquisition blocks take no sample across their edges, so that a frame 2 µs after a frame with a header error is no longer lost (runs/acq-1.md). It also mends three defects at the ports: the interpacket gap after the first capture datagram of an eth reset, spi_miso in the address cycles of a read after a cut read, and the unlisted bits of CORE_CONFIG_1 and MDIO_COMMAND. The release checks are made as the requirements state them: `make release` fails unless the committed seed and at least one other meet every clock, hold, crossing, edge clock control pin and derived constraint check, a unit-test known miss names the one check that fails, and the clock chapter's two release checks are made by flow/pnr_report.py. The FER campaigns of the model of this release are runs/fer-6.md.

## Runs

`make seeds` on a merge before c665e46 missed sclk_a on the committed seed 2 (runs/pnr-10.md), which led to the registered tap step setting of adc_capture in c665e46. On c665e46, `bash .ci/run` passed on a clean clone in 17 minutes 18 seconds, and `make release` passed on a second clean clone in 110 minutes 48 seconds (00:39 to 02:30 UTC), with the figures below.

## Results

| Step | Result |
|---|---|
| `make synth` | 50,705 LUT (34,391 LUT4, 7,602 CCU2C, 555 DPR16X4), 49,016 flip-flops, 96 DP16KD, 56 MULT18X18D |
| `make seeds` | every clock, hold, crossing, control pin and derived constraint met on all four seeds (table below). `pnr_report.py --release`: "the committed seed and 3 of 3 others meet every check" |
| `make test` | all checks passed: lint, model tests (18 passed, 7 listed misses), unit tests (324 check lines passed, 62 listed misses by check), 16 of 16 top-level scenarios, four-state run (a planted unknown caught), every planted checker error caught, the pnr_report.py self-test, pin plan, 16 live planted faults caught and the runner's own planted row, host receiver on the capture pcap |
| `make netlist` | every frame byte for byte at the pins of the reduced scenario, and its planted byte caught |
| `make model` | tap store 541,268 states and frame ring 16,104,352 states without a counterexample, and all four planted faults caught |
| `make -C tests coverage` | 97.7% of rtl/ lines, every file at 90% or more (lowest cdc_event.sv 90.5%, acq_bank.sv 92.8%, reset_ctrl.sv 93.8%) |
| `make rates` | 6 of 6: 101 of 101 maximum frames at 90.368 Mb/s on rates_plus, rates_minus and rates_ch41 (worst latency 0.742 us), 10 of 10 on rates_short (0.743 us), 24 of 24 with a capture read out (worst 5.334 us), and the four planted runs caught |
| `make rates-set` | 23 of 23 with an empty miss list: every train delivers 101 of 101 maximum frames at 90.368 Mb/s, worst latency 0.743 us. Eleven trains have the B delay off, ten by one sample (ch08, ch12 and ch21 at -20 ppm, ch17 and ch33 at both offsets, ch21, ch36 and ch48 at +20 ppm) and ch36 at -20 ppm by two (37 against 39) |
| `make bitstream` | ecppack packed the routed seed 2, 1,468,865 bytes compressed |

| Seed | core_clk (100) | eth_clk (125) | reg_clk (50) | sclk_a (125) | sclk_b (125) | Hold violations | Longest crossing | Control pins | router1 |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 112.80 | 140.10 | 115.87 | 137.44 | 136.78 | 0 | 5.22 ns | 2.02 to 7.06 ns | 1,150 s |
| 2 (committed) | 124.47 | 136.24 | 118.61 | 136.80 | 131.98 | 0 | 5.95 ns | 1.92 to 6.59 ns | 1,077 s |
| 3 | 113.75 | 146.95 | 117.84 | 132.05 | 136.95 | 0 | 5.80 ns | 2.02 to 6.76 ns | 789 s |
| 4 | 114.32 | 138.50 | 123.66 | 134.66 | 128.85 | 0 | 5.19 ns | 2.47 to 6.70 ns | 2,129 s |

The longest crossing is reg_clk to sclk_b on every seed, against its 8 ns bound. The control pins are the 36 ECLKSYNCB STOP, CLKDIVF RST and IDDRX2F RST pins, each against 20 ns, and every fabric clock carries its derived constraint at the frequency of the clock chapter. The worst core_clk paths are no longer one loop. On seed 2 it runs from rx_back's time-out flag to rx_ctrl's estimate phase, on seeds 1 and 3 from the frame ring's write base to its completion flag, and on seed 4 from rx_ctrl's decision register to the aligned flag:

```
| $glbnet$core_clk | 8.03 | 1.66 | 6.38 | core.u_back.out_timeout_..._TRELLIS_FF_Q (85,68) | core.u_back.u_ctrl.est_phase_TRELLIS_FF_Q_4 (60,53) |
| $glbnet$core_clk | 8.75 | 1.48 | 7.27 | core.u_back.u_ctrl.dec_bit_TRELLIS_FF_Q (96,55) | aligned_TRELLIS_FF_DI_Q_LUT4_B_1_Z_TRELLIS_FF_Q (64,74) |
```

Against release 1.1, synthesis grows by 282 LUT and 249 flip-flops. Of these, the registered tap setting takes 224 flip-flops (16 lanes of 7 bits in each ADC). Measured alone against their bases with `make synth`, the correlator gate added 43 LUT and 11 flip-flops and the port fixes 65 LUT and 14 flip-flops.

The placement picture of the committed seed is release-4.png.
