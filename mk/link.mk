# Link layer lint, smoke testbench and out-of-context build

LINK_BUILD := $(BUILD)/link
LINK_RTL := rtl/core/link_layer.v $(sort $(wildcard rtl/core/link_*.v))
LINK_RTL := $(sort $(LINK_RTL))
LINK_CORE_LIB := rtl/core/lib/lib_fifo_dc.v rtl/core/lib/lib_sram_sdp.v rtl/core/lib/lib_sram_dc.v \
    rtl/core/lib/lib_sync.v rtl/core/lib/lib_reset_sync.v
LINK_FPGA_LIB := rtl/fpga/lib/lib_fifo_dc.v rtl/fpga/lib/lib_sram_sdp.v rtl/fpga/lib/lib_sram_dc.v \
    rtl/fpga/lib/lib_sync.v rtl/fpga/lib/lib_reset_sync.v
LINK_TB := tb/unit/link/tb_link_smoke.v tb/unit/link/link_phy_standin.v
LINK_SEEDS ?= 1 2 3
LINK_LANE_MHZ ?= 167
LINK_CORE_MHZ ?= 80
LINK_OOC_SEED ?= 1

.PHONY: link-lint link-smoke link-ooc link-region-queue
CI_TARGETS += link-lint link-smoke link-region-queue
RELEASE_TARGETS += link-ooc

link-lint:
	@echo "link-lint: link_layer and submodules with the library cells"
	@$(VERILATOR) --lint-only -Wall --top-module link_layer $(LINK_RTL) $(LINK_CORE_LIB)
	@$(VERILATOR) --lint-only -Wall -GREADOUT_DEPTH_LOG2=8 --top-module link_layer $(LINK_RTL) $(LINK_CORE_LIB)
	@echo "link-lint: passed"

# Two link layers back to back through a slot-level stand-in for the PHY.
link-smoke:
	@mkdir -p $(LINK_BUILD)
	@echo "link-smoke: building the bench with Icarus"
	@$(IVERILOG) -g2012 -o $(LINK_BUILD)/smoke $(LINK_TB) $(LINK_RTL) $(LINK_CORE_LIB)
	@set -e; for seed in $(LINK_SEEDS); do \
	    echo "link-smoke: seed $$seed"; \
	    timeout 900 $(VVP) -n $(LINK_BUILD)/smoke +seed=$$seed > $(LINK_BUILD)/smoke_$$seed.log 2>&1 || \
	        { tail -30 $(LINK_BUILD)/smoke_$$seed.log; exit 1; }; \
	    grep '^link-smoke:' $(LINK_BUILD)/smoke_$$seed.log || true; \
	    grep -q '^PASS' $(LINK_BUILD)/smoke_$$seed.log || { grep 'FAIL' $(LINK_BUILD)/smoke_$$seed.log | head -20; exit 1; }; \
	done
	@echo "link-smoke: passed"

