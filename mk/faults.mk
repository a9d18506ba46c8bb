# Device settings and planted faults

.PHONY: check-flow planted-faults

# Check the device the flow targets
check-flow:
	@echo "check-flow: device options of the full-chip flow"
	@echo "check-flow: DEVICE_OPTIONS = $(DEVICE_OPTIONS)"
	@test "$(DEVICE_OPTIONS)" = "--85k --package CABGA554 --speed 8" || { echo "check-flow: FAIL device is not LFE5U-85F speed 8 CABGA554"; exit 1; }
	@echo "check-flow: passed"

# Plant the drawn faults in copies and require a check to catch each
planted-faults:
	@python3 flow/plant_faults.py run --jobs 4 --build $(BUILD)

CI_TARGETS += check-flow planted-faults

.PHONY: check-clocks check-pll-clocks test-clock-check
CLOCK_BUILD = $(FLOW_BUILD)/clocks

# Hold the clocks of the pin plan and of the committed constraints to the
# specification, then see the check fail on a halved reference clock.
check-clocks:
	@mkdir -p $(CLOCK_BUILD)
	@echo "check-clocks: constraints generated from the pin plan, and $(LPF)"
	@python3 flow/pinplan.py --database $(TRELLIS_IODB) --lpf $(CLOCK_BUILD)/hub_top.lpf --doc $(CLOCK_BUILD)/pins.rst \
	    > $(CLOCK_BUILD)/pinplan.out || { cat $(CLOCK_BUILD)/pinplan.out; exit 1; }
	@python3 flow/check_clocks.py --lpf $(CLOCK_BUILD)/hub_top.lpf --lpf $(LPF)
	@echo "check-clocks: the generated constraints with the reference clock at 62.5 MHz"
	@sed 's/^FREQUENCY PORT "ref_clk_p" 125 MHZ;/FREQUENCY PORT "ref_clk_p" 62.5 MHZ;/' $(CLOCK_BUILD)/hub_top.lpf \
	    > $(CLOCK_BUILD)/halved.lpf
	@! python3 flow/check_clocks.py --lpf $(CLOCK_BUILD)/halved.lpf > $(CLOCK_BUILD)/halved.out
	@grep "FAIL .*ref_clk_p is constrained to 62.5 MHz, the specification's ref_clk is 125 MHz" $(CLOCK_BUILD)/halved.out
	@echo "check-clocks: passed"

# Hold the clocks that nextpnr derives from the synthesized PLLs to the
# specification, then see the check fail on a core clock of 30 MHz.
check-pll-clocks: pack
	@mkdir -p $(CLOCK_BUILD)
	@echo "check-pll-clocks: clocks derived while packing"
	@python3 flow/check_clocks.py --lpf $(LPF) --log $(FLOW_BUILD)/pack.log
	@echo "check-pll-clocks: the same log with the core clock derived at 30 MHz"
	@sed 's/Derived frequency constraint of 60.0 MHz for net core_clk$$/Derived frequency constraint of 30.0 MHz for net core_clk/' \
	    $(FLOW_BUILD)/pack.log > $(CLOCK_BUILD)/pack_halved.log
	@! python3 flow/check_clocks.py --log $(CLOCK_BUILD)/pack_halved.log > $(CLOCK_BUILD)/pack_halved.out
	@grep "FAIL .*core_clk is constrained to 30 MHz, the specification's core_clk is 60 MHz" $(CLOCK_BUILD)/pack_halved.out
	@echo "check-pll-clocks: passed"

# A routed report met against a reference clock of 62.5 MHz passes the plain
# timing check, and must fail once the clocks are held to the specification.
# Four seeds then pass the release rule only with the committed one met.
test-clock-check:
	@mkdir -p $(CLOCK_BUILD)/seeds
	@echo "test-clock-check: a routed report on the specification's clocks"
	@python3 flow/check_timing.py tests/cases/flow/timing_spec.json tests/cases/flow/timing_spec_log.txt \
	    --lpf $(LPF) --clocks flow/clocks.tsv > $(CLOCK_BUILD)/spec.out || { cat $(CLOCK_BUILD)/spec.out; exit 1; }
	@echo "test-clock-check: the same run with its PLL clocks derived from 62.5 MHz"
	@python3 flow/check_timing.py tests/cases/flow/timing_halved.json tests/cases/flow/timing_halved_log.txt \
	    > $(CLOCK_BUILD)/halved_plain.out || { cat $(CLOCK_BUILD)/halved_plain.out; exit 1; }
	@! python3 flow/check_timing.py tests/cases/flow/timing_halved.json tests/cases/flow/timing_halved_log.txt \
	    --clocks flow/clocks.tsv > $(CLOCK_BUILD)/halved.out
	@grep "FAIL .*core_clk is constrained to 30 MHz, the specification's core_clk is 60 MHz" $(CLOCK_BUILD)/halved.out
	@echo "test-clock-check: seeds 1 and 4 on the specification's clocks, 2 and 3 halved"
	@for seed in 1 2 3 4; do mkdir -p $(CLOCK_BUILD)/seeds/seed$$seed; \
	    case $$seed in 1|4) kind=spec ;; *) kind=halved ;; esac; \
	    cp tests/cases/flow/timing_$$kind.json $(CLOCK_BUILD)/seeds/seed$$seed/report.json; \
	    cp tests/cases/flow/timing_$${kind}_log.txt $(CLOCK_BUILD)/seeds/seed$$seed/pnr.log; done
	@python3 flow/pnr_summary.py $(CLOCK_BUILD)/seeds 1 2 3 4 --committed 1 > $(CLOCK_BUILD)/seeds_1.out \
	    || { cat $(CLOCK_BUILD)/seeds_1.out; exit 1; }
	@grep "seeds meeting every clock, hold and crossing: 1 4 of 1 2 3 4" $(CLOCK_BUILD)/seeds_1.out
	@! python3 flow/pnr_summary.py $(CLOCK_BUILD)/seeds 1 2 3 4 --committed 2 > $(CLOCK_BUILD)/seeds_2.out
	@grep "FAIL the committed seed 2 misses" $(CLOCK_BUILD)/seeds_2.out
	@! python3 flow/pnr_summary.py $(CLOCK_BUILD)/seeds 1 2 3 --committed 1 > $(CLOCK_BUILD)/seeds_3.out
	@grep "FAIL no seed besides the committed one" $(CLOCK_BUILD)/seeds_3.out
	@echo "test-clock-check: passed"

CI_TARGETS += check-clocks check-pll-clocks test-clock-check

.PHONY: check-crossings test-crossing-check

# Judge every crossing of the routed run against its listed bound
check-crossings: pnr
	@python3 flow/check_crossings.py $(PNR_BUILD)/report.json flow/crossings.tsv

# Show the crossing check failing on a skewed and an unlisted crossing
test-crossing-check:
	@mkdir -p $(BUILD)/faults
	@echo "test-crossing-check: a skewed Gray pointer and an unlisted crossing"
	@! python3 flow/check_crossings.py tests/cases/flow/crossing_planted.json flow/crossings.tsv > $(BUILD)/faults/crossing_planted.out
	@grep -q "over 8.0 ns" $(BUILD)/faults/crossing_planted.out
	@grep -q "unlisted crossing core_clk -> lane_clk\[0\] from core.ports\[\*\].debug_shadow" $(BUILD)/faults/crossing_planted.out
	@grep -q "within" $(BUILD)/faults/crossing_planted.out
	@echo "test-crossing-check: both planted crossings caught"

CI_TARGETS += test-crossing-check
RELEASE_TARGETS += check-crossings
