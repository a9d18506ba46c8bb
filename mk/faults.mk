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
	@python3 flow/plant_faults.py run --jobs 4

CI_TARGETS += check-flow planted-faults

.PHONY: check-crossings test-crossing-check

# Judge every routed crossing against its listed bound
check-crossings:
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
