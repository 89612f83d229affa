# Full-size timing diagnosis from the placer's own delays

The sixth set of runs first placed the current netlist without routing, to find why the placed core_clk estimate had fallen from about 70 MHz (commit f21e75d) to 55 to 64 MHz, and then placed and routed three rounds of fixes. Every run used the static placer and the committed recipe of the Makefile, on one core each of a machine shared with simulation and FER runs.

```
make synth BUILD=<build>
make place SEED=N BUILD=<build>          # placement only, placed netlist and SDF
make pnr SEED=N BUILD=<build>            # placement and router2
FLOORPLAN_FREE=capture,ethernet,registers make place ...   # candidate without the bottom regions
python3 flow/worst_paths.py <run folder>
```

## Method

A placement-only report of nextpnr 0.11 holds neither critical paths nor net timings, only the estimate of each clock in the log. `make place` therefore also writes the SDF, which carries the placer's predicted delay of every wire and every cell delay. flow/worst_paths.py walks the placed netlist with those delays, lists the 50 latest endpoints of each clock with logic and routing split, source and sink unit (by the source file that yosys records, and the finger index), their tiles and the tiles crossed, the latest path pin by pin, the latest arrival between each pair of clocks, and a wire demand map (each net's half perimeter spread over its bounding box, summed in 8 by 8 tile blocks, with the units that contribute most). On interleave_align out of context it gives 5.59 ns where nextpnr reports 178.99 MHz, and on every full-size placement below its latest core_clk path equals the nextpnr estimate to 0.01 ns. flow/control_sets.py counts the enable and set/reset nets of the flip-flops.

## Why the core estimate fell

Placement only, netlist of main at c8d1581 (45,212 LUT, 48,265 FF), fourth floorplan:

| Seed | core_clk | eth_clk | reg_clk | sclk_a | sclk_b | Latest core_clk path |
|---|---|---|---|---|---|---|
| 1 | 55.41 | 142.98 | 115.30 | 151.88 | 148.99 | 18.05 ns, 6 levels, 1.62 ns logic, 203 tiles |
| 2 | 60.39 | 141.38 | 109.81 | 153.33 | 154.70 | 16.56 ns, 6 levels, 182 tiles |
| 3 | 59.50 | 132.12 | 121.37 | 151.79 | 146.28 | 16.81 ns, 6 levels, 184 tiles |
| 4 | 53.04 | 140.39 | 112.10 | 163.99 | 148.99 | 18.85 ns, 6 levels, 214 tiles |

On all four seeds the 50 latest core_clk endpoints are the read pointer, Gray pointer and read word enables of a sample FIFO, and the path runs from that FIFO's read pointer through logic at the other edge of the die and back (seed 1):

```
| 0.40 | (110, 77) | adc_b.fifo.rd_pointer_TRELLIS_FF_Q_2 Q |
| 3.86 | (102, 88) | core.u_front.u_aligner.reading_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_Z F |
| 9.44 | (26, 88)  | adc_a.fifo.overflow_sync_flops.cdc_stage_LUT4_D_Z_LUT4_Z_D_LUT4_Z F |
| 16.56 | (111, 77) | adc_a.fifo.overflow_sync_flops.cdc_stage_LUT4_D_Z_LUT4_Z_D_LUT4_D F |
| 18.05 | (112, 88) | adc_b.fifo.rd_pointer_TRELLIS_FF_Q_3 CE |
```

Two causes meet here. The FIFO gave its fill level combinationally to the aligner, which compared both levels in its start and path-error tests, so synthesis built each FIFO's empty test into one cone with the aligner's compares. And the floorplan assigned LUTs by their names, which yosys takes from a net nearby: the LUTs of the A FIFO's empty test were named after a net of the B FIFO and held in the B side region, 100 columns from the read enables they feed. Where those LUTs land depends on the seed, which spreads the estimates from 53 to 60 MHz. The netlist of f21e75d was not placed again, so whether its higher estimate came from different names or a different cone is not known. The per-finger histories and windowed tracking, which the fall had been blamed on, do not appear among the 50 latest endpoints of any seed.

