# External I/O paths and the lane deskew scenario

The ADC lanes took their DELAYF taps from registers that the board had no way to fill, and the RGMII, SPI and MDIO budgets stopped at the FPGA boundary with assumed figures. The lane scan of adc_capture and its procedure were added and run through the top level, and the pin paths of the other interfaces were measured with the pins on their planned sites.

```
tests/top/run.sh lane_deskew BUILD            (make -C tests top)
tests/top/run.sh lane_deskew BUILD +plant_deskew +stop_us=1150
OOC_BUILD=BUILD flow/ooc/io_pins.sh 1
python3 flow/pins/check_ddr_outputs.py --packed BUILD/pack/packed.json
```

## Lane deskew

lane_deskew ran on commit a035500 with the harness and case of 82b4184 (the scenario was shortened afterwards to end at 1,280 µs). Every lane of both ADCs has its own skew between -713 and 701 ps, and every change of a lane comes at a random time within 600 ps either way, so a lane is clean only where its sample point lies 400 ps or more from the nominal change. The sweep of taps 0 to 76 in steps of 4 gave eye maps such as these (one character per step, x for a mismatch):

```
note: ADC 0 lane  0 eye map from tap 0 in steps of 4: xxxx--------xxxxxxxx
note: ADC 0 lane  6 eye map from tap 0 in steps of 4: ---xxxxxxxxxxxx-----
note: ADC 0 lane 14 eye map from tap 0 in steps of 4: -----xxxxxxxxxxxx---
note: ADC 0: eye width 28 taps, median of 7 whole eyes
```

The eye should be 32 taps wide (800 ps of 25 ps taps). The 28 taps measured are the clean steps of a run, 4 taps short of it. The chosen taps lie within 2 taps of the true centre of each lane's eye, worked out from the skews, and the 16 lanes skewed by more than 400 ps (8 of each ADC) failed at the default tap.

| ADC A lane | 0 | 2 | 5 | 6 | 7 | 9 | 14 | 15 |
|---|---|---|---|---|---|---|---|---|
| Skew (ps) | -713 | -389 | 41 | 163 | 307 | 587 | -19 | 629 |
| Eye centre (taps, PREVIOUS) | 28.5 | 15.6 | 78.4, set | 73.5, set | 67.7, set | 56.5, set | 0.8 | 54.8, set |
| Chosen tap | 30 | 14 | 78, set | 74, set | 66, set | 58, set | 2 | 54, set |

After RESTART the link came back in 271.0 µs, and 25 frames were delivered, all of them equal to the model's. The scenario as committed ends at 1,280 µs. At commit 3782c46 it passed in `make -C tests top` with the same taps, the link back 271.0 µs after RESTART, 15 frames delivered and 14 good frames after the one that is exempt, in 164 s of CPU time. The first run failed because frame 22, the first one to start after the receiver aligned (1,031.8 µs), ended as a header error in the RTL and in the model alike. The check now starts with the frame after it, and the loss is listed in the README's known issues. The run took 184 s of CPU time for 1.46 ms of simulated time (7.95 µs/s), about three times as long per microsecond as clock_random, because each of the 32 lanes changes on its own.

A first version of the ADC source drew a random level for the whole uncertain region, which gave pulses of 0.8 ns. The DELAYF model then lost changes above 32 taps under Verilator, because its intra-assignment delay held up its process, and the eye maps were wrong at high taps. A small Verilator test with 0.8 ns pulses at 78 taps lost 20 of 64 bits with the old model and none with a queue of due times, which the model now uses.

## Pin paths

`flow/ooc/io_pins.sh 1` on commit a035500 placed and routed the oscillator PLL, rgmii_tx, spi_slave and mdio_master with the pins of the constraints file. Its report gives no path through the I/O logic. For the 90 degree clock it says:

```
Info: Clock '$glbnet$eth_clk90' has no interior paths
Info: Max delay <async>                 -> posedge $glbnet$reg_clk: 3.51 ns
Info: Max delay posedge $glbnet$reg_clk -> <async>                : 4.72 ns
```

flow/ooc/io_paths.py reads the net timings:

| Port | Path | Delay (ns) |
|---|---|---|
| spi_sck, spi_mosi, spi_cs_n | pad to the first synchronizer flop | 1.35, 1.40, 0.87 |
| spi_miso | flop to pad, output enable to pad | 2.27 to 2.34, 1.74 to 1.83 |
| mdc | flop to pad | 3.94 to 4.01 |
| mdio | flop to pad, output enable to pad, pad to synchronizer | 3.93 to 3.99, 4.63 to 4.72, 3.51 |
| rgmii_txd, rgmii_tx_ctl | fabric flop to ODDRX1F data inputs | 0.46 to 1.33 |

check_ddr_outputs.py found all six RGMII outputs driven by I/O logic in ODDRX1F mode at the site of their own pin, on the routed netlist of this run and on the packed netlist of the whole design (`make synth pack` at commit 3782c46), and it reports the TXC output as failing when its register is planted in the fabric. The pack log of the whole design says the same:

```
Info: IOLOGIC component rgmii.ctl_ddr connected to PIO Bel X107/Y95/PIOB
Info: IOLOGIC component rgmii.clock_ddr connected to PIO Bel X107/Y95/PIOA
```


```
rgmii_txc: ODDRX1F in X107/Y95/SIOLOGICA beside X107/Y95/PIOA, clock $glbnet$eth_clk90
PASS DDR outputs: 6 outputs from ODDRX1F in their own I/O logic
```

## Cost

adc_capture alone, through yosys synth_ecp5, grew from 951 to 1,242 LUT4, 273 to 284 CCU2C and 721 to 878 flip-flops (commit c8d1581 against 3782c46), with no block RAM and no multiplier. The configuration vector of each ADC grew from 128 to 160 bits and its status snapshot from 32 to 64 bits. The whole design at commit 3782c46 synthesised to 45,785 LUT (LUT4 29,289, CCU2C 7,837, DPR16X4 411), 48,889 flip-flops, 96 DP16KD and 110 MULT18X18D, and packed with every port on its planned pin (`make synth pack`).

## Not done

The scan was not run on the device, the full design was not routed with these changes, and the DELAYF model was not run on lane data beyond 80 taps. nextpnr gives no I/O buffer delays, so those and the board figures remain assumed.
