BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
CPPFLAGS += -Iinclude
LDLIBS += -lpthread

CHANNELS := ../tests/cases/channels
CASES := $(wildcard ../tests/cases/model/*.case)
SOURCES := $(wildcard src/*.cpp)
OBJECTS := $(SOURCES:src/%.cpp=$(BUILD)/obj/%.o)
LIBRARY := $(BUILD)/libuwbmodel.a
TOOLS := $(addprefix $(BUILD)/,gen_channels fer vectors model_test study align_rules drift_study align_link track_trace)
TOOLS += $(BUILD)/align_errors

.PHONY: all test channels vectors fer fer-self fer-windowed fer-self-windowed align-link fer-running trains-running clean
.PHONY: align-errors align-check track-moves

all: $(LIBRARY) $(TOOLS)

$(BUILD)/obj/%.o: src/%.cpp include/uwb_model.hpp include/uwb_model_c.h
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -fPIC -c $< -o $@

$(LIBRARY): $(OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/%: tools/%.cpp $(LIBRARY)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) $(LDLIBS) -o $@

# the channel files are committed, so this runs only when the generator changes
channels: $(BUILD)/gen_channels
	$(BUILD)/gen_channels $(CHANNELS)

# every part runs even after a failure, and the target fails at the end; the cases run with the
# rules of the RTL
test: all
	@status=0; \
	$(BUILD)/model_test --channels $(CHANNELS) || status=1; \
	test -n "$(CASES)" || { echo "FAIL no vector cases in ../tests/cases/model"; status=1; }; \
	for case in $(CASES); do \
	  $(BUILD)/vectors --channels $(CHANNELS) --check $$case $(BUILD)/cases/$$(basename $$case .case) || status=1; \
	done; \
	exit $$status

vectors: $(BUILD)/vectors
	@for case in $(CASES); do \
	  $(BUILD)/vectors --channels $(CHANNELS) $$case $(BUILD)/cases/$$(basename $$case .case) || exit 1; \
	done

# both receivers, maximum frames, the running-template rule of the specification, 0 ppm, +-20 ppm and the
# +-20 ppm floor region
FER_THREADS ?= 7

fer: $(BUILD)/fer
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 12:14:0.5 --frames 8000 --ppm 0 --ppm-mode fixed --tracking running --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 12:15:0.5 --frames 8000 --ppm 20 --ppm-mode alternate --tracking running --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 23:27:2 --frames 8000 --ppm 20 --ppm-mode alternate --tracking running --threads $(FER_THREADS)

# each trial aligned on an earlier preamble beside the same trial pre-aligned, at the 1 % points of release 1.0
# and at 30 dB
fer-self: $(BUILD)/fer
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 13.05,30 --frames 8000 --ppm 0 --ppm-mode fixed --start self --tracking running --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 14.55,30 --frames 8000 --ppm 20 --ppm-mode fixed --start self --tracking running --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 14.55,30 --frames 8000 --ppm -20 --ppm-mode fixed --start self --tracking running --threads $(FER_THREADS)

# the same campaigns with the windowed rule of release 1.0
fer-windowed: $(BUILD)/fer
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 12:14:0.5 --frames 8000 --ppm 0 --ppm-mode fixed --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 13:16:0.5 --frames 8000 --ppm 20 --ppm-mode alternate --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 23:27:2 --frames 8000 --ppm 20 --ppm-mode alternate --threads $(FER_THREADS)

fer-self-windowed: $(BUILD)/fer
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 13.05,30 --frames 8000 --ppm 0 --ppm-mode fixed --start self --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 14.55,30 --frames 8000 --ppm 20 --ppm-mode fixed --start self --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 14.55,30 --frames 8000 --ppm -20 --ppm-mode fixed --start self --threads $(FER_THREADS)

# trains of maximum frames after a self-aligned start, with and without B delay correction
ALIGN_RULES ?= none,true,check:2/4,drift:1/1,joint:1/1,joint:1/1@pair,joint:1/1@neighbours
ALIGN_SEED ?= 2

align-link: $(BUILD)/align_link
	$(BUILD)/align_link --channels $(CHANNELS) --ebn0 22 --ppm 20 --starts 8 --frames 40 --seed $(ALIGN_SEED) --rules $(ALIGN_RULES) --threads $(FER_THREADS)
	$(BUILD)/align_link --channels $(CHANNELS) --ebn0 22 --ppm -20 --starts 8 --frames 40 --seed $(ALIGN_SEED) --rules $(ALIGN_RULES) --threads $(FER_THREADS)
	$(BUILD)/align_link --channels $(CHANNELS) --ebn0 14.55 --ppm 20 --starts 8 --frames 40 --seed $(ALIGN_SEED) --rules $(ALIGN_RULES) --threads $(FER_THREADS)
	$(BUILD)/align_link --channels $(CHANNELS) --ebn0 14.55 --ppm -20 --starts 8 --frames 40 --seed $(ALIGN_SEED) --rules $(ALIGN_RULES) --threads $(FER_THREADS)
	$(BUILD)/align_link --channels $(CHANNELS) --ebn0 13.05 --ppm 0 --starts 8 --frames 40 --seed $(ALIGN_SEED) --rules $(ALIGN_RULES) --threads $(FER_THREADS)

# alignment error histograms over the alignment starts of fer-self, at both Eb/N0 points and three offsets
align-errors: $(BUILD)/align_errors
	$(BUILD)/align_errors --channels $(CHANNELS) --ebn0 14.55,30 --ppm 0 --threads $(FER_THREADS) --channel-list
	$(BUILD)/align_errors --channels $(CHANNELS) --ebn0 14.55,30 --ppm 20 --threads $(FER_THREADS) --channel-list
	$(BUILD)/align_errors --channels $(CHANNELS) --ebn0 14.55,30 --ppm -20 --threads $(FER_THREADS) --channel-list

# the edge window rule on hand-made profiles, against the rule written again and on the channel set; its listed
# miss is in align_known_misses.txt
align-check: $(BUILD)/align_errors
	$(BUILD)/align_errors --channels $(CHANNELS) --check --threads $(FER_THREADS) > $(BUILD)/align-check.log || true
	cat $(BUILD)/align-check.log
	python3 ../flow/verdict.py $(BUILD)/align-check.log align_known_misses.txt --require '^align checks: [0-9]+ run'

# the running-template rule: self-aligned curves at 0 and +-20 ppm, pre-aligned crossings, and trains of 101
# maximum frames after a self-aligned start on every channel; RUNNING_RULE=follow runs follow_tracking() instead
RUNNING_RULE ?= running

fer-running: $(BUILD)/fer
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 10,11,12,13,14,16,20,25,30 --frames 8000 --ppm 20 --ppm-mode fixed --start self --tracking $(RUNNING_RULE) --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 10,11,12,13,14,16,20,25,30 --frames 8000 --ppm -20 --ppm-mode fixed --start self --tracking $(RUNNING_RULE) --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 10,11,12,13,14,16,20,25,30 --frames 8000 --ppm 0 --ppm-mode fixed --start self --tracking $(RUNNING_RULE) --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 9:13:0.5 --frames 8000 --ppm 0 --ppm-mode fixed --tracking $(RUNNING_RULE) --threads $(FER_THREADS)
	$(BUILD)/fer --channels $(CHANNELS) --ebn0 9:13.5:0.5 --frames 8000 --ppm 20 --ppm-mode alternate --tracking $(RUNNING_RULE) --threads $(FER_THREADS)

trains-running: $(BUILD)/align_link
	$(BUILD)/align_link --channels $(CHANNELS) --ebn0 22 --ppm 20 --starts 4 --frames 101 --seed 2 --rules none,true --tracking $(RUNNING_RULE) --threads $(FER_THREADS)
	$(BUILD)/align_link --channels $(CHANNELS) --ebn0 22 --ppm -20 --starts 4 --frames 101 --seed 2 --rules none,true --tracking $(RUNNING_RULE) --threads $(FER_THREADS)

# every tap move of track_follow and drift_path in a class, for the rule of the specification and follow_tracking();
# both tests are listed misses, so a run counts when it reaches its summary line, whatever the tests gave
track-moves: $(BUILD)/model_test
	@for options in "--moves" "--frozen" "--moves --tracking follow" "--frozen --tracking follow"; do \
	  $(BUILD)/model_test --channels $(CHANNELS) --threads $(FER_THREADS) $$options track_follow drift_path \
	    > $(BUILD)/track-moves.log; \
	  cat $(BUILD)/track-moves.log; \
	  grep -q '^model tests: 2 run' $(BUILD)/track-moves.log || { echo "FAIL track-moves $$options"; exit 1; }; \
	done

clean:
	rm -rf $(BUILD)/obj $(LIBRARY) $(TOOLS)