Below the FIFO paths the next core_clk endpoints were chan_est's finger records (CE from a 5-level store decode, 106 tiles, 13.1 ns), rx_ctrl's search_start (6 levels, 99 tiles, 10.5 ns), the core reset leaf of the correlator banks (131 tiles, 9.9 ns), the alignment snapshot enables and the frame ring write enable (about 9.4 ns). The latest reg_clk to sclk_b arrival, 8.5 to 8.9 ns, is the IDDRX2F reset from reset_ctrl, one of the edge clock control paths that Clocks and resets (Edge clock start-up) bounds at 20 ns.

Control sets of the synthesised netlist (flow/control_sets.py): 48,265 flip-flops, 24,648 of them without enable or reset, 534 enable nets, 180 set/reset nets and 685 control sets. No path among the worst of any clock is an enable or reset fan-in of a datapath, so that candidate was not pursued, and no delay line was moved into RAM for the same reason.

## Changes

Each round put every fix that the previous placement justified into one run.

| Round | Commit | What it adds | Floorplan |
|---|---|---|---|
| B | db1806e | FIFO level registered for the aligner and empty test kept local, path error from the FIFOs' sticky underflow alone, one read flag per FIFO, one-hot registered finger record enables and a record load decoded a cycle early in chan_est | fourth, and the same with the capture, Ethernet and register regions left free |
| C | 155055d | LUTs outside carry chains and LUT RAM take only the region of their loads, both ends of the reg_clk to sclk crossings on the sample clock's side | fourth, and the same without the bottom regions |
| D | 6e4f604 | a reset leaf per correlator bank, each in its side region | fourth |
| E | 5300057 | capture rows 5 to 8 on the third RAM row instead of the bottom one | fourth with that change |
| F | 302bf38 | round D merged with the rest of the work of this stop: lane eye scan in adc_capture, reacquisition timers, reset_ctrl fix, alignment on the second detection | fourth, and fingers, multipliers, sides and capture rows alone |

## Placement estimates

Placer estimates in MHz (constraints 100, 125, 50, 125, 125), from the logs. "Latest core path" is flow/worst_paths.py on the placer's SDF where the run wrote one.

| Round | Seed | core_clk | eth_clk | reg_clk | sclk_a | sclk_b | Latest core path |
|---|---|---|---|---|---|---|---|
| B | 1 | 63.89 | 138.95 | 113.03 | 157.88 | 156.49 | 15.65 ns, A FIFO empty test held at the B side by its name |
| B | 2 | 59.64 | 141.38 | 117.69 | 157.73 | 146.28 | 16.77 ns, the same |
| B, bottom free | 1 | 67.36 | 114.64 | 130.40 | 157.73 | 143.68 | 14.84 ns, the same |
| B, bottom free | 2 | 59.86 | 111.47 | 117.99 | 151.79 | 138.73 | 16.70 ns, the same |
| B, bottom free | 3 | 59.42 | 114.48 | 127.10 | 157.73 | 143.68 | 16.83 ns, the same |
| C | 1 | 82.53 | 135.92 | 64.21 | 155.55 | 155.86 | |
| C | 2 | 93.00 | 127.93 | 63.46 | 152.60 | 147.71 | |
| C | 3 | 82.11 | 141.38 | 79.97 | 157.01 | 157.73 | |
| C, bottom free | 1 | 77.75 | 104.96 | 59.70 | 133.42 | 136.39 | |
| D | 2 | 76.65 | 133.74 | 84.14 | 154.70 | 150.24 | |
| D | 4 | 87.93 | 120.73 | 90.31 | 148.99 | 151.79 | |
| E | 2, 4 | | | | | | not legalised, stopped |
| F | 1 | 87.23 | 136.59 | 89.57 | 157.73 | 150.65 | |
| F | 2 | 90.66 | 138.95 | 90.07 | 154.85 | 148.99 | |
| F | 3 | 83.18 | 142.98 | 77.51 | 152.60 | 154.70 | |
| F | 4 | 102.45 | 139.30 | 92.12 | 147.71 | 151.79 | |
| F, minimal | 2 | 92.46 | 117.05 | 102.93 | 141.86 | 143.68 | |
| F, minimal | 4 | 84.05 | 108.33 | 97.06 | 155.26 | 152.46 | |

