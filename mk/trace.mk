# Trace capture and SDRAM controller: lint, unit testbench, planted faults, out-of-context build

TRACE_BUILD := $(BUILD)/trace
TRACE_RTL ?= rtl/core
TRACE_UNITS := trace_tap.v trace_capture.v sdram_ctrl.v
TRACE_LIB_CELLS := lib_fifo_dc.v lib_sram_dc.v lib_sync.v lib_reset_sync.v
TRACE_SOURCES = $(addprefix $(TRACE_RTL)/,$(TRACE_UNITS)) $(addprefix $(TRACE_RTL)/lib/,$(TRACE_LIB_CELLS))
TRACE_FPGA_SOURCES := $(addprefix rtl/core/,$(TRACE_UNITS)) $(addprefix rtl/fpga/lib/,$(TRACE_LIB_CELLS))
TRACE_TB := tests/unit/trace/trace_tb.v tests/unit/trace/sdram_model.v
TRACE_PHASES ?= 3.1 7.7
TRACE_SEED ?= 1
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator

.PHONY: trace-lint trace-test trace-planted trace-ooc
CI_TARGETS += trace-lint trace-test trace-planted
RELEASE_TARGETS += trace-ooc

trace-lint:
	@echo "trace-lint: sdram_ctrl"
	@$(VERILATOR) --lint-only -Wall --top-module sdram_ctrl $(TRACE_RTL)/sdram_ctrl.v
	@echo "trace-lint: trace_capture"
	@$(VERILATOR) --lint-only -Wall --top-module trace_capture $(TRACE_SOURCES)
	@echo "trace-lint: trace_tap, left and right"
	@$(VERILATOR) --lint-only -Wall --top-module trace_tap $(TRACE_SOURCES)
	@$(VERILATOR) --lint-only -Wall --top-module trace_tap -GFIRST_PORT=7 -GPORTS=6 -GTIME_SOURCE=0 $(TRACE_SOURCES)
	@echo "trace-lint: out-of-context top"
	@$(VERILATOR) --lint-only -Wall --top-module trace_ooc_top flow/trace/trace_ooc_top.v $(TRACE_SOURCES)
	@echo "trace-lint: passed"

# Run the bench with the right lane clock at each phase behind the left one,
# the phases side by side, showing the progress of the first.
trace-test:
	@mkdir -p $(TRACE_BUILD)
	@echo "trace-test: compile"
	@$(IVERILOG) -g2012 -o $(TRACE_BUILD)/trace_tb $(TRACE_TB) $(TRACE_SOURCES)
	@set -e; first=$(firstword $(TRACE_PHASES)); pids=""; \
	for phase in $(wordlist 2,9,$(TRACE_PHASES)); do \
	    echo "trace-test: right lane clock $$phase ns late, in the background"; \
	    timeout 1500 tests/unit/run_bench.sh "trace-test $$phase ns" $(TRACE_BUILD)/trace_$$phase.log \
	        $(VVP) -n $(TRACE_BUILD)/trace_tb +right_phase=$$phase > $(TRACE_BUILD)/trace_$$phase.out 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	echo "trace-test: right lane clock $$first ns late"; \
	status=0; \
	timeout 1500 tests/unit/run_bench.sh "trace-test $$first ns" $(TRACE_BUILD)/trace_$$first.log \
	    $(VVP) -n $(TRACE_BUILD)/trace_tb +right_phase=$$first || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for phase in $(wordlist 2,9,$(TRACE_PHASES)); do \
	    grep -h 'FAIL' $(TRACE_BUILD)/trace_$$phase.log || true; tail -n 1 $(TRACE_BUILD)/trace_$$phase.out; \
	done; \
	[ $$status -eq 0 ] || { echo "trace-test: failures"; exit 1; }
	@echo "trace-test: passed"

# Plant one fault at a time in a copy of the design and require trace-test to catch each.
TRACE_PLANTS := \
    "sdram_ctrl.v~(command_wait <= 4'd1)~(command_wait <= 4'd2)~every command one cycle early after a wait" \
    "trace_capture.v~parameter REFRESH_INTERVAL = 760~parameter REFRESH_INTERVAL = 800~refresh interval over 7.8 us" \
    "trace_capture.v~left_first    <= time_difference[31] || time_difference == 32'd0;~left_first    <= !time_difference[31];~merge takes the younger record" \
    "trace_tap.v~gray_to_binary(time_partial) + 32'd4~gray_to_binary(time_partial) + 32'd2~right stamps not corrected for the synchronizer" \
    "sdram_ctrl.v~(read_shift[READ_SHIFT-2:0] == {(READ_SHIFT-1){1'b0}})~1'b1~data bus driven into a read" \
    "trace_tap.v~dropped_count <= ones(dropped);~dropped_count <= {3'd0, |dropped};~one lost record counted per cycle of drops" \
    "trace_tap.v~record = 128'd0;~record = {45'd0, lost_count != 12'd0, 82'd0};~lost flag on the record passed on after a drop" \
    "trace_tap.v~) | drop;~) | drop | port_lost;~lost flag kept past the port's next record"

