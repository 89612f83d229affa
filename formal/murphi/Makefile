BUILD ?= ../../build/murphi
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
TIMEOUT ?= 300

DESIGNS := tap_store frame_ring
PLANTED := tap_store_fault1 tap_store_fault2 frame_ring_fault1 frame_ring_fault2

# assertion that each planted variant must trip
expect_tap_store_fault1 := swap to a record that was not completely written
expect_tap_store_fault2 := fingers read a record that is not the intended one
expect_frame_ring_fault1 := descriptor popped before it was written
expect_frame_ring_fault2 := ring slot written while eth still reads it

.PHONY: model designs planted tools clean
.SECONDARY:

model: designs planted

designs: $(DESIGNS:%=pass-%)

planted: $(PLANTED:%=fail-%)

tools:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (apt package rumur)"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "$(CC) not found"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# planted variants differ from the design only in the FAULT constant
$(BUILD)/tap_store_fault%.m: tap_store.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;' $@

$(BUILD)/frame_ring_fault%.m: frame_ring.m | $(BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '^  FAULT: $*;' $@

# The second frame ring variant breaks two invariants at once, and with several
# threads the first one reported depends on their timing, so the frame ring
# variants run on one.
# One thread takes the tap store's second variant from 1 s to about 220 s, so
# those keep every thread.
$(BUILD)/frame_ring_fault1.c $(BUILD)/frame_ring_fault2.c: THREADS := --threads 1

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) --quiet $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# the verifier exits 0 only when every invariant, assertion, liveness and
# deadlock check holds; a time-out or a missing summary line also fails
pass-%: $(BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tr -s ' \t' ' '); \
	echo "$*:$$summary (wall $${elapsed} s, exit $$status)"; \
	if [ $$status -ne 0 ] || [ -z "$$summary" ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -m1 -A2 'error trace' $(BUILD)/$*.log; \
	  echo "$*: FAILED, see $(BUILD)/$*.log"; exit 1; \
	fi

fail-%: $(BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(BUILD)/$*.log | tr -s ' \t' ' '); \
	echo "$*:$$summary (wall $${elapsed} s, exit $$status)"; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ -z "$(expect_$*)" ] \
	   || ! grep -qF '$(expect_$*)' $(BUILD)/$*.log; then \
	  echo "$*: planted fault was not caught as expected, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: caught, $(expect_$*)"

clean:
	rm -rf $(BUILD)