With the FIFO cone fixed in the RTL but its LUTs still assigned by name (round B), the same path stayed the latest on every seed, now through the A FIFO's own empty test held at the B side. Once LUTs followed their loads (round C), the core estimate rose from 53 to 64 MHz to 82 to 93 MHz. In round B the next core_clk paths, below the FIFO, were rx_ctrl's search_start (10.1 ns, 6 levels, 99 tiles), the correlator reset leaf (9.8 to 10.0 ns, 131 to 135 tiles), the frame ring enables into the deframer (9.5 ns) and chan_est into the combiner (9.5 ns, the load flag that round B had not yet moved).

Leaving the capture, Ethernet and register regions free moved the peak of the wire demand map from 5,028 to 4,659 units per 8 by 8 block, but it cost the eth_clk estimate 20 to 30 MHz on every seed (104.96 to 117.05 MHz against 125), so those placements were not routed, by the rule of routing only estimates within about a seventh of every clock.

With capture rows 5 to 8 moved to the third RAM row (round E) the static placer did not legalise: after 2,560 iterations 18.8 % of the block RAMs and 6.4 % of the multipliers still overlapped, where the same netlist with the rows on the bottom RAM row legalised in about 540 iterations. Both seeds were stopped and the change was reverted (cb1403b). The cause was not found.

## Routing

Rounds C, D and F went on into router2 with the committed recipe (`make pnr`, PNR_TIMEOUT 110 to 120 minutes), each on one core. "Least overuse" is router2's lowest count of overused wires and the iteration at which it fell.

| Round | Seed | Least overuse | Last seen | Outcome |
|---|---|---|---|---|
| C | 1 | 1,982 at 13 | 2,090 at 27 | stopped to free a core |
| C | 2 | 1,330 at 45 | 1,587 at 66 | stopped to free a core |
| C | 3 | 1,241 at 20 | 1,889 at 46 | stopped to free a core |
| D | 2, 4 | 10,022 and 9,558 at 6 | | stopped, superseded by round F |
| F | 1 | 1,813 at 19 | 3,045 at 42 | stopped by the 120-minute limit |
| F | 2 | 1,608 at 17 | 2,313 at 50 | stopped by the 120-minute limit |
| F | 3 | 1,425 at 23 | 2,072 at 48 | stopped by the 120-minute limit |
| F | 4 | 1,974 at 15 | 2,696 at 38 | stopped by the 120-minute limit |
| F, minimal | 2 | 1,040 at 19 | 3,996 at 58 | stopped while rising |
| F, minimal | 4 | 934 at 18 | 2,979 at 63 | stopped while rising |

No run of this set converged, so there is no routed figure of the current netlist.

Round F seed 4 was placed again without routing (`make place SEED=4` at 302bf38, placement picture runs/pnr-6.png). Every clock's estimate meets its constraint there: core_clk 102.45 MHz, eth_clk 139.30, reg_clk 92.12, sclk_a 147.71 and sclk_b 151.79. The latest paths are:

