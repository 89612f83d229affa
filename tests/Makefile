BUILD ?= ../build/tb
OUT := $(abspath $(BUILD))

UNIT_TESTS := frame_ring deframer cdc_config cdc_command cdc_status spi_slave reg_spi mdio eth_tx ecp5_iddr ecp5_pll \
              tap_store rx_front.offset rx_front.zero_payload rx_front.silent rx_front.ch30 rx_front.ch36 \
              rx_front.restart rx_front.restart_early \
              interleave_align.edge interleave_align.wrap interleave_align.signs interleave_align.pedestal \
              interleave_align.clamp_high interleave_align.clamp_low interleave_align.zero interleave_align.sequence \
              rx_back.drift rx_back.bias rx_back.bias_low rx_back.header_error \
              rx_back.full_scale rx_back.inverted_path \
              ring_protocol.commit_pop ring_protocol.ack_lost ring_protocol.double_reset ring_protocol.reset_values \
              ring_protocol.slow_eth ring_protocol.random_1 ring_protocol.random_2 ring_protocol.random_3 \
              ring_protocol.random_4 ring_protocol.random_5 ring_protocol.random_6 tap_store_swap.persist \
              tap_store_swap.idle capture.register capture.detection capture.priority capture.eth_reset \
              capture.core_reset capture.both_reset capture.handshake \
              reset_ctrl.hold reset_ctrl.pll_wait reset_ctrl.edge_start reset_ctrl.release_sclk reset_ctrl.release_core \
              capture.no_symbol capture.eth_reset_completing capture.gaps \
              reset_ctrl.run reset_ctrl.lock adc_capture.manual adc_capture.delay adc_capture.auto
# rx_back cases of the running template, one line each in unit/tests.txt
TRACK_TESTS := $(shell sed -n 's/^\(rx_back\.\(phase\|delay\|delimiter\|saturation\)[^:]*\):.*/\1/p' unit/tests.txt)
UNIT_TESTS += $(TRACK_TESTS)
TOP_SCENARIOS := drift_plus drift_minus header_gap reset_core reset_eth reset_reg reset_sclk_a reset_sclk_b \
                 restart_register clock_stop stale_lock capture lock_loss clock_random lane_deskew late_eye spi_split
RATE_SCENARIOS := rates_short rates_plus rates_minus rates_ch41 rates_capture_plus rates_capture_minus
RATE_SET := rates_ch03_minus rates_ch03_plus rates_ch08_minus rates_ch08_plus rates_ch12_minus rates_ch12_plus \
            rates_ch17_minus rates_ch17_plus rates_ch21_minus rates_ch21_plus rates_ch30_minus rates_ch30_plus \
            rates_ch33_minus rates_ch33_plus rates_ch36_minus rates_ch36_plus rates_ch41_plus rates_ch48_minus \
            rates_ch48_plus rates_ch10_plus rates_ch10_minus rates_ch29_plus rates_ch29_minus

.PHONY: all unit top planted coverage rates rates-set random receive

all: unit top

unit:
	@mkdir -p $(OUT)/unit
	@rm -f $(OUT)/unit/summary.txt
	@for test in $(UNIT_TESTS); do \
	    unit/run.sh $$test $(OUT)/unit >> $(OUT)/unit/summary.txt; \
	done; \
	echo "unit tests:"; cat $(OUT)/unit/summary.txt
	python3 ../flow/verdict.py $(OUT)/unit/summary.txt unit/known_misses.txt

# the testbench is built once by the first scenario, so scenarios run in order
top:
	@mkdir -p $(OUT)/top
	@rm -f $(OUT)/top/summary.txt
	@for scenario in $(TOP_SCENARIOS); do \
	    top/run.sh $$scenario $(OUT)/top >> $(OUT)/top/summary.txt; \
	done; \
	echo "top-level scenarios:"; cat $(OUT)/top/summary.txt
	python3 ../flow/verdict.py $(OUT)/top/summary.txt top/known_misses.txt

# the host receiver tool on the pcap of the capture scenario, which make top writes, and its unit tests
receive:
	receive/check.py $(OUT)/top/capture $(OUT)/receive
	python3 ../tools/test_uwb_receive.py