trace-planted:
	@set -e; number=0; for plant in $(TRACE_PLANTS); do \
	    number=$$((number + 1)); \
	    IFS='~' read file original planted name <<< "$$plant"; \
	    echo "trace-planted: $$number $$name in $$file"; \
	    directory=$(TRACE_BUILD)/planted_$$number; \
	    rm -rf $$directory; mkdir -p $$directory/rtl/lib; \
	    cp $(addprefix rtl/core/,$(TRACE_UNITS)) $$directory/rtl/; \
	    cp $(addprefix rtl/core/lib/,$(TRACE_LIB_CELLS)) $$directory/rtl/lib/; \
	    [ "$$(grep -cF "$$original" $$directory/rtl/$$file)" = 1 ] || { echo "trace-planted: line not found once in $$file"; exit 1; }; \
	    ORIGINAL="$$original" PLANTED="$$planted" perl -pi -e 's/\Q$$ENV{ORIGINAL}\E/$$ENV{PLANTED}/' $$directory/rtl/$$file; \
	    ! grep -qF "$$original" $$directory/rtl/$$file || { echo "trace-planted: fault not planted"; exit 1; }; \
	    if $(MAKE) --no-print-directory trace-test TRACE_RTL=$$directory/rtl TRACE_BUILD=$$directory/build \
	        TRACE_PHASES=3.1 > $$directory/test.log 2>&1; then \
	        echo "trace-planted: $$name was not caught"; exit 1; \
	    fi; \
	    grep -q 'passed, [0-9]* failed' $$directory/test.log || { echo "trace-planted: the bench did not run"; tail -5 $$directory/test.log; exit 1; }; \
	    echo "trace-planted: caught by $$(grep -m1 'FAIL' $$directory/test.log | sed 's/^trace-test: FAIL  //')"; \
	done
	@echo "trace-planted: every planted fault was caught"

# Synthesize both taps and the writer once for the out-of-context runs, lane
# clocks at 167 MHz, sdram_clk at 133 MHz and core_clk at 80 MHz. The seed
# runs hold every seed to the aims below and to the LUT4 count of c0e6a32.
TRACE_OOC_SEEDS ?= 1 2 3 4
TRACE_OOC_JOBS ?= 2
TRACE_OOC_AIMS ?= lane_clk_left=175 lane_clk_right=175 sdram_clk=145 core_clk=80
TRACE_OOC_MAX_LUT4 ?= 3259

.PHONY: trace-ooc-synth trace-ooc-seeds

trace-ooc-synth:
	@mkdir -p $(TRACE_BUILD)
	@echo "trace-ooc: yosys synth_ecp5"
	@yosys -q -l $(TRACE_BUILD)/ooc_synth.log -p "read_verilog flow/trace/trace_ooc_top.v $(TRACE_FPGA_SOURCES); \
	    synth_ecp5 -nowidelut -top trace_ooc_top -json $(TRACE_BUILD)/trace.json; tee -o $(TRACE_BUILD)/ooc_stat.txt stat"
	@printf 'ctx.addClock("lane_clk_left", 167)\nctx.addClock("lane_clk_right", 167)\nctx.addClock("sdram_clk", 133)\nctx.addClock("core_clk", 80)\n' \
	    > $(TRACE_BUILD)/clocks.py

# Place one seed in its own folder, with the detailed timing report.
define trace_place
mkdir -p $(TRACE_BUILD)/seed$(1) && \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $(1) --timing-allow-fail \
    --json $(TRACE_BUILD)/trace.json --pre-pack $(TRACE_BUILD)/clocks.py --detailed-timing-report \
    --report $(TRACE_BUILD)/seed$(1)/ooc_report.json --log $(TRACE_BUILD)/seed$(1)/ooc_pnr.log --quiet
endef

