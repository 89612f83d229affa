#!/bin/sh
# usage: flow/ooc/io_pins.sh RUN [SEED]
set -eu
cd "$(dirname "$0")/../.."

out=${OOC_BUILD:-build/timing/ooc}/io_pins-$1
seed=${2:-1}
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "
  read_slang $(yosys-config --datdir)/ecp5/cells_bb.v rtl/uwb_pkg.sv rtl/reg_pkg.sv rtl/clock_gen.sv rtl/reset_stage.sv \
    rtl/cdc_sync.sv rtl/rgmii_tx.sv rtl/spi_slave.sv rtl/mdio_master.sv flow/ooc/io_pins_top.sv --top io_pins_top;
  synth_ecp5 -nowidelut -top io_pins_top -json $out/io_pins_top.json"

# the pins of the wrapper keep their sites, standards and clock frequencies from the design constraints
grep -E '"(osc_25m|rgmii_tx[a-z_]*(\[[0-9]\])?|mdc|mdio|spi_(sck|mosi|cs_n|miso))"' constraints/uwb_rx.lpf > "$out/io_pins.lpf"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed "$seed" \
  --json "$out/io_pins_top.json" --lpf "$out/io_pins.lpf" --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --log "$out/pnr.log" > /dev/null 2>&1
python3 flow/pins/check_ddr_outputs.py --packed "$out/routed.json"
python3 flow/ooc/io_paths.py "$out/report.json"