# every checker must fail once on a planted bad expectation or a corrupted byte
planted:
	@mkdir -p $(OUT)/planted
	@rm -f $(OUT)/planted/summary.txt
	@for test in frame_ring deframer cdc_config cdc_command cdc_status reg_spi eth_tx ecp5_iddr ecp5_pll \
	        tap_store rx_front.offset interleave_align.sequence rx_back.drift ring_protocol.commit_pop tap_store_swap.persist capture.eth_reset \
	        adc_capture.delay; do \
	    unit/run.sh $$test $(OUT)/planted +plant > /dev/null && echo "PASS $$test with a planted error" >> $(OUT)/planted/summary.txt \
	        || echo "caught $$test" >> $(OUT)/planted/summary.txt; \
	done; \
	unit/run.sh ring_protocol.random_1 $(OUT)/planted +phantom > /dev/null && echo "PASS ring_protocol.random_1 with a phantom commit" >> $(OUT)/planted/summary.txt \
	    || echo "caught ring_protocol.random_1 phantom commit" >> $(OUT)/planted/summary.txt; \
	unit/run.sh capture.core_reset $(OUT)/planted +wrong_number > /dev/null && echo "PASS capture.core_reset with a wrong capture number" >> $(OUT)/planted/summary.txt \
	    || echo "caught capture.core_reset wrong capture number" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_front.silent $(OUT)/planted +plant_silent > /dev/null && echo "PASS rx_front.silent with frames in place of the silence" >> $(OUT)/planted/summary.txt \
	    || echo "caught rx_front.silent frames in place of the silence" >> $(OUT)/planted/summary.txt; \
	unit/run.sh reset_ctrl.release_core $(OUT)/planted +plant > /dev/null && echo "PASS reset_ctrl.release_core with RESTART hidden" >> $(OUT)/planted/summary.txt \
	    || echo "caught reset_ctrl.release_core hidden RESTART" >> $(OUT)/planted/summary.txt; \
	unit/run.sh capture.no_symbol $(OUT)/planted +plant_gap +stop_on_error | grep -q '^FAIL capture.no_symbol: stopped at the first error: capture 0 packet 0: wire byte' && echo "caught capture.no_symbol symbol before the gap" >> $(OUT)/planted/summary.txt \
	    || echo "PASS capture.no_symbol with the symbol before the gap as T" >> $(OUT)/planted/summary.txt; \
	unit/run.sh capture.eth_reset_completing $(OUT)/planted +wrong_number +stop_on_error > /dev/null && echo "PASS capture.eth_reset_completing with a wrong capture number" >> $(OUT)/planted/summary.txt \
	    || echo "caught capture.eth_reset_completing wrong capture number" >> $(OUT)/planted/summary.txt; \
	unit/run.sh spi_slave $(OUT)/planted +plant | grep -q '^FAIL spi_slave/transfers: 1 errors, first: write: status byte a0, expected a1' \
	    && echo "caught spi_slave write expected to fail" >> $(OUT)/planted/summary.txt \
	    || echo "PASS spi_slave with a write expected to fail" >> $(OUT)/planted/summary.txt; \
	unit/run.sh spi_slave $(OUT)/planted +wrong_ignored_status | grep -q '^FAIL spi_slave/split: [0-9]* errors, first: read split by a reset after SCK cycle 1: next status byte a0, expected a1' \
	    && echo "caught spi_slave ignored transfer expected in the next status byte" >> $(OUT)/planted/summary.txt \
	    || echo "PASS spi_slave with an ignored transfer expected in the next status byte" >> $(OUT)/planted/summary.txt; \
	unit/run.sh mdio $(OUT)/planted +plant | grep -q '^FAIL mdio: [0-9]* errors, first: MDC period 399.98 ns' \
	    && echo "caught mdio MDC period of the divider of 20" >> $(OUT)/planted/summary.txt \
	    || echo "PASS mdio with the divider of 20" >> $(OUT)/planted/summary.txt; \
	unit/run.sh eth_tx $(OUT)/planted +plant_wire > /dev/null && echo "PASS eth_tx with a corrupted wire byte" >> $(OUT)/planted/summary.txt \
	    || echo "caught eth_tx wire byte" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.drift $(OUT)/planted +wrong_finger > /dev/null; \
	grep -q '^error: frame end at bus symbol [0-9]*: finger 1 ' $(OUT)/planted/rx_back.drift/run.log \
	    && echo "caught rx_back.drift wrong finger offset" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.drift with a wrong finger offset" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.saturation $(OUT)/planted +wrong_clamp > /dev/null; \
	grep -q '^error: frame end at bus symbol [0-9]*: finger [0-7] energy 65535 ' $(OUT)/planted/rx_back.saturation/run.log \
	    && echo "caught rx_back.saturation energy wrapped in place of the upper clamp" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.saturation with the energy wrapped in place of the upper clamp" >> $(OUT)/planted/summary.txt; \
	grep -q '^error: frame end at bus symbol [0-9]*: finger [0-7] energy 0 offset -*[0-9]*, model [1-9]' $(OUT)/planted/rx_back.saturation/run.log \
	    && echo "caught rx_back.saturation energy wrapped in place of the lower clamp" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.saturation with the energy wrapped in place of the lower clamp" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.full_scale $(OUT)/planted +gain=1 | grep -q '^FAIL rx_back.full_scale/clamp_high: 1 errors, first: 0 finger energies of 65,535 ' \
	    && echo "caught rx_back.full_scale at the usual signal level" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.full_scale at the usual signal level" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.inverted_path $(OUT)/planted +invert_frame=-1 | grep -q '^FAIL rx_back.inverted_path/clamp_low: 1 errors, first: the lowest amplitude behind an energy of 0 ' \
	    && echo "caught rx_back.inverted_path with no path inverted" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.inverted_path with no path inverted" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.phase_0_ch36_plus $(OUT)/planted +tracking=genie > /dev/null; \
	genie=$$(grep -c '^error: model' $(OUT)/planted/rx_back.phase_0_ch36_plus/run.log); \
	unit/run.sh rx_back.phase_0_ch36_plus $(OUT)/planted +tracking=genie +expect_reversed_drift > /dev/null; \
	[ "$$genie" = 0 ] && grep -q '^error: model: \([1-9][0-9]*\) of \1 moves against the drift, [1-9][0-9]* finger symbols outside' $(OUT)/planted/rx_back.phase_0_ch36_plus/run.log \
	    && echo "caught rx_back.phase_0_ch36_plus genie taps against a reversed drift" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.phase_0_ch36_plus genie taps against a reversed drift, or genie taps off the line" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.phase_0_ch36_plus $(OUT)/planted +tracking=genie +ppm=0 > /dev/null; \
	grep -q '^error: no model tap move of a finger above the energy floor' $(OUT)/planted/rx_back.phase_0_ch36_plus/run.log \
	    && echo "caught rx_back.phase_0_ch36_plus genie taps without drift" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.phase_0_ch36_plus with genie taps without drift" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.phase_0_ch36_plus $(OUT)/planted +plant > $(OUT)/planted/listed.txt; \
	grep '^rx_back.phase_0_ch36_plus/' unit/known_misses.txt > $(OUT)/planted/listed_misses.txt; \
	python3 ../flow/verdict.py $(OUT)/planted/listed.txt $(OUT)/planted/listed_misses.txt | grep -q '^  FAIL rx_back.phase_0_ch36_plus/trace: ' \
	    && echo "caught rx_back.phase_0_ch36_plus weight flipped at symbol 9000 of a listed case" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.phase_0_ch36_plus with a weight flipped at symbol 9000 of a listed case" >> $(OUT)/planted/summary.txt; \
	echo 'rx_back.phase_0_ch36_plus: listed as a whole' > $(OUT)/planted/whole_case.txt; \
	python3 ../flow/verdict.py $(OUT)/planted/listed.txt $(OUT)/planted/whole_case.txt | grep -q "^  known miss 'rx_back.phase_0_ch36_plus' names a whole case" \
	    && echo "caught rx_back.phase_0_ch36_plus listed as a whole case" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.phase_0_ch36_plus listed as a whole case" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.delimiter_ch17 $(OUT)/planted +cycles=1000 > /dev/null; \
	grep -q '^error: no start delimiter found by the model' $(OUT)/planted/rx_back.delimiter_ch17/run.log \
	    && echo "caught rx_back.delimiter_ch17 ended before the first delimiter" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.delimiter_ch17 ended before the first delimiter" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.phase_0_ch36_plus $(OUT)/planted +expect_extra_frame > /dev/null; \
	grep -q '^error: [0-9]* good frames from the model and [0-9]* from the RTL .* of 4 sent' $(OUT)/planted/rx_back.phase_0_ch36_plus/run.log \
	    && echo "caught rx_back.phase_0_ch36_plus one frame more expected" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.phase_0_ch36_plus with one frame more expected" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.delimiter_ch17 $(OUT)/planted +pilot_until_delimiter > /dev/null; \
	grep -q "^error: finger [0-7] R at the delimiter's last symbol [0-9]* is 0\.[0-7][0-9] " $(OUT)/planted/rx_back.delimiter_ch17/run.log \
	    && echo "caught rx_back.delimiter_ch17 with known chips through the delimiter" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.delimiter_ch17 with known chips through the delimiter" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.delimiter_ch17 $(OUT)/planted +tracking=default > /dev/null; \
	clean=$$(grep -c "^error: \(finger [0-7] R at\|delimiter's last symbol\)" $(OUT)/planted/rx_back.delimiter_ch17/run.log); \
	unit/run.sh rx_back.delimiter_ch17 $(OUT)/planted +tracking=default +expect_inverted_delimiter > /dev/null; \
	[ "$$clean" = 0 ] && grep -q "^error: finger [0-7] R at the delimiter's last symbol [0-9]* is -1.00 " $(OUT)/planted/rx_back.delimiter_ch17/run.log \
	    && grep -q "^error: delimiter's last symbol [0-9]*: z " $(OUT)/planted/rx_back.delimiter_ch17/run.log \
	    && echo "caught rx_back.delimiter_ch17 inverted R and a wrong weight expected at the delimiter" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.delimiter_ch17 with inverted R and a wrong weight expected at the delimiter" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.saturation $(OUT)/planted +tracking=default > /dev/null; \
	clean=$$(grep -c '^error: [0-9]* \(finger symbols with the weight\|template entries of the RTL\)' $(OUT)/planted/rx_back.saturation/run.log); \
	unit/run.sh rx_back.saturation $(OUT)/planted +tracking=default +expect_extra_saturation > /dev/null; \
	[ "$$clean" = 0 ] && grep -q '^error: [0-9]* finger symbols with the weight at -512 or 511 in the RTL, [0-9]* in the model' $(OUT)/planted/rx_back.saturation/run.log \
	    && grep -q "^error: [0-9]* template entries of the RTL's R beyond -256..255, [0-9]* of the model's" $(OUT)/planted/rx_back.saturation/run.log \
	    && echo "caught rx_back.saturation one saturated entry and one clamped weight more expected" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.saturation with one saturated entry and one clamped weight more expected" >> $(OUT)/planted/summary.txt; \
	unit/run.sh rx_back.saturation $(OUT)/planted +gain_after=1 > /dev/null; \
	grep -q '^error: no template entry of R beyond -256..255' $(OUT)/planted/rx_back.saturation/run.log \
	    && echo "caught rx_back.saturation with no gain step" >> $(OUT)/planted/summary.txt \
	    || echo "PASS rx_back.saturation with no gain step" >> $(OUT)/planted/summary.txt; \
	top/run.sh drift_plus $(OUT)/planted +plant > /dev/null && echo "PASS drift_plus with a planted error" >> $(OUT)/planted/summary.txt \
	    || echo "caught drift_plus" >> $(OUT)/planted/summary.txt; \
	top/run.sh drift_plus $(OUT)/planted +wrong_finger_byte | grep -q '^FAIL drift_plus: header: sequence [0-9]* .* has finger fields' \
	    && echo "caught drift_plus wrong finger byte" >> $(OUT)/planted/summary.txt \
	    || echo "PASS drift_plus with a wrong finger byte" >> $(OUT)/planted/summary.txt; \
	top/run.sh capture $(OUT)/planted +wrong_capture_byte > /dev/null && echo "PASS capture with a wrong capture byte" >> $(OUT)/planted/summary.txt \
	    || echo "caught capture wrong capture byte" >> $(OUT)/planted/summary.txt; \
	receive/check.py $(OUT)/planted/capture $(OUT)/planted/receive-drop --plant drop | grep -q '^FAIL receive.capture: tool exit status 3: .*without its .* part; frames: ' \
	    && echo "caught receive.capture dropped datagram" >> $(OUT)/planted/summary.txt \
	    || echo "PASS receive.capture with a dropped datagram" >> $(OUT)/planted/summary.txt; \
	receive/check.py $(OUT)/planted/capture $(OUT)/planted/receive-flip --plant flip | grep -q '^FAIL receive.capture: capture 0: sample bytes differ .* from byte 100$$' \
	    && echo "caught receive.capture flipped capture byte" >> $(OUT)/planted/summary.txt \
	    || echo "PASS receive.capture with a flipped capture byte" >> $(OUT)/planted/summary.txt; \
	top/run.sh capture $(OUT)/planted +wrong_phy_id > /dev/null && echo "PASS capture with a wrong PHY register value" >> $(OUT)/planted/summary.txt \
	    || echo "caught capture wrong PHY register value" >> $(OUT)/planted/summary.txt; \
	top/run.sh lock_loss $(OUT)/planted +plant_lock_release +stop_us=700 | grep -q '^FAIL lock_loss: core released at .* without a LOCK rise' \
	    && echo "caught lock_loss early core release" >> $(OUT)/planted/summary.txt \
	    || echo "PASS lock_loss with the core released before the PLL locked" >> $(OUT)/planted/summary.txt; \
	top/run.sh clock_random $(OUT)/planted +plant +stop_us=450 | grep -q '^FAIL clock_random: .*frames: corrupted' \
	    && echo "caught clock_random" >> $(OUT)/planted/summary.txt \
	    || echo "PASS clock_random with a planted error" >> $(OUT)/planted/summary.txt; \
	top/run.sh stale_lock $(OUT)/planted +plant_stale_lock > /dev/null && echo "PASS stale_lock with an early core release" >> $(OUT)/planted/summary.txt \
	    || echo "caught stale_lock" >> $(OUT)/planted/summary.txt; \
	top/run.sh lane_deskew $(OUT)/planted +plant_deskew +stop_us=1150 | grep -q '^FAIL lane_deskew: .*\(after alignment not decoded good\|never aligned\)' \
	    && echo "caught lane_deskew wrong tap" >> $(OUT)/planted/summary.txt \
	    || echo "PASS lane_deskew with a wrong tap on ADC A lane 7" >> $(OUT)/planted/summary.txt; \
	top/run.sh stale_lock $(OUT)/planted +wrong_reacquire | grep '^FAIL stale_lock: ' | grep 'REACQUIRE_LOCK counts .* the testbench measured' \
	    | grep 'REACQUIRE_LOCK counts .* the PLL model locks' | grep -q 'REACQUIRE_SEARCH counts .* the testbench measured' \
	    && echo "caught stale_lock reacquisition registers 25 us off" >> $(OUT)/planted/summary.txt \
	    || echo "PASS stale_lock with the reacquisition registers 25 us off" >> $(OUT)/planted/summary.txt; \
	cat $(OUT)/planted/summary.txt; \
	! grep -q '^PASS' $(OUT)/planted/summary.txt

