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
UNIT_CORE_SOURCES = $(UNIT_RTL)/crossbar.v $(UNIT_RTL)/xbar_skid.v $(UNIT_RTL)/xbar_hold.v \
	$(UNIT_RTL)/xbar_fanout.v $(UNIT_RTL)/xbar_busy_merge.v $(UNIT_RTL)/xbar_sc_merge.v $(UNIT_RTL)/xbar_port.v $(UNIT_RTL)/xbar_queue.v \
	$(UNIT_RTL)/core_reg_fifo.v $(UNIT_RTL)/subevent_builder.v $(UNIT_RTL)/sc_endpoint.v \
	$(UNIT_RTL)/lib/lib_sram_sdp.v
UNIT_GBE_SOURCES = $(UNIT_RTL)/gbe_port.v $(UNIT_RTL)/gbe_framer.v $(UNIT_RTL)/gbe_arp.v \
	$(UNIT_RTL)/gbe_mac_tx.v $(UNIT_RTL)/gbe_mac_rx.v $(UNIT_RTL)/gbe_crc32.v \
	$(UNIT_RTL)/gbe_config_sync.v $(UNIT_RTL)/gbe_event_cross.v $(UNIT_FIFO_SOURCES) \
	$(UNIT_RTL)/lib/lib_sram_sdp.v

.PHONY: unit-tests unit-lib unit-fifo unit-cells unit-core unit-gbe unit-planted

# Run every bench even when one fails, then fail if any did
unit-tests:
	@status=0; for target in unit-fifo unit-cells unit-core unit-gbe; do \
	    $(MAKE) --no-print-directory $$target || { status=1; echo "unit-tests: $$target failed"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "unit-tests: failures"; exit 1; fi
	@echo "unit-tests: every bench passed"

unit-lib: unit-fifo unit-cells

# Dual-clock FIFO in both RAM styles
unit-fifo:
	@mkdir -p $(UNIT_BUILD)/lib
	@set -e; for run in block:4 reg:4 block:9; do \
	    style=$${run%:*}; depth=$${run#*:}; \
	    echo "unit-fifo: compile, RAM_STYLE $$style, DEPTH_LOG2 $$depth"; \
	    $(IVERILOG) -g2012 -o $(UNIT_BUILD)/lib/fifo_dc_$$style$$depth -P fifo_dc_tb.RAM_STYLE=\"$$style\" \
	        -P fifo_dc_tb.DEPTH_LOG2=$$depth tests/unit/lib/fifo_dc_tb.v $(UNIT_FIFO_SOURCES); \
	    $(UNIT_RUN) "unit-fifo $$style depth 2^$$depth" $(UNIT_BUILD)/lib/fifo_dc_$$style$$depth.log \
	        $(VVP) -n $(UNIT_BUILD)/lib/fifo_dc_$$style$$depth; \
	done

# Synchronizers, clock gate and divider
unit-cells:
	@mkdir -p $(UNIT_BUILD)/lib
	@echo "unit-cells: compile"
	@$(IVERILOG) -g2012 -o $(UNIT_BUILD)/lib/cells tests/unit/lib/cells_tb.v $(UNIT_CELL_SOURCES)
	@$(UNIT_RUN) unit-cells $(UNIT_BUILD)/lib/cells.log $(VVP) -n $(UNIT_BUILD)/lib/cells

# Crossbar, sub-event builder and slow-control endpoint
unit-core:
	@mkdir -p $(UNIT_BUILD)/core
	@echo "unit-core: compile"
	@$(IVERILOG) -g2012 -o $(UNIT_BUILD)/core/core_units tests/unit/core/core_units_tb.v $(UNIT_CORE_SOURCES)
	@$(UNIT_RUN) unit-core $(UNIT_BUILD)/core/core_units.log $(VVP) -n $(UNIT_BUILD)/core/core_units

# Gigabit port through an RGMII receiver model
unit-gbe:
	@mkdir -p $(UNIT_BUILD)/gbe
	@echo "unit-gbe: compile"
	@$(IVERILOG) -g2012 -o $(UNIT_BUILD)/gbe/gbe_port_unit tests/unit/gbe/gbe_port_unit_tb.v $(UNIT_GBE_SOURCES)
	@$(UNIT_RUN) unit-gbe $(UNIT_BUILD)/gbe/gbe_port_unit.log $(VVP) -n $(UNIT_BUILD)/gbe/gbe_port_unit

# Planted bugs in copies of the design
unit-planted:
	@python3 tests/unit/plant.py --table tests/unit/plants.tsv --work $(UNIT_BUILD)/planted

CI_TARGETS += unit-tests unit-planted
