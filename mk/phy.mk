# Lane PHY lint, smoke testbench and out-of-context build

PHY_BUILD := $(BUILD)/phy
PHY_RTL := rtl/core/lane_phy.v $(sort $(wildcard rtl/core/phy_*.v))
PHY_TB := tb/unit/phy/tb_lane_phy.v tb/unit/phy/phy_line_model.v
PHY_SEEDS ?= 7 11 23
PHY_OOC_MHZ ?= 167
PHY_OOC_SEED ?= 1

.PHONY: phy-lint phy-smoke phy-ooc
CI_TARGETS += phy-lint phy-smoke
RELEASE_TARGETS += phy-ooc

phy-lint:
	@echo "phy-lint: lane_phy and submodules"
	@$(VERILATOR) --lint-only -Wall --top-module lane_phy $(PHY_RTL)
	@echo "phy-lint: passed"

# Check the code tables, then run the two-PHY bench on each seed.
phy-smoke:
	@mkdir -p $(PHY_BUILD)
	@echo "phy-smoke: code tables"
	@$(IVERILOG) -g2012 -o $(PHY_BUILD)/code tb/unit/phy/tb_phy_code.v rtl/core/phy_encode_table.v rtl/core/phy_encode_disparity.v \
	    rtl/core/phy_decoder.v rtl/core/phy_crc8.v
	@$(VVP) -n $(PHY_BUILD)/code > $(PHY_BUILD)/code.log || { cat $(PHY_BUILD)/code.log; exit 1; }
	@grep -q '^PASS' $(PHY_BUILD)/code.log || { cat $(PHY_BUILD)/code.log; exit 1; }
	@grep '^phy-code\|^PASS' $(PHY_BUILD)/code.log
	@echo "phy-smoke: building the bench with Verilator"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_lane_phy \
	    -Mdir $(PHY_BUILD)/bench -o tb_lane_phy $(PHY_TB) $(PHY_RTL) > $(PHY_BUILD)/bench_build.log 2>&1 || \
	    { tail -30 $(PHY_BUILD)/bench_build.log; exit 1; }
	@set -e; for seed in $(PHY_SEEDS); do \
	    echo "phy-smoke: seed $$seed"; \
	    timeout 120 $(PHY_BUILD)/bench/tb_lane_phy +seed=$$seed > $(PHY_BUILD)/smoke_$$seed.log 2>&1 || \
	        { tail -30 $(PHY_BUILD)/smoke_$$seed.log; exit 1; }; \
	    grep '^phy-smoke:' $(PHY_BUILD)/smoke_$$seed.log | grep -v '^phy-smoke: drift [0-9]' || true; \
	    grep -q '^PASS' $(PHY_BUILD)/smoke_$$seed.log || { grep 'FAIL' $(PHY_BUILD)/smoke_$$seed.log | head -20; exit 1; }; \
	done
	@echo "phy-smoke: passed"

# Synthesize lane_phy alone and place and route it out of context at a third above the lane clock.
phy-ooc:
	@mkdir -p $(PHY_BUILD)
	@echo "phy-ooc: yosys synth_ecp5"
	@yosys -q -l $(PHY_BUILD)/ooc_synth.log -p "read_verilog $(PHY_RTL); synth_ecp5 -nowidelut -top lane_phy \
	    -json $(PHY_BUILD)/lane_phy.json; tee -o $(PHY_BUILD)/ooc_stat.txt stat"
	@echo "phy-ooc: nextpnr-ecp5 at $(PHY_OOC_MHZ) MHz"
	@nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq $(PHY_OOC_MHZ) \
	    --seed $(PHY_OOC_SEED) --json $(PHY_BUILD)/lane_phy.json --report $(PHY_BUILD)/ooc_report.json \
	    -l $(PHY_BUILD)/ooc_pnr.log > /dev/null 2>&1 || { tail -30 $(PHY_BUILD)/ooc_pnr.log; exit 1; }
	@grep -q 'Max frequency for clock' $(PHY_BUILD)/ooc_pnr.log || { echo "phy-ooc: no Fmax in the report"; exit 1; }
	@grep 'Max frequency for clock' $(PHY_BUILD)/ooc_pnr.log | tail -1
	@grep -E 'Total LUT4s|logic LUTs|carry LUTs|Total DFFs' $(PHY_BUILD)/ooc_pnr.log || \
	    { echo "phy-ooc: no utilisation in the nextpnr report"; exit 1; }
	@grep 'Max frequency for clock' $(PHY_BUILD)/ooc_pnr.log | tail -1 | \
	    awk -v target=$(PHY_OOC_MHZ) '{ for (i = 1; i <= NF; i++) if ($$i == "MHz") { fmax = $$(i - 1); break } } \
	        END { if (fmax + 0 < target) { print "phy-ooc: Fmax " fmax " MHz below " target " MHz"; exit 1 } \
	              else print "phy-ooc: Fmax " fmax " MHz meets " target " MHz" }'
