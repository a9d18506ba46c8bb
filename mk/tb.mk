# Pin-level testbench
TB_BUILD := $(BUILD)/tb
TB_VERILATOR := verilator --binary --timing -j 2 -Wall -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
	-Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PROCASSINIT -Wno-ZERODLY -Wno-MULTITOP -Itb
TB_LOOPBACK_SOURCES := tb/loopback_tb.sv tb/far_end.sv tb/far_end_code.sv

.PHONY: tb-loopback tb-loopback-planted tb-loopback-icarus tb-gbe-phy tb-short tb-full tb-four-state \
	tb-models-planted

$(TB_BUILD)/loopback/loopback_tb: $(TB_LOOPBACK_SOURCES)
	@echo "tb: building the loopback bench"
	@mkdir -p $(TB_BUILD)/loopback
	$(TB_VERILATOR) --top-module loopback_tb tb/loopback_tb.sv tb/far_end.sv \
		--Mdir $(TB_BUILD)/loopback/obj -o ../loopback_tb > $(TB_BUILD)/loopback/build.log 2>&1 \
		|| { tail -20 $(TB_BUILD)/loopback/build.log; exit 1; }

tb-loopback: $(TB_BUILD)/loopback/loopback_tb
	python3 tb/loopback.py --binary $(TB_BUILD)/loopback/loopback_tb --work $(TB_BUILD)/loopback

tb-loopback-planted:
	python3 tb/loopback_planted.py $(TB_BUILD)/planted

$(TB_BUILD)/icarus/loopback.vvp: $(TB_LOOPBACK_SOURCES)
	@mkdir -p $(TB_BUILD)/icarus
	iverilog -g2012 -Itb -s loopback_tb -o $@ tb/loopback_tb.sv tb/far_end.sv

tb-loopback-icarus: $(TB_BUILD)/icarus/loopback.vvp
	python3 tb/loopback.py --binary "vvp -n $<" --work $(TB_BUILD)/icarus

TB_GBE_SOURCES := tb/gbe_phy_tb.sv tb/rgmii_phy.sv $(wildcard rtl/core/gbe_*.v rtl/core/lib/*.v) \
	sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v

$(TB_BUILD)/gbe/gbe_phy_tb: $(TB_GBE_SOURCES)
	@echo "tb: building the PHY model bench"
	@mkdir -p $(TB_BUILD)/gbe
	$(TB_VERILATOR) --top-module gbe_phy_tb $(TB_GBE_SOURCES) --Mdir $(TB_BUILD)/gbe/obj -o ../gbe_phy_tb \
		> $(TB_BUILD)/gbe/build.log 2>&1 || { tail -20 $(TB_BUILD)/gbe/build.log; exit 1; }

tb-gbe-phy: $(TB_BUILD)/gbe/gbe_phy_tb
	python3 tb/gbe_phy.py $(TB_BUILD)/gbe/gbe_phy_tb $(TB_BUILD)/gbe/stim.txt

tb-models-planted:
	python3 tb/models_planted.py $(TB_BUILD)/models

tb-short:
	python3 tb/run_case.py --build $(TB_BUILD)/hub --jobs 4 --length short --known-misses tests/cases/known_misses.txt

tb-full:
	python3 tb/run_case.py --build $(TB_BUILD)/hub --jobs 2 --length full

tb-four-state:
	python3 tb/run_case.py --build $(TB_BUILD)/icarus-hub --simulator icarus --case twelve_ports_short

CI_TARGETS += tb-loopback tb-loopback-planted tb-gbe-phy tb-models-planted tb-short
RELEASE_TARGETS += tb-full tb-loopback-icarus tb-four-state
