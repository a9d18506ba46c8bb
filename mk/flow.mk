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
	@for style in reg block; do \
	    $(YOSYS) -q -l $(LIB_BUILD)/fifo_outputs_$$style.log -p "$(call fifo_outputs_script,$(CORE_LIB),$$style)" > /dev/null \
	        || { tail -5 $(LIB_BUILD)/fifo_outputs_$$style.log; echo "test-lib: FAIL a lib_fifo_dc handshake output ($$style) is not a flip-flop output"; exit 1; }; \
	    echo "test-lib: wr_ready and rd_valid are flip-flop outputs ($$style)"; \
	done
	@sed 's/assign wr_ready = wr_room;/assign wr_ready = wr_side_rst_n \& wr_room;/' rtl/core/lib/lib_fifo_dc.v > $(LIB_BUILD)/planted_fifo_dc.v
	@grep -q 'wr_side_rst_n & wr_room' $(LIB_BUILD)/planted_fifo_dc.v
	@! $(YOSYS) -q -p "$(call fifo_outputs_script,$(LIB_BUILD)/planted_fifo_dc.v $(filter-out %/lib_fifo_dc.v,$(CORE_LIB)),reg)" \
	    > $(LIB_BUILD)/planted_fifo_dc.out 2>&1 || { echo "test-lib: FAIL planted ready through the reset synchronizer not caught"; exit 1; }
	@grep -q "Assertion failed" $(LIB_BUILD)/planted_fifo_dc.out
	@echo "test-lib: planted ready through the reset synchronizer caught"
	@echo "test-lib: passed"

# Check that the FIFO's handshake outputs come straight from flip-flops, so no
# reset synchronizer output reaches a user's logic through a gate.
fifo_outputs_script = read_verilog $(1); chparam -set RAM_STYLE \"$(2)\" lib_fifo_dc; hierarchy -top lib_fifo_dc; \
    proc; flatten; opt_clean -purge; \
    select -assert-count 1 w:wr_ready %ci1 c:* %i; select -assert-count 1 w:wr_ready %ci1 t:\$$adff %i; \
    select -assert-count 1 w:rd_valid %ci1 c:* %i; select -assert-count 1 w:rd_valid %ci1 t:\$$adff %i

# Collect the ECP5 primitive blackboxes that yosys ships.
YOSYS_ECP5 ?= /usr/local/share/yosys/ecp5
ECP5_BLACKBOX := $(FLOW_BUILD)/ecp5_blackbox.v

$(ECP5_BLACKBOX): $(YOSYS_ECP5)/cells_bb.v $(YOSYS_ECP5)/cells_sim.v $(YOSYS_ECP5)/cells_ff.vh $(YOSYS_ECP5)/cells_io.vh mk/flow.mk
	@mkdir -p $(FLOW_BUILD)
	@printf '/* verilator lint_off UNUSEDPARAM */\n/* verilator lint_off UNDRIVEN */\n/* verilator lint_off DECLFILENAME */\n' > $@.tmp
	@sed -n '/^module DP16KD/,/^endmodule/p' $(YOSYS_ECP5)/cells_sim.v >> $@.tmp
	@grep -q '^module DP16KD' $@.tmp || { echo "no DP16KD in $(YOSYS_ECP5)/cells_sim.v"; exit 1; }
	@cat $(YOSYS_ECP5)/cells_bb.v >> $@.tmp
	@sed -n 's/^\(module [IO]FS1P3[BD]X([^)]*);\) *\(parameter GSR = "ENABLED";\).*/\1 \2 endmodule/p' \
	    $(YOSYS_ECP5)/cells_ff.vh >> $@.tmp
	@test $$(grep -c '^module [IO]FS1P3[BD]X' $@.tmp) = 4 || { echo "no IFS1P3BX/DX or OFS1P3BX/DX in $(YOSYS_ECP5)/cells_ff.vh"; exit 1; }
	@sed -n 's/(\* iopad_external_pin \*) //; s/^\(module BB *([^)]*);\).*/\1 endmodule/p' $(YOSYS_ECP5)/cells_io.vh >> $@.tmp
	@grep -q '^module BB' $@.tmp || { echo "no BB in $(YOSYS_ECP5)/cells_io.vh"; exit 1; }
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
# bank and pair check fail on a database with one complement ball removed
# and the termination check on a receive pair without its resistor.
TRELLIS_IODB ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

