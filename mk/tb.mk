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

# Slow-control broadcast time against its size
RELEASE_TARGETS += broadcast-times
BROADCAST_SIZES ?= 20 62 84 150 300 400
BROADCAST_BUILD ?= $(TB_BUILD)/broadcast-times
BROADCAST_DESIGN ?= .
BROADCAST_JOBS ?= 3

.PHONY: broadcast-times
broadcast-times:
	@rm -f $(BROADCAST_SIZES:%=$(BROADCAST_BUILD)/slow_control_broadcast_time_%/reply_times.txt)
	@status=0; \
	python3 tb/run_case.py --build $(BROADCAST_BUILD) --design $(BROADCAST_DESIGN) --jobs $(BROADCAST_JOBS) \
		$(BROADCAST_SIZES:%=--case slow_control_broadcast_time_%) || status=1; \
	echo "broadcast-times: us from the request's HDR leaving the uplink's far end, design $(BROADCAST_DESIGN)"; \
	printf "%5s %8s %7s %8s %15s %8s %8s\n" n request answer "port 1" "to last TRM" "to HDR" total; \
	for size in $(BROADCAST_SIZES); do \
		line=$$(grep -s "^steps accesses=$$size " \
			$(BROADCAST_BUILD)/slow_control_broadcast_time_$$size/reply_times.txt); \
		if [ -z "$$line" ]; then echo "$$size: no times"; status=1; continue; fi; \
		echo "$$line" | awk '{ for (i = 2; i <= NF; i++) { split($$i, pair, "="); v[pair[1]] = pair[2] } \
			good = v["answer_min"] >= 1995 && v["answer_max"] <= 2005; \
			printf "%5d %8.2f %7.2f %8.2f %8.2f (p%2d) %8.2f %8.2f%s\n", v["accesses"], v["request"] / 1000, \
				v["answer_max"] / 1000, v["first_reply"] / 1000, v["first_to_last"] / 1000, v["last_port"], \
				v["last_to_merged"] / 1000, v["total"] / 1000, good ? "" : "  answer not 2.00 us"; \
			exit !good }' || status=1; \
	done; \
	exit $$status
