# Host FIFO bridge: lint, unit testbench, planted faults, out-of-context place and route

HOST_BUILD := $(BUILD)/host
HOST_RTL := rtl/core/host_bridge.v rtl/core/host_bus.v rtl/core/host_framer.v rtl/core/host_core_port.v
HOST_LIB_CELLS := lib_fifo_dc lib_sram_dc lib_sync lib_reset_sync
HOST_CORE_LIB := $(foreach cell,$(HOST_LIB_CELLS),rtl/core/lib/$(cell).v)
HOST_FPGA_LIB := $(foreach cell,$(HOST_LIB_CELLS),rtl/fpga/lib/$(cell).v)
HOST_BENCH := tests/unit/host/host_bridge_tb.v tests/unit/host/ft232h_model.v
HOST_SEED ?= 1
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator

.PHONY: host-lint host-test host-faults host-ooc host-sources

CI_TARGETS += host-lint host-test host-faults
RELEASE_TARGETS += host-ooc

# Stop when a source file is missing rather than building without it.
host-sources:
	@for file in $(HOST_RTL) $(HOST_CORE_LIB) $(HOST_FPGA_LIB) $(HOST_BENCH); do \
	    [ -f $$file ] || { echo "host: missing $$file"; exit 1; }; \
	done

# Lint with no I/O registers outside the bridge and with one each way.
host-lint: host-sources
	@set -e; for stages in 0 2; do \
	    echo "host-lint: verilator -Wall on host_bridge, PIN_STAGES $$stages"; \
	    $(VERILATOR) --lint-only -Wall --top-module host_bridge -GPIN_STAGES=$$stages $(HOST_RTL) $(HOST_CORE_LIB); \
	done
	@echo "host-lint: passed"

host-test: host-sources
	@mkdir -p $(HOST_BUILD)
	@status=0; for stages in 0 2; do \
	    echo "host-test: compiling the testbench, PIN_STAGES $$stages"; \
	    $(IVERILOG) -g2012 -P host_bridge_tb.PIN_STAGES=$$stages -o $(HOST_BUILD)/bench$$stages.vvp \
	        -s host_bridge_tb $(HOST_BENCH) $(HOST_RTL) $(HOST_CORE_LIB) || { status=1; continue; }; \
	    tests/unit/run_bench.sh host-test-$$stages $(HOST_BUILD)/bench$$stages.log \
	        timeout 300 $(VVP) -n $(HOST_BUILD)/bench$$stages.vvp +seed=$(HOST_SEED) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "host-test: failures"; exit 1; fi
	@echo "host-test: passed"

# Plant each fault of tests/unit/host/faults.tsv in a copy under build/host
# and require the testbench to fail on it.
host-faults: host-sources
	@mkdir -p $(HOST_BUILD)
	@tests/unit/host/plant_faults.sh $(HOST_BUILD) $(HOST_CORE_LIB)

# Synthesize the bridge alone and place it out of context with both clocks
# at 80 MHz, a third above their 60 MHz.
host-ooc: host-sources
	@mkdir -p $(HOST_BUILD)
	@echo "host-ooc: yosys synth_ecp5"
	@yosys -q -l $(HOST_BUILD)/yosys.log \
	    -p "read_verilog $(HOST_RTL) $(HOST_FPGA_LIB); synth_ecp5 -nowidelut -top host_bridge -json $(HOST_BUILD)/host_bridge.json; tee -o $(HOST_BUILD)/yosys_stat.txt stat"
	@printf 'ctx.addClock("host_clk", 80)\nctx.addClock("core_clk", 80)\n' > $(HOST_BUILD)/clocks.py
	@echo "host-ooc: nextpnr-ecp5 --85k CABGA554 speed 8, seed $(HOST_SEED)"
	@nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $(HOST_SEED) \
	    --json $(HOST_BUILD)/host_bridge.json --pre-pack $(HOST_BUILD)/clocks.py \
	    --report $(HOST_BUILD)/report.json --log $(HOST_BUILD)/nextpnr.log --quiet
	@grep -E 'TRELLIS_COMB:|DP16KD:|TRELLIS_FF:' $(HOST_BUILD)/nextpnr.log | tail -3 > $(HOST_BUILD)/summary.txt
	@grep -E 'Max frequency for clock' $(HOST_BUILD)/nextpnr.log | tail -2 >> $(HOST_BUILD)/summary.txt
	@cat $(HOST_BUILD)/summary.txt
	@! grep -q 'FAIL at' $(HOST_BUILD)/summary.txt || { echo "host-ooc: a clock misses its target"; exit 1; }
	@[ $$(grep -c 'Max frequency' $(HOST_BUILD)/summary.txt) -eq 2 ] || { echo "host-ooc: not every clock reported"; exit 1; }
	@luts=$$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $(HOST_BUILD)/summary.txt); \
	 rams=$$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' $(HOST_BUILD)/summary.txt); \
	 [ -n "$$luts" ] && [ -n "$$rams" ] || { echo "host-ooc: utilisation not found"; exit 1; }; \
	 echo "host-ooc: $$luts LUTs, $$rams block RAMs"
	@echo "host-ooc: passed"