# Synthesize link_layer alone on the FPGA cells and place and route it out of
# context with the lane and core clocks a third above their rates.
link-ooc:
	@mkdir -p $(LINK_BUILD)
	@echo "link-ooc: yosys synth_ecp5"
	@$(YOSYS) -q -l $(LINK_BUILD)/ooc_synth.log -p "read_verilog $(LINK_RTL) $(LINK_FPGA_LIB); \
	    synth_ecp5 -nowidelut -top link_layer -json $(LINK_BUILD)/link_layer.json; tee -o $(LINK_BUILD)/ooc_stat.txt stat"
	@printf 'ctx.addClock("lane_clk", %s)\nctx.addClock("core_clk", %s)\n' $(LINK_LANE_MHZ) $(LINK_CORE_MHZ) > $(LINK_BUILD)/clocks.py
	@echo "link-ooc: nextpnr-ecp5, lane_clk $(LINK_LANE_MHZ) MHz, core_clk $(LINK_CORE_MHZ) MHz"
	@status=0; $(NEXTPNR_ECP5) --85k --package CABGA554 --speed 8 --out-of-context --pre-pack $(LINK_BUILD)/clocks.py \
	    --seed $(LINK_OOC_SEED) --json $(LINK_BUILD)/link_layer.json --report $(LINK_BUILD)/ooc_report.json \
	    -l $(LINK_BUILD)/ooc_pnr.log > /dev/null 2>&1 || status=$$?; \
	    grep -q 'Max frequency for clock' $(LINK_BUILD)/ooc_pnr.log || { tail -30 $(LINK_BUILD)/ooc_pnr.log; exit 1; }; \
	    [ $$status -eq 0 ] || echo "link-ooc: nextpnr failed timing, figures follow"
	@grep -E 'Total LUT4s|Total DFFs|DP16KD' $(LINK_BUILD)/ooc_pnr.log | head -3
	@set -e; for clock in lane_clk:$(LINK_LANE_MHZ) core_clk:$(LINK_CORE_MHZ); do \
	    name=$${clock%%:*}; target=$${clock#*:}; \
	    line=$$(grep "Max frequency for clock '$$name'" $(LINK_BUILD)/ooc_pnr.log | tail -1); \
	    [ -n "$$line" ] || { echo "link-ooc: no Fmax for $$name in the report"; exit 1; }; \
	    echo "$$line"; \
	    echo "$$line" | awk -v target=$$target -v name=$$name \
	        '{ for (i = 1; i <= NF; i++) if ($$i == "MHz") { fmax = $$(i - 1); break } } \
	         END { if (fmax + 0 < target) { print "link-ooc: " name " Fmax " fmax " MHz below " target " MHz"; exit 1 } \
	               else print "link-ooc: " name " Fmax " fmax " MHz meets " target " MHz" }'; \
	done

# Region queue alone at three clock ratios, then with each planted fault,
# which the bench must catch.
LINK_QUEUE_SOURCES := rtl/core/lib/lib_sram_dc.v rtl/core/lib/lib_sync.v rtl/core/lib/lib_reset_sync.v
LINK_QUEUE_RATIOS := 16.667:8.0 8.0:16.667 7.1:13.3
LINK_QUEUE_PLANTS := "if (offered[s]) begin@if (wr_valid[s]) begin" \
    "assign fetch[r] = wanted[r] & ~wanted_before[r];@assign fetch[r] = wanted[r];" \
    "wr_ready[r] = wr_side_rst_n & wr_room[r] & ~write_before[r];@wr_ready[r] = wr_side_rst_n & wr_room[r];"

link-region-queue:
	@mkdir -p $(LINK_BUILD)/queue
	@set -e; for ratio in $(LINK_QUEUE_RATIOS); do \
	    echo "link-region-queue: write period $${ratio%%:*} ns, read period $${ratio#*:} ns"; \
	    $(IVERILOG) -g2012 -o $(LINK_BUILD)/queue/bench -P tb_link_region_queue.WR_PERIOD=$${ratio%%:*} \
	        -P tb_link_region_queue.RD_PERIOD=$${ratio#*:} tb/unit/link/tb_link_region_queue.v \
	        rtl/core/link_region_queue.v $(LINK_QUEUE_SOURCES); \
	    $(VVP) -n $(LINK_BUILD)/queue/bench > $(LINK_BUILD)/queue/bench.log; \
	    grep '^link-region-queue: [0-9]' $(LINK_BUILD)/queue/bench.log; \
	    grep -q '^PASS' $(LINK_BUILD)/queue/bench.log || { grep FAIL $(LINK_BUILD)/queue/bench.log | head; exit 1; }; \
	done
	@set -e; for plant in $(LINK_QUEUE_PLANTS); do \
	    original=$${plant%%@*}; planted=$${plant#*@}; \
	    echo "link-region-queue: planted '$$planted'"; \
	    python3 -c "import sys; s = open(sys.argv[1]).read(); assert s.count(sys.argv[2]) == 1, 'pattern not found once'; \
	        open(sys.argv[4], 'w').write(s.replace(sys.argv[2], sys.argv[3]))" \
	        rtl/core/link_region_queue.v "$$original" "$$planted" $(LINK_BUILD)/queue/planted.v; \
	    $(IVERILOG) -g2012 -o $(LINK_BUILD)/queue/planted tb/unit/link/tb_link_region_queue.v \
	        $(LINK_BUILD)/queue/planted.v $(LINK_QUEUE_SOURCES); \
	    timeout 300 $(VVP) -n $(LINK_BUILD)/queue/planted > $(LINK_BUILD)/queue/planted.log || true; \
	    if grep -q '^PASS' $(LINK_BUILD)/queue/planted.log; then echo "link-region-queue: planted fault not caught"; exit 1; fi; \
	    grep -m 1 FAIL $(LINK_BUILD)/queue/planted.log; \
	done
	@echo "link-region-queue: passed, every planted fault caught"
