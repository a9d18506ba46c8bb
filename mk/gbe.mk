# Gigabit event-builder port: lint, smoke testbench, out-of-context place and route

GBE_BUILD := $(BUILD)/gbe
GBE_RTL := $(sort $(wildcard rtl/core/gbe_*.v))
GBE_LIB_CELLS := lib_fifo_dc lib_sram_sdp lib_sram_dc lib_sync lib_reset_sync
GBE_CORE_LIB := $(foreach cell,$(GBE_LIB_CELLS),rtl/core/lib/$(cell).v)
GBE_FPGA_LIB := $(foreach cell,$(GBE_LIB_CELLS),rtl/fpga/lib/$(cell).v)
GBE_SEED ?= 1
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator

.PHONY: gbe-lint gbe-smoke gbe-faults gbe-ooc gbe-sources

CI_TARGETS += gbe-lint gbe-smoke
RELEASE_TARGETS += gbe-ooc

# Stop when a library cell is missing rather than building without it.
gbe-sources:
	@for file in $(GBE_CORE_LIB) $(GBE_FPGA_LIB); do \
	    [ -f $$file ] || { echo "gbe: missing $$file"; exit 1; }; \
	done
	@[ -n "$(GBE_RTL)" ] || { echo "gbe: no rtl/core/gbe_*.v"; exit 1; }

gbe-lint: gbe-sources
	@echo "gbe-lint: verilator -Wall on gbe_port"
	@$(VERILATOR) --lint-only -Wall --top-module gbe_port $(GBE_RTL) $(GBE_CORE_LIB)
	@echo "gbe-lint: passed"

gbe-smoke: gbe-sources
	@mkdir -p $(GBE_BUILD)
	@echo "gbe-smoke: compiling tb/unit/gbe/gbe_port_tb.v"
	@$(IVERILOG) -g2012 -o $(GBE_BUILD)/smoke.vvp tb/unit/gbe/gbe_port_tb.v $(GBE_RTL) $(GBE_CORE_LIB)
	@set -o pipefail; $(VVP) -n $(GBE_BUILD)/smoke.vvp | tee $(GBE_BUILD)/smoke.log
	@! grep -q 'ERROR' $(GBE_BUILD)/smoke.log || { echo "gbe-smoke: errors in $(GBE_BUILD)/smoke.log"; exit 1; }
	@grep -q '^GBE SMOKE PASS' $(GBE_BUILD)/smoke.log || { echo "gbe-smoke: no pass line"; exit 1; }
	@echo "gbe-smoke: passed"

# Plant known faults in copies of the port and expect the smoke testbench to
# catch each one (about fifteen minutes, outside CI).
gbe-faults: gbe-sources
	@mkdir -p $(GBE_BUILD)
	@tb/unit/gbe/plant_faults.sh $(GBE_BUILD)

# Synthesize the port alone and place it out of context with every clock a
# third above its rate (transmit and receive 167 MHz, core 80 MHz). Print the
# worst path of each clock even when a clock fails. Give each seed its own
# GBE_BUILD to run seeds side by side.
gbe-ooc: gbe-sources
	@mkdir -p $(GBE_BUILD)
	@echo "gbe-ooc: yosys synth_ecp5"
	@yosys -q -l $(GBE_BUILD)/yosys.log \
	    -p "read_verilog $(GBE_RTL) $(GBE_FPGA_LIB); synth_ecp5 -nowidelut -top gbe_port -json $(GBE_BUILD)/gbe_port.json; tee -o $(GBE_BUILD)/yosys_stat.txt stat"
	@printf 'ctx.addClock("gbe_tx_clk", 167)\nctx.addClock("gbe_rx_clk", 167)\nctx.addClock("core_clk", 80)\n' > $(GBE_BUILD)/clocks.py
	@echo "gbe-ooc: nextpnr-ecp5 --85k CABGA554 speed 8, seed $(GBE_SEED)"
	@rm -f $(GBE_BUILD)/report.json
	@status=0; nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --seed $(GBE_SEED) \
	    --json $(GBE_BUILD)/gbe_port.json --pre-pack $(GBE_BUILD)/clocks.py \
	    --report $(GBE_BUILD)/report.json --log $(GBE_BUILD)/nextpnr.log --quiet || status=$$?; \
	 if [ -f $(GBE_BUILD)/report.json ]; then \
	     echo "gbe-ooc: worst path of each clock"; \
	     python3 flow/report_paths.py $(GBE_BUILD)/report.json | tee $(GBE_BUILD)/paths.txt; \
	 fi; \
	 exit $$status
	@grep -E 'TRELLIS_COMB:|DP16KD:|TRELLIS_FF:' $(GBE_BUILD)/nextpnr.log | tail -3 > $(GBE_BUILD)/summary.txt
	@grep -E 'Max frequency for clock' $(GBE_BUILD)/nextpnr.log | tail -3 >> $(GBE_BUILD)/summary.txt
	@cat $(GBE_BUILD)/summary.txt
	@! grep -q 'FAIL at' $(GBE_BUILD)/summary.txt || { echo "gbe-ooc: a clock misses its target"; exit 1; }
	@[ $$(grep -c 'Max frequency' $(GBE_BUILD)/summary.txt) -eq 3 ] || { echo "gbe-ooc: not every clock reported"; exit 1; }
	@luts=$$(sed -n 's/.*TRELLIS_COMB: *\([0-9]*\)\/.*/\1/p' $(GBE_BUILD)/summary.txt); \
	 rams=$$(sed -n 's/.*DP16KD: *\([0-9]*\)\/.*/\1/p' $(GBE_BUILD)/summary.txt); \
	 [ -n "$$luts" ] && [ -n "$$rams" ] || { echo "gbe-ooc: utilisation not found"; exit 1; }; \
	 echo "gbe-ooc: $$luts LUTs of 3000, $$rams block RAMs of 8"; \
	 [ $$luts -le 3000 ] && [ $$rams -le 8 ] || { echo "gbe-ooc: over budget"; exit 1; }
	@echo "gbe-ooc: passed"