check-pins:
	@mkdir -p $(FLOW_BUILD)
	@python3 flow/pinplan.py --database $(TRELLIS_IODB) --lpf $(FLOW_BUILD)/hub_top.lpf --doc $(FLOW_BUILD)/pins.rst
	@diff -u constraints/hub_top.lpf $(FLOW_BUILD)/hub_top.lpf
	@diff -u doc/pins.rst $(FLOW_BUILD)/pins.rst
	@echo "check-pins: committed constraints and pin tables are current"
	@python3 -c "import json, sys; d = json.load(open(sys.argv[1])); del d['packages']['CABGA554']['U5']; \
	    json.dump(d, open(sys.argv[2], 'w'))" $(TRELLIS_IODB) $(FLOW_BUILD)/iodb_planted.json
	@! python3 flow/pinplan.py --database $(FLOW_BUILD)/iodb_planted.json --lpf $(FLOW_BUILD)/planted.lpf \
	    --doc $(FLOW_BUILD)/planted.rst > $(FLOW_BUILD)/planted_pins.out 2>&1
	@grep "complement of V4 is not bonded" $(FLOW_BUILD)/planted_pins.out
	@echo "check-pins: planted unbonded complement caught"
	@! python3 -c "import sys; sys.path.insert(0, 'flow'); import pinplan; pins = pinplan.load_pins(sys.argv[1]); \
	    rows = pinplan.plan(pins); ball = {r[0]: r[1] for r in rows}; \
	    swap = {'sdram_dq[0]': ball['sdram_a[0]'], 'sdram_a[0]': ball['sdram_dq[0]']}; \
	    pinplan.check(pins, [(r[0], swap.get(r[0], r[1]), *r[2:]) for r in rows])" $(TRELLIS_IODB) \
	    > $(FLOW_BUILD)/planted_split.out 2>&1
	@grep "SDRAM byte lane 0 is split by" $(FLOW_BUILD)/planted_split.out
	@echo "check-pins: planted split of an SDRAM byte lane caught"
	@python3 flow/pinplan.py --check-lpf constraints/hub_top.lpf
	@sed 's/^\(IOBUF PORT "lane_rx_p\[9\]" IO_TYPE=LVDS\) DIFFRESISTOR=100;/\1;/' constraints/hub_top.lpf \
	    > $(FLOW_BUILD)/planted_termination.lpf
	@! python3 flow/pinplan.py --check-lpf $(FLOW_BUILD)/planted_termination.lpf > $(FLOW_BUILD)/planted_termination.out 2>&1
	@grep "lane_rx_p\[9\]: receive pair without DIFFRESISTOR=100" $(FLOW_BUILD)/planted_termination.out
	@echo "check-pins: planted unterminated receive pair caught"

CI_TARGETS += lint-lib test-lib test-ecp5 check-pins

