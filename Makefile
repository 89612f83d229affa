BUILD   ?= build
OUT     := $(abspath $(BUILD))
STAGE   := python3 flow/stage.py
export STAMPS := $(OUT)/stamps
export TMPDIR := /tmp

TOP      := uwb_rx_top
PACKAGES := rtl/uwb_pkg.sv rtl/reg_pkg.sv rtl/eth_pkg.sv
RTL      := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
PRIMS    := $(sort $(wildcard sim/ecp5/*.v))
LPF      := constraints/uwb_rx.lpf
DEVICE   := --85k --package CABGA554 --speed 8
# the committed seed
SEED     ?= 2
SEEDS    := 1 2 3 4

.PHONY: test docs fourstate netlist lint model-test unit top synth pack pins pin-table planted receive mutants full pnr seeds place places bitstream model fer rates rates-set release release-seeds release-checks tools

# continuous integration
test: tools docs
	$(MAKE) -j7 --output-sync=target lint model-test unit top synth planted fourstate
	$(MAKE) pack mutants receive
	@echo "make test: all checks passed"

tools:
	@for tool in yosys yosys-config nextpnr-ecp5 ecppack verilator iverilog g++ python3; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# every document must build without a warning
docs:
	@for document in doc/*.rst; do \
	    (cd doc && python3 -m docutils --halt=warning $$(basename $$document) /dev/null) || { echo "docs: $$document does not build"; exit 1; }; \
	done

# package constants are shared by all units, so an unused one is not a fault
lint:
	@mkdir -p $(OUT)/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM --timing --timescale 1ps/1ps --top-module $(TOP) $(RTL) $(PRIMS) 2> $(OUT)/lint/verilator.txt; \
	    status=$$?; cat $(OUT)/lint/verilator.txt; \
	    if [ $$status -ne 0 ] || grep -q '^%Warning\|^%Error' $(OUT)/lint/verilator.txt; then echo "lint: verilator reported problems"; exit 1; fi
	iverilog -g2012 -o $(OUT)/lint/icarus.vvp -s $(TOP) $(RTL) $(PRIMS) 2> $(OUT)/lint/icarus.txt || { cat $(OUT)/lint/icarus.txt; exit 1; }
	@echo "icarus: compiled, $$(grep -c 'sorry: constant selects' $(OUT)/lint/icarus.txt) notes on constant selects in always blocks"
	@! grep -v 'sorry: constant selects' $(OUT)/lint/icarus.txt | grep -q . || { grep -v 'sorry: constant selects' $(OUT)/lint/icarus.txt; echo "lint: icarus reported problems"; exit 1; }

# a listed known miss is reported and tolerated, any other failure stops the run
model-test:
	@mkdir -p $(OUT)/model
	-$(MAKE) -C model BUILD=$(OUT)/model test > $(OUT)/model/test.log 2>&1
	@grep -E '^(PASS|FAIL)' $(OUT)/model/test.log || true
	python3 flow/verdict.py $(OUT)/model/test.log model/known_misses.txt --require '^model tests: [0-9]+ run'

unit:
	$(MAKE) -C tests BUILD=$(OUT)/tb unit

top:
	$(MAKE) -C tests BUILD=$(OUT)/tb top

planted:
	$(MAKE) -C tests BUILD=$(OUT)/tb planted
	python3 flow/test_pnr_report.py

# needs the capture scenario of top
receive:
	$(MAKE) -C tests BUILD=$(OUT)/tb receive

# four-state run of the RTL top in Icarus, and the smoke test of the synthesised netlist;
# the planted run stops at 70 us, after its forced X at about 56 us
fourstate:
	tests/fourstate/run.sh $(OUT)/fourstate
	tests/fourstate/run.sh $(OUT)/fourstate-planted +plant_x +run_us=70 | grep -E '^FAIL fourstate: .* [1-9][0-9]* unknown output samples'

netlist:
	tests/netlist/run.sh $(OUT)/netlist
	tests/netlist/run.sh $(OUT)/netlist +plant | grep '^FAIL netlist: frames: corrupted'

# synthesis and packing of the whole design
synth:
	@mkdir -p $(OUT)/synth
	$(STAGE) synth --in $(RTL) flow/synth.tcl --out $(OUT)/synth/$(TOP).json -- \
	    env TOP=$(TOP) OUT=$(OUT)/synth RTL="$(RTL)" yosys -q -l $(OUT)/synth/yosys.log -c flow/synth.tcl
	python3 flow/utilization.py $(OUT)/synth/utilization.txt

NETLIST ?= $(OUT)/synth/$(TOP).json
IODB    := /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

pack: synth
	@mkdir -p $(OUT)/pack
	$(STAGE) pack --in $(NETLIST) $(LPF) --out $(OUT)/pack/packed.json -- \
	    sh -c 'nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(LPF) --pack-only --write $(OUT)/pack/packed.json --log $(OUT)/pack/pack.log > /dev/null'
	python3 flow/pins/check_pins.py --lpf $(LPF) --netlist $(NETLIST) --packed $(OUT)/pack/packed.json --iodb $(IODB) --out $(OUT)/pack/interface_pins.inc
	python3 flow/pins/check_ddr_outputs.py --packed $(OUT)/pack/packed.json
	python3 flow/pins/check_ddr_outputs.py --packed $(OUT)/pack/packed.json --plant | grep -q '^FAIL DDR outputs: 1 of 6' || { echo "check_ddr_outputs: a TXC register in the fabric was not caught"; exit 1; }
	diff -u doc/interface_pins.inc $(OUT)/pack/interface_pins.inc || { echo "doc/interface_pins.inc is out of date: make pin-table"; exit 1; }

# the pin plan alone, against an existing netlist
pins:
	python3 flow/pins/check_pins.py --lpf $(LPF) --netlist $(NETLIST) --iodb $(IODB)

pin-table: pack
	cp $(OUT)/pack/interface_pins.inc doc/interface_pins.inc

# planted faults in copies of the tree; a constraint fault is checked against this build's netlist.
# Equivalent row 1 is then run as if it were live, and the runner must fail on it.
MUTANT_JOBS ?= 7

mutants: synth
	MUTANT_NETLIST=$(NETLIST) python3 flow/mutants.py --table tests/mutants.tsv --work $(OUT)/mutants --jobs $(MUTANT_JOBS)
	@mkdir -p $(OUT)/mutants-planted
	awk -F'\t' -v OFS='\t' '/^#/ || $$1 == "id" { print; next } $$1 == 1 { $$8 = "live"; print }' tests/mutants.tsv > $(OUT)/mutants-planted/table.tsv
	python3 flow/mutants.py --table $(OUT)/mutants-planted/table.tsv --work $(OUT)/mutants-planted --only 1 > $(OUT)/mutants-planted/run.txt 2>&1; \
	    cat $(OUT)/mutants-planted/run.txt; grep -q '^mutants.py: mutants 1 were not caught' $(OUT)/mutants-planted/run.txt \
	    || { echo "mutants: the runner passed equivalent row 1 planted as live"; exit 1; }

# full-size place and route, outside continuous integration
full: synth
	$(MAKE) pnr SEED=$(SEED) PNR_CHECK=--strict

# router2 stalled at 200 to 2,000 overused wires on almost every floorplanned
# run of this design, so routing uses router1, the default router of the ECP5 flow
PLACER    ?= static
ROUTER    ?= router1
FLOORPLAN ?= flow/floorplan.py
PNR_RUN    = $(OUT)/pnr/seed$(SEED)

# A router can circle for hours without converging, so a run that passes the
# time limit fails. A stale report must never stand in for a run that stopped early.
# router1 has taken up to 9,554 s on one seed of this design, with placement about
# 20 minutes more, while the release checks share the machine (runs/release-5.md),
# so the limit leaves a third above the slowest run that converged.
PNR_TIMEOUT ?= 4h

pnr:
	@mkdir -p $(PNR_RUN)
	timeout $(PNR_TIMEOUT) $(STAGE) pnr-seed$(SEED) --in $(OUT)/synth/$(TOP).json $(LPF) $(FLOORPLAN) --out $(PNR_RUN)/report.json -- \
	    sh -c 'rm -f $(PNR_RUN)/report.json $(PNR_RUN)/routed.json $(PNR_RUN)/routed.sdf; \
	        nextpnr-ecp5 $(DEVICE) --json $(OUT)/synth/$(TOP).json --lpf $(LPF) --placer $(PLACER) --router $(ROUTER) --seed $(SEED) \
	        $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) --report $(PNR_RUN)/report.json --detailed-timing-report --write $(PNR_RUN)/routed.json --sdf $(PNR_RUN)/routed.sdf \
	        --textcfg $(PNR_RUN)/$(TOP).config --log $(PNR_RUN)/pnr.log > $(PNR_RUN)/floorplan.txt; \
	        echo $$? > $(PNR_RUN)/exit_code; test -f $(PNR_RUN)/report.json'
	python3 flow/placement_png.py $(PNR_RUN)/routed.json $(PNR_RUN)/placement.png $(if $(FLOORPLAN),$(PNR_RUN)/floorplan.txt)
	python3 flow/pnr_report.py $(PNR_CHECK) $(PNR_RUN)

seeds: synth
	$(MAKE) -j4 $(addprefix seed-,$(SEEDS))

seed-%:
	$(MAKE) pnr SEED=$*

# placement only, with the placed netlist and the estimated timing of every endpoint
PLACE_RUN = $(OUT)/place/seed$(SEED)

place:
	@mkdir -p $(PLACE_RUN)
	timeout $(PNR_TIMEOUT) $(STAGE) place-seed$(SEED) --in $(OUT)/synth/$(TOP).json $(LPF) $(FLOORPLAN) --out $(PLACE_RUN)/report.json -- \
	    sh -c 'rm -f $(PLACE_RUN)/report.json $(PLACE_RUN)/placed.json $(PLACE_RUN)/placed.sdf; \
	        nextpnr-ecp5 $(DEVICE) --json $(OUT)/synth/$(TOP).json --lpf $(LPF) --placer $(PLACER) --seed $(SEED) --no-route \
	        $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) --report $(PLACE_RUN)/report.json --detailed-timing-report --write $(PLACE_RUN)/placed.json --sdf $(PLACE_RUN)/placed.sdf \
	        --log $(PLACE_RUN)/place.log > $(PLACE_RUN)/floorplan.txt; test -f $(PLACE_RUN)/report.json'
	python3 flow/placement_png.py $(PLACE_RUN)/placed.json $(PLACE_RUN)/placement.png $(if $(FLOORPLAN),$(PLACE_RUN)/floorplan.txt)
	python3 flow/worst_paths.py $(PLACE_RUN) > $(PLACE_RUN)/worst_paths.txt

places: synth
	$(MAKE) -j4 $(addprefix place-,$(SEEDS))

place-%:
	$(MAKE) place SEED=$*

bitstream:
	ecppack --compress $(OUT)/pnr/seed$(SEED)/$(TOP).config $(OUT)/pnr/seed$(SEED)/$(TOP).bit

# protocol models and error-rate campaign, outside continuous integration
model:
	$(MAKE) -C formal/murphi BUILD=$(OUT)/murphi model

fer:
	$(MAKE) -C model BUILD=$(OUT)/model fer

# full-length trains of maximum frames through the top level
rates:
	$(MAKE) -C tests BUILD=$(OUT)/tb rates

rates-set:
	$(MAKE) -C tests BUILD=$(OUT)/tb rates-set

# Synthesis runs once first, because test and seeds both need its netlist.
# The four seeds then place and route beside the simulation checks, which
# run one after another since rates and rates-set share their testbench.
RELEASE_RATES_JOBS ?= 4

release:
	$(MAKE) -C formal/murphi BUILD=$(OUT)/murphi tools
	$(MAKE) synth
	$(MAKE) -j2 release-seeds release-checks
	$(MAKE) bitstream

# every seed is routed and reported before the verdict, which needs the
# committed seed and at least one of the others to meet every check
release-seeds:
	$(MAKE) seeds
	python3 flow/pnr_report.py --release $(OUT)/pnr/seed$(SEED) $(foreach seed,$(filter-out $(SEED),$(SEEDS)),$(OUT)/pnr/seed$(seed))

# The two Icarus and netlist runs get a longer time-out than in CI, because
# they share the machine with the four place and route runs.
RELEASE_SIM_LIMIT ?= 2400

release-checks:
	$(MAKE) test FOURSTATE_TIME_LIMIT=$(RELEASE_SIM_LIMIT)
	$(MAKE) netlist NETLIST_TIME_LIMIT=$(RELEASE_SIM_LIMIT)
	$(MAKE) model
	$(MAKE) -C tests BUILD=$(OUT)/tb coverage
	$(MAKE) rates RATES_JOBS=$(RELEASE_RATES_JOBS)
	$(MAKE) rates-set RATES_JOBS=$(RELEASE_RATES_JOBS)
