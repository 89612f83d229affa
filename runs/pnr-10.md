# Place and route of the edge-free correlator and the port fixes before release

`make seeds` ran on a merge of the acquisition change (model d26273a, RTL 0872c77) with the port fixes (8a4859b), before the adc_capture change of c665e46. Synthesis gave 50,401 LUT (34,129 LUT4, 7,581 CCU2C, 555 DPR16X4) and 48,759 flip-flops, 22 LUT fewer than release 1.1. Seed 3 was stopped during routing once seed 2 had shown the miss below, so it has no figures.

| Seed | core_clk | eth_clk | reg_clk | sclk_a | sclk_b | nextpnr exit |
|---|---|---|---|---|---|---|
| 1 | 104.46 | 141.60 | 114.46 | 134.21 | 132.05 | 0 |
| 2 (committed) | 103.98 | 138.75 | 125.06 | 122.59 | 135.23 | 1 |
| 4 | 105.49 | 135.35 | 124.86 | 137.23 | 137.78 | 0 |

Every hold check and crossing bound was met on the three routed seeds.

## sclk_a on seed 2

    adc_a.direction_TRELLIS_FF_Q_13_DI_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q (19,65) -> adc_a...CCU2C_S0_B0_TRELLIS_FF_Q (21,92)
    8.16 ns, 1.84 ns logic, 6.32 ns routing, 2.30 ns of it on the first net

The path runs from a flop 27 rows away from the lane logic into the tap compare, a 7-bit carry chain, the direction test and the clock enable of the tap. The lane tap steps take one step per two sclk cycles, and their setting is quasi-static, so c665e46 compares each step against a registered copy of the setting beside the steps. The direction is set from the same copy, so a change of the setting between the two cycles of a step is still caught. adc_capture's unit cases and the lane_deskew, late_eye, reset_sclk_a, reset_sclk_b and clock_stop scenarios passed with it.

## core_clk

On all three seeds the worst core path runs from the combiner's offset register (44,43) to finger 2's parity register (76,20), with 7.66 to 7.82 ns of routing, and leaves about 5% of the period. Neither unit changed, so this is a placement effect of the changed neighbours.

The placement picture of seed 2 is pnr-10.png.