# FPGA build: lint, synthesis, packing, place and route
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
# Seeds 1, 3, 4 and 6 do not leave the heap placer's first legalization pass
# (runs/pnr-2026-12-22.md, runs/pnr-2026-12-22d.md). Seed 10 is the committed
# one, because on 0ba85b8 it is the routed seed that meets every clock but the
# lane clocks and reaches the lane figures of the seed committed before
# (runs/pnr-2026-12-26.md).
SEED ?= 10
PLACER ?= heap
ROUTER ?= router1
PNR_THREADS ?= 1
# Highest local density that the heap placer spreads to (nextpnr's default 0.9)
PNR_DENSITY ?= 0.9
# The floorplan's regions are off by default, because its core and gigabit
# regions do not legalize in nextpnr 0.11.1 (runs/pnr-floorplan-2026-12-20.md).
# FLOORPLAN=sets only pins the control sets too small to share a tile.
FLOORPLAN ?= sets
DEVICE_OPTIONS := --85k --package CABGA554 --speed 8
HUB_UNITS := lane_phy link_layer crossbar subevent_builder gbe_port sc_endpoint
CORE_SOURCES := $(sort $(wildcard rtl/core/*.v))
MISSING_UNITS := $(filter-out $(basename $(notdir $(CORE_SOURCES))),$(HUB_UNITS))
STANDIN_SOURCES := $(foreach unit,$(MISSING_UNITS),$(BUILD)/standin/$(unit).v)
FPGA_SOURCES := rtl/fpga/hub_top.v $(FPGA_LIB) $(CORE_SOURCES) $(STANDIN_SOURCES)
LPF := constraints/hub_top.lpf

.PHONY: lint lint-core lint-fpga synth pack pnr test-flow-checks test-top flow-inputs-force

# Name every unit that is missing and built from a stand-in.
define warn_standins
	@$(if $(MISSING_UNITS),echo "WARNING: stand-ins used for missing units: $(MISSING_UNITS)";)
	@for file in $(STANDIN_SOURCES); do test -f $$file || { echo "missing unit and no stand-in: $$file"; exit 1; }; done
endef

lint: lint-core lint-fpga

lint-core:
	$(warn_standins)
	@echo "lint-core: verilator over rtl/core with rtl/core/lib"
	@$(VERILATOR) --lint-only -Irtl/core -Irtl/core/lib --top-module hub_core $(CORE_SOURCES) $(STANDIN_SOURCES) $(CORE_LIB)
	@echo "lint-core: passed"

lint-fpga: $(ECP5_BLACKBOX)
	$(warn_standins)
	@echo "lint-fpga: verilator over rtl/fpga with rtl/fpga/lib and the ECP5 blackboxes"
	@$(VERILATOR) --lint-only --top-module hub_top $(FPGA_SOURCES) $(ECP5_BLACKBOX)
	@echo "lint-fpga: passed"

# Redo a stage only when the content of its inputs changes, not their dates.
.PRECIOUS: $(FLOW_BUILD)/%.inputs

# Write the new list under a name of its own, because seeds that run side
# by side check the same synthesis inputs at the same time.
define write_inputs
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo "$(STAGE_SETTINGS_$(1))"; sha256sum $(STAGE_INPUTS_$(1)); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(1): inputs changed"; fi
endef

$(FLOW_BUILD)/%.inputs: flow-inputs-force
	$(call write_inputs,$*)

STAGE_INPUTS_synth = $(FPGA_SOURCES) flow/synth.tcl flow/report_synth.py
STAGE_SETTINGS_synth = $(shell $(YOSYS) -V 2>/dev/null)
STAGE_INPUTS_pack = $(FLOW_BUILD)/hub_top.json $(LPF) flow/check_io.py
STAGE_SETTINGS_pack = $(shell $(NEXTPNR) --version 2>&1 | head -1) $(DEVICE_OPTIONS)
STAGE_INPUTS_pnr = $(FLOW_BUILD)/hub_top.json $(LPF) flow/check_timing.py flow/svg_to_png.py flow/floorplan.py \
    flow/check_floorplan.py flow/check_crossings.py flow/crossings.tsv flow/check_clocks.py flow/clocks.tsv
STAGE_SETTINGS_pnr = $(shell $(NEXTPNR) --version 2>&1 | head -1) $(DEVICE_OPTIONS) placer $(PLACER) seed $(SEED) \
    floorplan $(FLOORPLAN) router $(ROUTER) threads $(PNR_THREADS) density $(PNR_DENSITY)

synth: $(FLOW_BUILD)/hub_top.json

$(FLOW_BUILD)/hub_top.json: $(FLOW_BUILD)/synth.inputs
	$(warn_standins)
	@echo "synth: yosys synth_ecp5 over $(words $(FPGA_SOURCES)) files"
	@printf '%s\n' $(FPGA_SOURCES) > $(FLOW_BUILD)/sources.txt
	@rm -f $@
	@FLOW_BUILD=$(FLOW_BUILD) $(YOSYS) -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl > /dev/null \
	    || { tail -30 $(FLOW_BUILD)/synth.log; exit 1; }
	@python3 flow/report_synth.py $(FLOW_BUILD)/hub_top.json | tee $(FLOW_BUILD)/utilization.txt

pack: $(FLOW_BUILD)/packed.stamp

$(FLOW_BUILD)/pack.inputs: $(FLOW_BUILD)/hub_top.json

$(FLOW_BUILD)/packed.stamp: $(FLOW_BUILD)/pack.inputs
	@echo "pack: nextpnr-ecp5 --pack-only"
	@$(NEXTPNR) $(DEVICE_OPTIONS) --json $(FLOW_BUILD)/hub_top.json --lpf $(LPF) --pack-only \
	    --write $(FLOW_BUILD)/packed.json --log $(FLOW_BUILD)/pack.log --quiet || { tail -30 $(FLOW_BUILD)/pack.log; exit 1; }
	@python3 flow/check_io.py $(FLOW_BUILD)/packed.json
	@touch $@

# Each seed places and routes into a folder of its own, so that seeds can
# run side by side on one synthesized netlist.
PNR_BUILD := $(FLOW_BUILD)/seed$(SEED)

pnr: $(PNR_BUILD)/pnr.stamp

$(PNR_BUILD)/pnr.inputs: $(FLOW_BUILD)/hub_top.json flow-inputs-force
	$(call write_inputs,pnr)

# The floorplan runs after packing and also pins the flip-flop control sets
# too small to share a tile, which the heap placer cannot legalize late.
PNR_FLOORPLAN := $(if $(filter 1 sets,$(FLOORPLAN)),--pre-place flow/floorplan.py)
PNR_REGIONS := $(if $(filter 1,$(FLOORPLAN)),1,0)

# Lift the heap legalizer's limit of attempts per cell. nextpnr 0.11.1 means
# it to be max(10000, cells^2/8), but computes the square in int, which
# overflows above 46,341 cells and leaves 10,000 for this design. Flip-flops
# whose clock, LSR or clock enable few others share then fail to find a tile.
# Keep the limit with the floorplan's regions, because without it the legalizer did not
# finish its first pass inside the regions in over an hour; a region that
# cannot be legalized then stops with an error instead.
PNR_PLACER_OPTIONS := $(if $(filter heap,$(PLACER)),$(if $(filter 1,$(PNR_REGIONS)),,--placer-heap-cell-placement-timeout 0) \
    --placer-heap-beta $(PNR_DENSITY))

# Write router2's congestion map of every pass, to see where overuse stays.
PNR_ROUTER_OPTIONS := --router $(ROUTER) --threads $(PNR_THREADS) \
    $(if $(filter router2,$(ROUTER)),--router2-heatmap $(PNR_BUILD)/heatmap)

$(PNR_BUILD)/pnr.stamp: $(PNR_BUILD)/pnr.inputs
	@echo "pnr: nextpnr-ecp5 --placer $(PLACER) --router $(ROUTER) --seed $(SEED), floorplan $(FLOORPLAN)"
	@rm -f $(PNR_BUILD)/report.json $(PNR_BUILD)/placed.svg $(PNR_BUILD)/floorplan.json $(PNR_BUILD)/hub_top.config $(PNR_BUILD)/hub_top.bit
	@status=0; \
	FLOORPLAN_REGIONS=$(PNR_REGIONS) FLOORPLAN_LPF=$(LPF) FLOORPLAN_IODB=$(TRELLIS_IODB) FLOORPLAN_REPORT=$(PNR_BUILD)/floorplan.json \
	$(NEXTPNR) $(DEVICE_OPTIONS) --json $(FLOW_BUILD)/hub_top.json --lpf $(LPF) --placer $(PLACER) --seed $(SEED) \
	    $(PNR_PLACER_OPTIONS) $(PNR_ROUTER_OPTIONS) $(PNR_FLOORPLAN) --report $(PNR_BUILD)/report.json --detailed-timing-report --placed-svg $(PNR_BUILD)/placed.svg \
	    --textcfg $(PNR_BUILD)/hub_top.config --write $(PNR_BUILD)/routed.json \
	    --log $(PNR_BUILD)/pnr.log --quiet > $(PNR_BUILD)/pnr.out 2>&1 || status=1; \
	cat $(PNR_BUILD)/pnr.out; \
	if [ -n "$(PNR_FLOORPLAN)" ]; then test -f $(PNR_BUILD)/floorplan.json || { echo "pnr: FAIL the floorplan did not finish"; exit 1; }; fi; \
	test -f $(PNR_BUILD)/report.json || { tail -40 $(PNR_BUILD)/pnr.log; exit 1; }; \
	if [ "$(PNR_REGIONS)" = 1 ] && [ -f $(PNR_BUILD)/routed.json ]; then \
	    python3 flow/check_floorplan.py $(PNR_BUILD)/routed.json $(PNR_BUILD)/floorplan.json || status=1; fi; \
	python3 flow/svg_to_png.py $(PNR_BUILD)/placed.svg $(PNR_BUILD)/placed.png 800 || status=1; \
	python3 flow/check_timing.py $(PNR_BUILD)/report.json $(PNR_BUILD)/pnr.log --lpf $(LPF) --clocks flow/clocks.tsv || status=1; \
	python3 flow/check_crossings.py $(PNR_BUILD)/report.json flow/crossings.tsv || status=1; \
	if [ -f $(PNR_BUILD)/hub_top.config ]; then \
	    ecppack --compress $(PNR_BUILD)/hub_top.config $(PNR_BUILD)/hub_top.bit && echo "pnr: bitstream packed" || status=1; \
	else echo "pnr: FAIL no routed configuration to pack"; status=1; fi; \
	exit $$status
	@touch $@

# Place and route a clean export of one commit with several seeds side by
# side, for example make pnr-seeds PNR_COMMIT=HEAD PNR_SEEDS="1 2 3". The
# summary names every clock of every seed, the hold result and the crossings,
# and passes when the committed seed (SEED) and at least one other meet all.
PNR_COMMIT ?= HEAD
PNR_SEEDS ?= $(SEED) $(wordlist 1,3,$(filter-out $(SEED),2 5 10 7 8))
PNR_EXPORT = $(abspath $(BUILD))/export-$(shell git rev-parse --short $(PNR_COMMIT))

# The export runs under make -n too, so that a dry run can show the seeds.
.PHONY: pnr-seeds
pnr-seeds:
	@echo "pnr-seeds: exporting $(PNR_COMMIT) into $(PNR_EXPORT)"
	+@rm -rf $(PNR_EXPORT)/src && mkdir -p $(PNR_EXPORT)/src
	+@git archive $(PNR_COMMIT) | tar -x -C $(PNR_EXPORT)/src
	@$(MAKE) --no-print-directory -C $(PNR_EXPORT)/src synth BUILD=$(PNR_EXPORT)/build
	@for seed in $(PNR_SEEDS); do \
	    echo "pnr-seeds: seed $$seed started"; \
	    $(MAKE) --no-print-directory -C $(PNR_EXPORT)/src pnr SEED=$$seed BUILD=$(PNR_EXPORT)/build \
	        > $(PNR_EXPORT)/seed$$seed.out 2>&1 & \
	done; wait
	@python3 flow/pnr_summary.py $(PNR_EXPORT)/build/flow $(PNR_SEEDS) --committed $(SEED) \
	    | tee $(PNR_EXPORT)/summary.md; exit $${PIPESTATUS[0]}

# Start hub_top at its pins with the ECP5 models: locks, gearing start,
# resets and idle levels. Verilator runs it, since the models use delays.
test-top:
	$(warn_standins)
	@mkdir -p $(FLOW_BUILD)/top
	@echo "test-top: verilator --binary --timing over hub_top and the ECP5 models"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_hub_top_start \
	    --Mdir $(FLOW_BUILD)/top -o tb_hub_top_start tb/unit/fpga/tb_hub_top_start.v rtl/fpga/hub_top.v \
	    $(FPGA_LIB) $(ECP5_MODELS) $(CORE_SOURCES) $(STANDIN_SOURCES) > $(FLOW_BUILD)/top/build.log 2>&1 \
	    || { grep -m 20 Error $(FLOW_BUILD)/top/build.log; exit 1; }
	@$(FLOW_BUILD)/top/tb_hub_top_start > $(FLOW_BUILD)/top/run.log 2>&1 || { cat $(FLOW_BUILD)/top/run.log; exit 1; }
	@grep -v "^- " $(FLOW_BUILD)/top/run.log
	@grep -q '^PASS' $(FLOW_BUILD)/top/run.log

# See the I/O and timing checks fail on planted faults.
test-flow-checks:
	@mkdir -p $(FLOW_BUILD)/planted
	@echo "test-flow-checks: an output driven from a fabric flip-flop"
	@$(YOSYS) -q -p "read_verilog tests/cases/flow/unregistered_output.v; \
	    synth_ecp5 -top unregistered_output -json $(FLOW_BUILD)/planted/unregistered.json"
	@$(NEXTPNR) $(DEVICE_OPTIONS) --json $(FLOW_BUILD)/planted/unregistered.json --lpf tests/cases/flow/unregistered_output.lpf \
	    --pack-only --write $(FLOW_BUILD)/planted/unregistered_packed.json --log $(FLOW_BUILD)/planted/pack.log --quiet
	@! python3 flow/check_io.py $(FLOW_BUILD)/planted/unregistered_packed.json > $(FLOW_BUILD)/planted/io.out
	@grep "FAIL unregistered" $(FLOW_BUILD)/planted/io.out
	@echo "test-flow-checks: a clock below its constraint"
	@! python3 flow/check_timing.py tests/cases/flow/timing_fail.json tests/cases/flow/timing_fail_log.txt \
	    > $(FLOW_BUILD)/planted/timing_fail.out
	@grep "FAIL core_clk" $(FLOW_BUILD)/planted/timing_fail.out
	@echo "test-flow-checks: a hold violation"
	@! python3 flow/check_timing.py tests/cases/flow/timing_hold.json tests/cases/flow/timing_hold_log.txt \
	    > $(FLOW_BUILD)/planted/timing_hold.out
	@grep "FAIL hold" $(FLOW_BUILD)/planted/timing_hold.out
	@echo "test-flow-checks: a missing report"
	@! python3 flow/check_timing.py $(FLOW_BUILD)/planted/none.json $(FLOW_BUILD)/planted/none.log \
	    > $(FLOW_BUILD)/planted/timing_missing.out 2>&1
	@grep "FAIL cannot read" $(FLOW_BUILD)/planted/timing_missing.out
	@echo "test-flow-checks: every planted fault caught"

# See the input-delay check fail on the packed chip with one RGMII input's
# delay taken out of its I/O cell, and with one FT232H input given the
# other mode's tap count.
.PHONY: test-input-delay-check
test-input-delay-check: $(FLOW_BUILD)/packed.stamp
	@mkdir -p $(FLOW_BUILD)/planted
	@echo "test-input-delay-check: rgmii_rxd[2] without its input delay"
	@python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    cells = list(d['modules'].values())[0]['cells']; \
	    del cells['rgmii_rxd[2]\$$tr_io\$$IOL']['parameters']['DELAY.DEL_VALUE']; \
	    json.dump(d, open(sys.argv[2], 'w'))" $(FLOW_BUILD)/packed.json $(FLOW_BUILD)/planted/no_delay.json
	@! python3 flow/check_io.py $(FLOW_BUILD)/planted/no_delay.json > $(FLOW_BUILD)/planted/no_delay.out
	@grep "FAIL rgmii_rxd\[2\]: input delay 0 taps, expected 39" $(FLOW_BUILD)/planted/no_delay.out
	@echo "test-input-delay-check: ft_rxf_n with the centred delay"
	@python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
	    cells = list(d['modules'].values())[0]['cells']; \
	    cells['ft_rxf_n\$$tr_io\$$IOL']['parameters']['DELAY.DEL_VALUE'] = format(39, '032b'); \
	    json.dump(d, open(sys.argv[2], 'w'))" $(FLOW_BUILD)/packed.json $(FLOW_BUILD)/planted/wrong_delay.json
	@! python3 flow/check_io.py $(FLOW_BUILD)/planted/wrong_delay.json > $(FLOW_BUILD)/planted/wrong_delay.out
	@grep "FAIL ft_rxf_n: input delay 39 taps, expected 59" $(FLOW_BUILD)/planted/wrong_delay.out
	@echo "test-input-delay-check: both planted delays caught"

CI_TARGETS += test-input-delay-check

# See nextpnr report a hold violation and the timing check fail on it. The
# shift register runs on a clock kept off the global network, whose routing
# skew exceeds the data delay of some stages. The same design on a global
# clock must pass, so an empty hold report is seen to mean no violation.
HOLD_BUILD := $(FLOW_BUILD)/hold

.PHONY: test-hold
test-hold:
	@mkdir -p $(HOLD_BUILD)
	@echo "test-hold: synthesizing a 2048-stage shift register"
	@$(YOSYS) -q -p "read_verilog tests/cases/flow/hold_shift.v; synth_ecp5 -top hold_shift -json $(HOLD_BUILD)/hold_shift.json"
	@echo "test-hold: clock on fabric routing, nextpnr must report hold violations"
	@! $(NEXTPNR) $(DEVICE_OPTIONS) --json $(HOLD_BUILD)/hold_shift.json --lpf tests/cases/flow/hold_shift.lpf --no-promote-globals \
	    --seed 1 --report $(HOLD_BUILD)/fabric.json --detailed-timing-report --log $(HOLD_BUILD)/fabric.log --quiet > /dev/null 2>&1
	@grep -m 1 "Hold/min time violations" $(HOLD_BUILD)/fabric.log
	@! python3 flow/check_timing.py $(HOLD_BUILD)/fabric.json $(HOLD_BUILD)/fabric.log --lpf tests/cases/flow/hold_shift.lpf \
	    > $(HOLD_BUILD)/fabric.out
	@grep "FAIL hold" $(HOLD_BUILD)/fabric.out
	@echo "test-hold: clock on the global network, no hold violation"
	@$(NEXTPNR) $(DEVICE_OPTIONS) --json $(HOLD_BUILD)/hold_shift.json --lpf tests/cases/flow/hold_shift.lpf \
	    --seed 1 --report $(HOLD_BUILD)/global.json --detailed-timing-report --log $(HOLD_BUILD)/global.log --quiet
	@python3 flow/check_timing.py $(HOLD_BUILD)/global.json $(HOLD_BUILD)/global.log --lpf tests/cases/flow/hold_shift.lpf \
	    > $(HOLD_BUILD)/global.out || { cat $(HOLD_BUILD)/global.out; exit 1; }
	@grep "^hold: 0 violations" $(HOLD_BUILD)/global.out
	@echo "test-hold: the same report with its clock figure removed"
	@python3 -c "import json, sys; d = json.load(open(sys.argv[1])); d['fmax'] = {'other': d['fmax'].popitem()[1]}; \
	    json.dump(d, open(sys.argv[2], 'w'))" $(HOLD_BUILD)/global.json $(HOLD_BUILD)/no_figure.json
	@! python3 flow/check_timing.py $(HOLD_BUILD)/no_figure.json $(HOLD_BUILD)/global.log > $(HOLD_BUILD)/no_figure.out
	@grep "FAIL clock clk times nets of the design but has no figure" $(HOLD_BUILD)/no_figure.out
	@echo "test-hold: the same run judged against constraints without its clock"
	@grep -v FREQUENCY tests/cases/flow/hold_shift.lpf > $(HOLD_BUILD)/no_frequency.lpf
	@! python3 flow/check_timing.py $(HOLD_BUILD)/global.json $(HOLD_BUILD)/global.log --lpf $(HOLD_BUILD)/no_frequency.lpf \
	    > $(HOLD_BUILD)/no_frequency.out
	@grep "FAIL clk has no frequency in the constraints or among" $(HOLD_BUILD)/no_frequency.out
	@echo "test-hold: the same log cut before routing ends"
	@sed '/Routing complete/,$$d' $(HOLD_BUILD)/global.log > $(HOLD_BUILD)/unrouted.log
	@! python3 flow/check_timing.py $(HOLD_BUILD)/global.json $(HOLD_BUILD)/unrouted.log > $(HOLD_BUILD)/unrouted.out
	@grep "FAIL the log holds no report after routing" $(HOLD_BUILD)/unrouted.out
	@echo "test-hold: passed"

# Place a 32-bit adder under the floorplan. Its carry chain starts and ends
# in cells that nextpnr adds while packing, which only the cluster rule puts
# in the region. With that rule switched off the split check must fail.
FLOORPLAN_BUILD := $(FLOW_BUILD)/floorplan

.PHONY: test-floorplan
test-floorplan:
	@mkdir -p $(FLOORPLAN_BUILD)
	@echo "test-floorplan: placing a carry chain inside the core region"
	@$(YOSYS) -q -p "read_verilog tests/cases/flow/floorplan_case.v; synth_ecp5 -top floorplan_case -json $(FLOORPLAN_BUILD)/case.json"
	@FLOORPLAN_LPF=$(LPF) FLOORPLAN_IODB=$(TRELLIS_IODB) FLOORPLAN_REPORT=$(FLOORPLAN_BUILD)/case_floorplan.json \
	    $(NEXTPNR) $(DEVICE_OPTIONS) --out-of-context --json $(FLOORPLAN_BUILD)/case.json --pre-place flow/floorplan.py \
	    --no-route --seed 1 --write $(FLOORPLAN_BUILD)/case_placed.json --log $(FLOORPLAN_BUILD)/case.log --quiet \
	    > $(FLOORPLAN_BUILD)/case.out 2>&1 || { cat $(FLOORPLAN_BUILD)/case.out; exit 1; }
	@grep "constrained 68 cells to core" $(FLOORPLAN_BUILD)/case.out
	@python3 flow/check_floorplan.py $(FLOORPLAN_BUILD)/case_placed.json $(FLOORPLAN_BUILD)/case_floorplan.json
	@echo "test-floorplan: the same placement against a region that lost its left column"
	@python3 -c "import json, sys; d = json.load(open(sys.argv[1])); r = d['regions']['core']; \
	    r['tile_list'] = [t for t in r['tile_list'] if t[0] != r['x0']]; json.dump(d, open(sys.argv[2], 'w'))" \
	    $(FLOORPLAN_BUILD)/case_floorplan.json $(FLOORPLAN_BUILD)/shrunk_floorplan.json
	@! python3 flow/check_floorplan.py $(FLOORPLAN_BUILD)/case_placed.json $(FLOORPLAN_BUILD)/shrunk_floorplan.json \
	    > $(FLOORPLAN_BUILD)/shrunk.out 2>&1
	@grep "FAIL" $(FLOORPLAN_BUILD)/shrunk.out
	@echo "test-floorplan: the same design grouped by cell name only"
	@! FLOORPLAN_LPF=$(LPF) FLOORPLAN_IODB=$(TRELLIS_IODB) FLOORPLAN_BY_CLUSTER=0 \
	    $(NEXTPNR) $(DEVICE_OPTIONS) --out-of-context --json $(FLOORPLAN_BUILD)/case.json --pre-place flow/floorplan.py \
	    --no-route --seed 1 --log $(FLOORPLAN_BUILD)/split.log --quiet > $(FLOORPLAN_BUILD)/split.out 2>&1
	@grep "FAIL 1 clusters are split" $(FLOORPLAN_BUILD)/split.out
	@echo "test-floorplan: passed"

# Time one unit alone, for example make ooc-lane_phy OOC_FREQ=167.
OOC_FREQ ?= 80
OOC_BUILD := $(FLOW_BUILD)/ooc

ooc-%: $(ECP5_BLACKBOX)
	@mkdir -p $(OOC_BUILD)/$*
	@echo "ooc-$*: yosys, then nextpnr --out-of-context at $(OOC_FREQ) MHz"
	@printf '%s\n' $(FPGA_LIB) $(CORE_SOURCES) $(STANDIN_SOURCES) > $(OOC_BUILD)/$*/sources.txt
	@FLOW_BUILD=$(OOC_BUILD)/$* TOP=$* $(YOSYS) -q -l $(OOC_BUILD)/$*/synth.log -c flow/synth.tcl > /dev/null \
	    || { tail -30 $(OOC_BUILD)/$*/synth.log; exit 1; }
	@$(NEXTPNR) $(DEVICE_OPTIONS) --out-of-context --freq $(OOC_FREQ) --placer static --seed $(SEED) \
	    --json $(OOC_BUILD)/$*/$*.json --report $(OOC_BUILD)/$*/report.json \
	    --log $(OOC_BUILD)/$*/pnr.log --quiet || { tail -30 $(OOC_BUILD)/$*/pnr.log; exit 1; }
	@python3 flow/check_timing.py $(OOC_BUILD)/$*/report.json $(OOC_BUILD)/$*/pnr.log

CI_TARGETS += test-flow-checks test-hold test-floorplan lint test-top synth pack
RELEASE_TARGETS += pnr pnr-seeds
