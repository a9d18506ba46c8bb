# Library tests, lint and FPGA flow

FLOW_BUILD := $(BUILD)/flow
LIB_BUILD := $(BUILD)/lib
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator

CORE_LIB := $(sort $(wildcard rtl/core/lib/*.v))
FPGA_LIB := $(sort $(wildcard rtl/fpga/lib/*.v))
ECP5_MODELS := $(sort $(wildcard sim/ecp5/*.v))

.PHONY: test-lib lint-lib test-ecp5 check-pins

# Run the FIFO smoke test in both views, in both storage styles and clock ratios.
FIFO_CASES := core:reg:4:8000:16667 core:block:4:16667:8000 core:block:9:16667:8000 core:reg:2:7100:13300 \
              fpga:reg:4:8000:16667 fpga:block:4:16667:8000 fpga:block:9:8000:16667

test-lib:
	@mkdir -p $(LIB_BUILD)
	@set -e; for case in $(FIFO_CASES); do \
	    IFS=: read view style depth write read <<< "$$case"; \
	    if [ $$view = core ]; then sources="$(CORE_LIB)"; else sources="$(FPGA_LIB) $(ECP5_MODELS)"; fi; \
	    echo "test-lib: lib_fifo_dc $$view view, $$style, depth 2^$$depth, periods $$write/$$read ps"; \
	    $(IVERILOG) -g2012 -o $(LIB_BUILD)/fifo_$$view -P tb_lib_fifo_dc.RAM_STYLE=\"$$style\" \
	        -P tb_lib_fifo_dc.DEPTH_LOG2=$$depth -P tb_lib_fifo_dc.WR_PERIOD=$$write -P tb_lib_fifo_dc.RD_PERIOD=$$read \
	        tb/unit/lib/tb_lib_fifo_dc.v $$sources; \
	    $(VVP) -n $(LIB_BUILD)/fifo_$$view > $(LIB_BUILD)/fifo_$$view.log || { tail -20 $(LIB_BUILD)/fifo_$$view.log; exit 1; }; \
	    grep -q '^PASS' $(LIB_BUILD)/fifo_$$view.log || { tail -20 $(LIB_BUILD)/fifo_$$view.log; exit 1; }; \
	    grep '^PASS' $(LIB_BUILD)/fifo_$$view.log; \
	done
	@sed 's/^module lib_clock_divider/module lib_clock_divider_fpga/' rtl/fpga/lib/lib_clock_divider.v > $(LIB_BUILD)/lib_clock_divider_fpga.v
	@set -e; for divide in 1 2 3 4 6 10; do \
	    $(IVERILOG) -g2012 -o $(LIB_BUILD)/divider -P tb_lib_clock_divider.DIVIDE=$$divide \
	        tb/unit/lib/tb_lib_clock_divider.v rtl/core/lib/lib_clock_divider.v $(LIB_BUILD)/lib_clock_divider_fpga.v; \
	    $(VVP) -n $(LIB_BUILD)/divider > $(LIB_BUILD)/divider.log || { cat $(LIB_BUILD)/divider.log; exit 1; }; \
	    grep '^PASS' $(LIB_BUILD)/divider.log || { cat $(LIB_BUILD)/divider.log; exit 1; }; \
	done
	@echo "test-lib: passed"

# Collect the ECP5 primitive blackboxes that yosys ships.
YOSYS_ECP5 ?= /usr/local/share/yosys/ecp5
ECP5_BLACKBOX := $(FLOW_BUILD)/ecp5_blackbox.v

$(ECP5_BLACKBOX): $(YOSYS_ECP5)/cells_bb.v $(YOSYS_ECP5)/cells_sim.v
	@mkdir -p $(FLOW_BUILD)
	@printf '/* verilator lint_off UNUSEDPARAM */\n/* verilator lint_off UNDRIVEN */\n/* verilator lint_off DECLFILENAME */\n' > $@.tmp
	@sed -n '/^module DP16KD/,/^endmodule/p' $(YOSYS_ECP5)/cells_sim.v >> $@.tmp
	@grep -q '^module DP16KD' $@.tmp || { echo "no DP16KD in $(YOSYS_ECP5)/cells_sim.v"; exit 1; }
	@cat $(YOSYS_ECP5)/cells_bb.v >> $@.tmp
	@mv $@.tmp $@

# Lint every library cell alone in both views.
lint-lib: $(ECP5_BLACKBOX)
	@set -e; for file in $(CORE_LIB); do \
	    echo "lint-lib: $$file"; \
	    $(VERILATOR) --lint-only -Wall -Irtl/core/lib $$file --top-module $$(basename $$file .v); \
	done
	@set -e; for file in $(FPGA_LIB); do \
	    echo "lint-lib: $$file"; \
	    $(VERILATOR) --lint-only -Wall -Wno-UNUSEDSIGNAL -Irtl/fpga/lib $$file $(ECP5_BLACKBOX) --top-module $$(basename $$file .v); \
	done
	@echo "lint-lib: passed"

# Check the ECP5 primitive models that the pin-level testbench uses.
test-ecp5:
	@mkdir -p $(LIB_BUILD)
	@echo "test-ecp5: PLL, edge clock, divider, delay and gearing models"
	@$(IVERILOG) -g2012 -o $(LIB_BUILD)/ecp5_models tb/unit/ecp5/tb_ecp5_models.v $(ECP5_MODELS)
	@$(VVP) -n $(LIB_BUILD)/ecp5_models > $(LIB_BUILD)/ecp5_models.log || { cat $(LIB_BUILD)/ecp5_models.log; exit 1; }
	@cat $(LIB_BUILD)/ecp5_models.log
	@grep -q '^PASS' $(LIB_BUILD)/ecp5_models.log

# Regenerate the pin plan, compare it with the committed files, and see the
# bank and pair check fail on a database with one complement ball removed.
TRELLIS_IODB ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

check-pins:
	@mkdir -p $(FLOW_BUILD)
	@python3 flow/pinplan.py --database $(TRELLIS_IODB) --lpf $(FLOW_BUILD)/hub_top.lpf --doc $(FLOW_BUILD)/pins.rst
	@diff -u constraints/hub_top.lpf $(FLOW_BUILD)/hub_top.lpf
	@diff -u doc/pins.rst $(FLOW_BUILD)/pins.rst
	@echo "check-pins: committed constraints and pin tables are current"
	@python3 -c "import json, sys; d = json.load(open(sys.argv[1])); del d['packages']['CABGA554']['U5']; \
	    json.dump(d, open(sys.argv[2], 'w'))" $(TRELLIS_IODB) $(FLOW_BUILD)/iodb_planted.json
	@if python3 flow/pinplan.py --database $(FLOW_BUILD)/iodb_planted.json --lpf $(FLOW_BUILD)/planted.lpf \
	    --doc $(FLOW_BUILD)/planted.rst; then echo "check-pins: planted fault not caught"; exit 1; fi
	@echo "check-pins: planted unbonded complement caught"

CI_TARGETS += lint-lib test-lib test-ecp5 check-pins
