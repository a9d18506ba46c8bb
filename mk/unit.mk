# Unit testbenches of record

UNIT_BUILD ?= $(BUILD)/unit
UNIT_RTL ?= rtl/core
UNIT_RUN := tests/unit/run_bench.sh
IVERILOG ?= iverilog
VVP ?= vvp

UNIT_FIFO_SOURCES = $(UNIT_RTL)/lib/lib_fifo_dc.v $(UNIT_RTL)/lib/lib_sram_dc.v \
	$(UNIT_RTL)/lib/lib_sync.v $(UNIT_RTL)/lib/lib_reset_sync.v
UNIT_CELL_SOURCES = $(UNIT_RTL)/lib/lib_sync.v $(UNIT_RTL)/lib/lib_reset_sync.v \
	$(UNIT_RTL)/lib/lib_clock_gate.v $(UNIT_RTL)/lib/lib_clock_divider.v

.PHONY: unit-tests unit-lib unit-fifo unit-cells unit-planted

unit-tests: unit-lib
	@echo "unit-tests: every bench passed"

unit-lib: unit-fifo unit-cells

# Dual-clock FIFO in both RAM styles
unit-fifo:
	@mkdir -p $(UNIT_BUILD)/lib
	@set -e; for style in block reg; do \
	    echo "unit-fifo: compile, RAM_STYLE $$style"; \
	    $(IVERILOG) -g2012 -o $(UNIT_BUILD)/lib/fifo_dc_$$style -P fifo_dc_tb.RAM_STYLE=\"$$style\" \
	        tests/unit/lib/fifo_dc_tb.v $(UNIT_FIFO_SOURCES); \
	    $(UNIT_RUN) "unit-fifo $$style" $(UNIT_BUILD)/lib/fifo_dc_$$style.log $(VVP) -n $(UNIT_BUILD)/lib/fifo_dc_$$style; \
	done

# Synchronizers, clock gate and divider
unit-cells:
	@mkdir -p $(UNIT_BUILD)/lib
	@echo "unit-cells: compile"
	@$(IVERILOG) -g2012 -o $(UNIT_BUILD)/lib/cells tests/unit/lib/cells_tb.v $(UNIT_CELL_SOURCES)
	@$(UNIT_RUN) unit-cells $(UNIT_BUILD)/lib/cells.log $(VVP) -n $(UNIT_BUILD)/lib/cells

# Planted bugs in copies of the design
unit-planted:
	@python3 tests/unit/plant.py --table tests/unit/plants.tsv --work $(UNIT_BUILD)/planted

CI_TARGETS += unit-tests unit-planted