| Clock | Arrival | Levels | Path | Span |
|---|---|---|---|---|
| core_clk | 9.76 ns | 7 | a FIFO read enable (the B FIFO empty test, its LUTs now free, pulled between both FIFOs) | 92 tiles |
| core_clk | 9.65 ns | 7 | rx_ctrl frame and chip counters | 50 tiles |
| core_clk | about 9.5 ns | 2 | chan_est records into the combiner (31 of the 50 latest endpoints) | about 100 tiles |
| eth_clk | 7.18 ns | 6 | capture buffer to the capture readout enable | 36 tiles |
| reg_clk | 10.85 ns | 3 | reg_file write selects to the ADC B held values | 115 tiles |

The placer's wire demand map of the same placement has its twelve highest 8 by 8 blocks in two places. Nine lie in the bottom band, x 40 to 95 and y 64 to 87, at 3,880 to 4,780 units each, where the capture buffer contributes 1,100 to 2,250 units to every block, the register bus (reg_file, cdc_status, cdc_config) 250 to 1,400 and eth_tx up to 800. The other three lie at the centre of the rake, x 48 to 63 and y 32 to 39, at about 4,050 units, from cells without a source attribute (mostly the combiner's tracking registers), chan_est and the combiner. The placement is therefore timing-clean by the placer's estimate, and what stops the run is routing capacity in the bottom band, where the capture buffer's row copies of the 160-bit symbol bus, its read multiplexers and the register bus meet.

The FIFO read side was still held at the wrong edge by a flip-flop name: the A FIFO's underflow flop, named after a B FIFO net, sat in the B side region. flow/floorplan.py now puts the ADC units' cells on a side by the sample clock that clocks or writes them and leaves each FIFO's core side free (dd760d2). Seed 4 placed again with that floorplan (`make place SEED=4` at dd760d2) estimates core_clk 103.65 MHz, eth_clk 134.32, reg_clk 97.70, sclk_a 140.49 and sclk_b 146.28, and its latest core_clk path is now chan_est's store stage into the synchronous reset of its record registers (9.65 ns, 4 levels, 75 tiles), the path that also limits chan_est out of context. It was not routed.

router2's own congestion map of round F seed 4 (placed again with `--router2-heatmap`, summarised by flow/congestion_map.py in 16 by 16 tile blocks) agrees with the demand map. At iteration 2 the most overused blocks were x 48 to 63 and x 80 to 95 at y 80 to 95 (3,915 and 3,830 units), then x 32 to 47, y 48 to 63 and x 48 to 63, y 32 to 47 in the rake (2,514 and 2,346). By iteration 15 the rake had cleared and 3,835 of the 3,967 units lay at y >= 72, 1,808 of them at x 80 to 95, y 80 to 95 (worst tiles (88,87), (89,84), (89,83)) and 1,091 at x 48 to 63, y 80 to 95, the inner ends of the Ethernet and register regions next to capture rows 5 and 8. Which nets router2 leaves there was not extracted.

## What this set decided

- The fall of the core estimate was a FIFO read enable cone placed across the die, not the rake. It is fixed in the RTL and in the floorplan's assignment of LUTs, and the estimate of the current netlist is 83 to 102 MHz on four seeds, against 53 to 60 before.
- Leaving the bottom regions free relieves the demand map a little but costs eth_clk 20 to 30 MHz of estimate and did not converge either.
- Moving half of the capture rows out of the bottom band did not legalise.
- The remaining obstacle is the capture buffer's wiring in the bottom band. A buffer organised by column (the 16 bits of one column written into its nine RAMs side by side) would send each RAM group only its own 16 bits of the symbol, where each row now takes a copy of all 160; it needs a new write tree and read multiplexer in capture_buffer and was not tried.

## Not checked

- No routed timing, hold, crossing or placement figure of the current netlist exists.
- Runs of round C were stopped to free cores for round F, and every round F run reached the 120-minute limit with its overuse rising. A late convergence, as run A of the fifth record showed after 222 iterations, is not excluded for the runs that were stopped early, but none of the round F runs was near it.
- The round F placement-only figures are from seed 4 alone. The demand map is the placer's estimate, not router2's congestion map, so which nets router2 leaves overused was not confirmed.