trace-ooc: trace-ooc-synth
	@echo "trace-ooc: nextpnr-ecp5 --85k CABGA554 speed 8, seed $(TRACE_SEED)"
	@$(call trace_place,$(TRACE_SEED)) || { tail -30 $(TRACE_BUILD)/seed$(TRACE_SEED)/ooc_pnr.log; exit 1; }
	@summary=$(TRACE_BUILD)/seed$(TRACE_SEED)/ooc_summary.txt; log=$(TRACE_BUILD)/seed$(TRACE_SEED)/ooc_pnr.log; \
	 grep -E 'TRELLIS_COMB:|DP16KD:|TRELLIS_FF:' $$log | tail -3 > $$summary; \
	 grep -E 'Max frequency for clock' $$log | tail -4 >> $$summary; \
	 cat $$summary; \
	 [ $$(grep -c 'Max frequency' $$summary) -eq 4 ] || { echo "trace-ooc: not every clock reported"; exit 1; }; \
	 ! grep -q 'FAIL at' $$summary || { echo "trace-ooc: a clock misses its target"; exit 1; }; \
	 luts=$$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $$summary); \
	 rams=$$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' $$summary); \
	 [ -n "$$luts" ] && [ -n "$$rams" ] || { echo "trace-ooc: utilisation not found"; exit 1; }; \
	 echo "trace-ooc: $$luts LUTs of 4500, $$rams block RAMs of 12"; \
	 [ $$luts -le 4500 ] && [ $$rams -le 12 ] || { echo "trace-ooc: over budget"; exit 1; }
	@echo "trace-ooc: passed"

# Place every seed of TRACE_OOC_SEEDS from one netlist, TRACE_OOC_JOBS at a
# time, and hold each seed to the margin aims and the LUT4 count.
trace-ooc-seeds: trace-ooc-synth
	@for seed in $(TRACE_OOC_SEEDS); do echo $$seed; done | \
	    xargs -P $(TRACE_OOC_JOBS) -I{} sh -c 'echo "trace-ooc-seeds: seed {} started"; \
	        $(call trace_place,{}) || echo "trace-ooc-seeds: seed {} stopped with an error"; \
	        echo "trace-ooc-seeds: seed {} finished"'
	@python3 flow/trace/ooc_seeds.py $(TRACE_BUILD) $(TRACE_OOC_SEEDS) --max-lut4 $(TRACE_OOC_MAX_LUT4) \
	    $(addprefix --aim ,$(TRACE_OOC_AIMS)) | tee $(TRACE_BUILD)/ooc_seeds.txt; exit $${PIPESTATUS[0]}

# Trace registers reached through the slow-control endpoint, and the same
# bench on an endpoint whose trace status bits are swapped, which must fail.
TRACE_REGISTER_TB := tests/unit/trace/trace_register_tb.v tests/unit/trace/trace_tb.v tests/unit/trace/sdram_model.v

.PHONY: trace-register-test
CI_TARGETS += trace-register-test

trace-register-test:
	@mkdir -p $(TRACE_BUILD)/register
	@echo "trace-register-test: compile"
	@$(IVERILOG) -g2012 -s trace_register_tb -o $(TRACE_BUILD)/register/bench $(TRACE_REGISTER_TB) \
	    rtl/core/sc_endpoint.v $(TRACE_SOURCES)
	@timeout 300 tests/unit/run_bench.sh trace-register-test $(TRACE_BUILD)/register/bench.log \
	    $(VVP) -n $(TRACE_BUILD)/register/bench
	@echo "trace-register-test: planted fault, trace status bits swapped"
	@sed 's/if (trace_reply_status\[0\])/if (trace_reply_status[1])/; t; s/if (trace_reply_status\[1\])/if (trace_reply_status[0])/' \
	    rtl/core/sc_endpoint.v > $(TRACE_BUILD)/register/sc_endpoint_planted.v
	@! cmp -s rtl/core/sc_endpoint.v $(TRACE_BUILD)/register/sc_endpoint_planted.v || { echo "trace-register-test: fault not planted"; exit 1; }
	@$(IVERILOG) -g2012 -s trace_register_tb -o $(TRACE_BUILD)/register/planted $(TRACE_REGISTER_TB) \
	    $(TRACE_BUILD)/register/sc_endpoint_planted.v $(TRACE_SOURCES)
	@if timeout 300 $(VVP) -n $(TRACE_BUILD)/register/planted > $(TRACE_BUILD)/register/planted.log 2>&1; then :; fi
	@grep -q 'passed, [1-9][0-9]* failed' $(TRACE_BUILD)/register/planted.log || { echo "trace-register-test: planted fault not caught"; exit 1; }
	@echo "trace-register-test: planted fault caught by $$(grep -m1 '^FAIL' $(TRACE_BUILD)/register/planted.log)"
	@echo "trace-register-test: passed"
