#!/bin/sh
# usage: flow/ooc/rx_back.sh RUN [SEED]
set -eu
cd "$(dirname "$0")/../.."

out=build/timing/ooc/rx_back-$1
seed=${2:-1}
mkdir -p "$out"
export TMPDIR=/tmp
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/synth.log" -p "
  read_slang -v $cells rtl/uwb_pkg.sv rtl/rake_finger.sv rtl/tap_store.sv rtl/chan_est.sv rtl/combiner.sv rtl/centroid.sv rtl/rx_ctrl.sv rtl/rx_back.sv --top rx_back;
  synth_ecp5 -nowidelut -top rx_back -json $out/rx_back.json;
  tee -o $out/stat.txt stat"
python3 flow/ooc/dsp_registers.py "$out/rx_back.json" 54

rm -f "$out/report.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --placer static --freq 133 --seed "$seed" --pre-place flow/ooc/rake_floorplan.py \
  --json "$out/rx_back.json" --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log" > "$out/floorplan.txt" 2> "$out/stderr.txt" || true

python3 flow/ooc/slow_paths.py "$out/report.json" 7.2 "$out/rx_back.json" > "$out/slow_paths.txt"
python3 flow/ooc/check_fmax.py "$out/pnr.log" 133