# line coverage of rtl/ over every top-level scenario, from a separate build
coverage:
	@top/coverage.sh $(OUT)/coverage $(TOP_SCENARIOS)

# trains of maximum frames with 2 us gaps at +-20 ppm, outside make test because each runs for minutes.
# RATES_JOBS trains run side by side once the first has built the testbench. Each planted run must fail
# with the messages named beside it.
RATES_JOBS ?= 1

rates:
	@top/rates_run.sh $(OUT)/rates summary.txt $(RATES_JOBS) $(RATE_SCENARIOS)
	@rm -f $(OUT)/rates/planted.txt; \
	for plant in "rates_short +drop_train_frame never.reached.RGMII payload.rate" \
	        "rates_short +delay_train_frame started.on.RGMII" \
	        "rates_gap - gap.after.train.frame payload.rate at.least.20.needed" \
	        "rates_capture_plus +wrong_capture_byte,+cut_capture sample.bytes.differ not.whole holds.9215.symbols not.inside.the.train 0.whole.captures"; do \
	    set -- $$plant; scenario=$$1; plusargs=$$(echo $$2 | tr , ' '); shift 2; \
	    [ "$$plusargs" != - ] || plusargs=""; \
	    TOP_TIME_LIMIT=3600 top/run.sh $$scenario $(OUT)/rates $$plusargs > /dev/null; \
	    missed=""; \
	    for message in "$$@"; do \
	        grep -q "^error: \(train\|capture [0-9]*\): .*$$message" $(OUT)/rates/$$scenario/run.log || missed="$$missed $$message"; \
	    done; \
	    if [ -n "$$missed" ]; then echo "PASS $$scenario$${plusargs:+ $$plusargs} without:$$missed" >> $(OUT)/rates/planted.txt; \
	    else echo "caught $$scenario$${plusargs:+ $$plusargs}:" "$$@" >> $(OUT)/rates/planted.txt; fi; \
	done; \
	cat $(OUT)/rates/planted.txt; \
	! grep -q '^PASS' $(OUT)/rates/planted.txt
	python3 ../flow/verdict.py $(OUT)/rates/summary.txt top/rates_misses.txt

# the same trains on further channels of the set, with their own known misses
rates-set:
	@top/rates_run.sh $(OUT)/rates set_summary.txt $(RATES_JOBS) $(RATE_SET)
	python3 ../flow/verdict.py $(OUT)/rates/set_summary.txt top/rates_set_misses.txt

# clock_random on further seeds, outside CI; a seed that failed is repeated with SEEDS=<seed>
SEEDS ?= $(shell date +%s)
random:
	@mkdir -p $(OUT)/random
	@status=0; for seed in $(SEEDS); do \
	    echo "clock seed $$seed"; \
	    top/run.sh clock_random $(OUT)/random +seed=$$seed || status=1; \
	    cp $(OUT)/random/clock_random/run.log $(OUT)/random/seed$$seed.log; \
	done; exit $$status
