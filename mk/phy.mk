# Lane PHY lint, smoke testbench and out-of-context build

PHY_BUILD := $(BUILD)/phy
PHY_RTL := rtl/core/lane_phy.v $(sort $(wildcard rtl/core/phy_*.v))
PHY_TB := tb/unit/phy/tb_lane_phy.v tb/unit/phy/phy_line_model.v tb/unit/phy/phy_assert.v
PHY_IO_TB := tb/unit/phy/tb_lane_phy_io.v sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v sim/ecp5/ODDRX2F.v \
    sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v tb/unit/phy/phy_assert.v
PHY_RESET_TB := tb/unit/phy/tb_phy_reset.v tb/unit/phy/phy_assert.v
# Benches pass with listed assertion misses only, and every assertion must be checked in some run
PHY_VERDICT := python3 tb/unit/phy/phy_assert_check.py verdict --misses tb/unit/phy/phy_assert_misses.txt
PHY_COVERAGE := python3 tb/unit/phy/phy_assert_check.py coverage --misses tb/unit/phy/phy_assert_misses.txt
# Wire phase, drift in ps per us, microseconds of traffic, the wraps each run must show, and sets only
# during the eye search, where a comma can fall between a step and the count
PHY_IO_RUNS := "+phase=700 +drift=-1 +run=300 +up=1" "+phase=2575 +drift=1.25 +run=900 +down=1" \
    "+phase=0 +drift=1 +run=300" "+phase=75 +drift=1 +run=100 +idle_search" \
    "+phase=350 +drift=-1 +run=100 +idle_search" "+phase=900 +drift=1 +run=100 +idle_search" \
    "+phase=1725 +drift=-1 +run=100 +idle_search"
PHY_SEEDS ?= 7 11 23
PHY_OOC_MHZ ?= 167
PHY_OOC_SEED ?= 1
PHY_OOC_SEEDS ?= 1 2 3 4

.PHONY: phy-lint phy-smoke phy-ooc phy-ooc-seeds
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
	@echo "phy-smoke: four-state reset check"
	@$(IVERILOG) -g2012 -Itb/unit/phy -o $(PHY_BUILD)/reset $(PHY_RESET_TB) $(PHY_RTL)
	@$(VVP) -n $(PHY_BUILD)/reset > $(PHY_BUILD)/reset.log || { cat $(PHY_BUILD)/reset.log; exit 1; }
	@grep -q '^PASS' $(PHY_BUILD)/reset.log || { cat $(PHY_BUILD)/reset.log; exit 1; }
	@grep '^PASS' $(PHY_BUILD)/reset.log
	@$(VVP) -n $(PHY_BUILD)/reset +plant > $(PHY_BUILD)/reset_plant.log 2>&1 || true
	@grep -q '^FAILED' $(PHY_BUILD)/reset_plant.log || { echo "phy-smoke: unknown set data after lock not seen"; exit 1; }
	@echo "phy-smoke: unknown set data after lock was seen at tx_bits"
	@echo "phy-smoke: four-state eye search on a dead line"
	@$(VVP) -n $(PHY_BUILD)/reset +dead_line > $(PHY_BUILD)/reset_dead.log || { cat $(PHY_BUILD)/reset_dead.log; exit 1; }
	@$(PHY_VERDICT) $(PHY_BUILD)/reset_dead.log | sed 's/^/phy-smoke: /'; exit $${PIPESTATUS[0]}
	@echo "phy-smoke: building the bench with Verilator"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_lane_phy -Itb/unit/phy \
	    -Mdir $(PHY_BUILD)/bench -o tb_lane_phy $(PHY_TB) $(PHY_RTL) > $(PHY_BUILD)/bench_build.log 2>&1 || \
	    { tail -30 $(PHY_BUILD)/bench_build.log; exit 1; }
	@set -e; for seed in $(PHY_SEEDS); do \
	    echo "phy-smoke: seed $$seed"; \
	    timeout 120 $(PHY_BUILD)/bench/tb_lane_phy +seed=$$seed > $(PHY_BUILD)/smoke_$$seed.log 2>&1 || \
	        { tail -30 $(PHY_BUILD)/smoke_$$seed.log; exit 1; }; \
	    grep '^phy-smoke:' $(PHY_BUILD)/smoke_$$seed.log | grep -v '^phy-smoke: drift [0-9]' || true; \
	    $(PHY_VERDICT) $(PHY_BUILD)/smoke_$$seed.log > $(PHY_BUILD)/smoke_$$seed.verdict || \
	        { grep 'FAIL' $(PHY_BUILD)/smoke_$$seed.log | head -20; exit 1; }; \
	    grep '^MISS' $(PHY_BUILD)/smoke_$$seed.verdict | sed 's/^/phy-smoke: /' || true; \
	done
	@echo "phy-smoke: building the bench through the ECP5 lane cells"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_lane_phy_io -Itb/unit/phy \
	    -Mdir $(PHY_BUILD)/io -o tb_lane_phy_io $(PHY_IO_TB) $(PHY_RTL) > $(PHY_BUILD)/io_build.log 2>&1 || \
	    { tail -30 $(PHY_BUILD)/io_build.log; exit 1; }
	@rm -f $(PHY_BUILD)/io_[0-9]*.log
	@set -e; number=0; for run in $(PHY_IO_RUNS); do \
	    number=$$((number + 1)); \
	    echo "phy-smoke: lane cells $$run"; \
	    timeout 120 $(PHY_BUILD)/io/tb_lane_phy_io $$run > $(PHY_BUILD)/io_$$number.log 2>&1 || \
	        { tail -30 $(PHY_BUILD)/io_$$number.log; exit 1; }; \
	    grep '^phy-io: locked' $(PHY_BUILD)/io_$$number.log; \
	    grep '^phy-io: [0-9]* us' $(PHY_BUILD)/io_$$number.log | tail -1; \
	    $(PHY_VERDICT) $(PHY_BUILD)/io_$$number.log > $(PHY_BUILD)/io_$$number.verdict || \
	        { grep 'FAIL' $(PHY_BUILD)/io_$$number.log | head -20; exit 1; }; \
	    grep '^MISS' $(PHY_BUILD)/io_$$number.verdict | sed 's/^/phy-smoke: /' || true; \
	done
	@echo "phy-smoke: look-ahead assertions over every run"
	@$(PHY_COVERAGE) --name phy-smoke $(PHY_BUILD)/reset.log $(PHY_BUILD)/reset_dead.log \
	    $(foreach seed,$(PHY_SEEDS),$(PHY_BUILD)/smoke_$(seed).log) $(PHY_BUILD)/io_[0-9]*.log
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
	    --detailed-timing-report -l $(PHY_BUILD)/ooc_pnr.log > /dev/null 2>&1 || { tail -30 $(PHY_BUILD)/ooc_pnr.log; exit 1; }
	@grep -q 'Max frequency for clock' $(PHY_BUILD)/ooc_pnr.log || { echo "phy-ooc: no Fmax in the report"; exit 1; }
	@grep 'Max frequency for clock' $(PHY_BUILD)/ooc_pnr.log | tail -1
	@grep -E 'Total LUT4s|logic LUTs|carry LUTs|Total DFFs' $(PHY_BUILD)/ooc_pnr.log || \
	    { echo "phy-ooc: no utilisation in the nextpnr report"; exit 1; }
	@grep 'Max frequency for clock' $(PHY_BUILD)/ooc_pnr.log | tail -1 | \
	    awk -v target=$(PHY_OOC_MHZ) '{ for (i = 1; i <= NF; i++) if ($$i == "MHz") { fmax = $$(i - 1); break } } \
	        END { if (fmax + 0 < target) { print "phy-ooc: Fmax " fmax " MHz below " target " MHz"; exit 1 } \
	              else print "phy-ooc: Fmax " fmax " MHz meets " target " MHz" }'

# Run phy-ooc once per seed, each in its own folder, and fail if any seed misses the target.
phy-ooc-seeds:
	@set -e; for seed in $(PHY_OOC_SEEDS); do \
	    echo "phy-ooc-seeds: seed $$seed"; \
	    $(MAKE) --no-print-directory phy-ooc PHY_BUILD=$(PHY_BUILD)/s$$seed PHY_OOC_SEED=$$seed; \
	done

# Plant one fault at a time in a copy of the PHY and require phy-smoke's checks to catch each.
PHY_MUTANTS := \
    "phy_crc8.v@8'h07 : @8'h05 : @CRC polynomial" \
    "phy_encode_table.v@six_negative = 6'b101001;@six_negative = 6'b101010;@5b/6b table entry" \
    "phy_lock.v@10'd3 - DELAY_LATENCY@10'd6 - DELAY_LATENCY@probe three cycles late" \
    "phy_lock.v@slip_skip <= mode == MODE_WRAP_UP;@slip_skip <= 1'b0;@no slip at an upward wrap" \
    "phy_lock.v@LOCK_TIMEOUT = 850@LOCK_TIMEOUT = 1000@lock timeout of 8 us" \
    "phy_rx_slot.v@wire copy_match = (byte_late == ~data[39:32]);@wire copy_match = 1'b1;@no inverted-copy check" \
    "phy_tx.v@set_due = packets_since_set >= 4'd8;@set_due = packets_since_set >= 4'd9;@set cadence of nine" \
    "phy_tx.v@((set_due || tx_os_urgent) && !trigger_waiting)@(set_due || tx_os_urgent)@trigger behind a due set" \
    "phy_tx.v@((set_due || tx_os_urgent) && @((set_due) && @urgent set ignored" \
    "phy_tx.v@            buffer <= 14'd0;@@transmit buffer without reset" \
    "phy_rx_align.v@({4{set_overdue}} & ~place_hit)@(~place_hit)@realign at every comma away from the slot start" \
    "phy_rx_slot.v@(!locked || !in_slot || index_first || realign_late)@(1'b1)@slot restart at every comma" \
    "phy_rx_align.v@({4{!align_keep}} | candidate_hit | @({4{!align_keep}} | @no realignment on a repeated comma" \
    "phy_lock.v@set_overdue <= rx_locked && (set_timer >= REALIGN_LIMIT);@set_overdue <= 1'b0;@no realignment when sets are overdue" \
    "phy_rx_align.v@!emit_ahead && index_next == 4'd0 && !comma_take@!emit_ahead && !comma_take@slot index ignored for a comma in place" \
    "phy_lock.v@if (idle_first_copy && !set_overdue) begin@if (idle_first_copy) begin@idle set probed while sets are overdue" \
    "phy_lock.v@measure_aligned <= measure_passed;@measure_aligned <= 1'b0;@comma wait at every tap of the search" \
    "phy_lock.v@step_request && !step_blocked && (delay_up == step_direction)@step_request && !step_blocked@direction turned with the step" \
    "phy_rx_slot.v@wire symbol_code_error = decoded_code_error @wire symbol_code_error = decoded_error @slot discarded on a disparity error" \
    "phy_decoder.v@wire column = (fits_running || !fits_other) ? rd_in : !rd_in;@wire column = rd_in;@disparity kept from the running value" \
    "phy_lock.v@if (measure_aligned && decoded_valid && comma_misplaced) begin@if (1'b0) begin@comma while a tap settles ignored" \
    "phy_lock.v@if (!rx_locked || align_hold)@if (!(!rx_locked || align_hold))@error run held at zero while locked" \
    "phy_lock.v@if (!rx_locked || align_hold)@if (!rx_locked)@symbols of a probed slot counted" \
    "phy_lock.v@LOCK_TIMEOUT = 850@LOCK_TIMEOUT = 750@lock timeout of 6 us"

.PHONY: phy-mutants
CI_TARGETS += phy-mutants

phy-mutants:
	@set -e; number=0; for mutant in $(PHY_MUTANTS); do \
	    number=$$((number + 1)); \
	    IFS='@' read file original planted name <<< "$$mutant"; \
	    echo "phy-mutants: $$number $$name in $$file"; \
	    directory=$(PHY_BUILD)/mutant_$$number; \
	    rm -rf $$directory; mkdir -p $$directory/rtl; \
	    cp $(PHY_RTL) $$directory/rtl/; \
	    lines=$$(grep -cF "$$original" $$directory/rtl/$$file || true); \
	    [ "$$lines" = 1 ] || { echo "phy-mutants: $$lines lines of $$file hold the original, not one"; exit 1; }; \
	    ORIGINAL="$$original" PLANTED="$$planted" perl -pi -e 's/\Q$$ENV{ORIGINAL}\E/$$ENV{PLANTED}/' $$directory/rtl/$$file; \
	    ! grep -qF "$$original" $$directory/rtl/$$file || { echo "phy-mutants: fault not planted"; exit 1; }; \
	    caught=""; \
	    $(IVERILOG) -g2012 -o $$directory/code tb/unit/phy/tb_phy_code.v $$directory/rtl/phy_encode_table.v \
	        $$directory/rtl/phy_encode_disparity.v $$directory/rtl/phy_decoder.v $$directory/rtl/phy_crc8.v; \
	    $(VVP) -n $$directory/code > $$directory/code.log 2>&1 || true; \
	    grep -q '^PASS' $$directory/code.log || caught="code tables"; \
	    if [ -z "$$caught" ]; then \
	        $(IVERILOG) -g2012 -Itb/unit/phy -o $$directory/reset $(PHY_RESET_TB) $$directory/rtl/*.v; \
	        $(VVP) -n $$directory/reset > $$directory/reset.log 2>&1 || true; \
	        grep -q '^PASS' $$directory/reset.log || \
	            caught="four-state reset check: $$(grep -m1 '^FAIL' $$directory/reset.log | sed 's/^FAIL at [^:]*: //')"; \
	    fi; \
	    if [ -z "$$caught" ]; then \
	        $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_lane_phy -Itb/unit/phy \
	            -Mdir $$directory/bench -o tb_lane_phy $(PHY_TB) $$directory/rtl/*.v > $$directory/build.log 2>&1 || \
	            { tail -20 $$directory/build.log; exit 1; }; \
	        for seed in $(PHY_SEEDS); do \
	            timeout 120 $$directory/bench/tb_lane_phy +seed=$$seed > $$directory/smoke_$$seed.log 2>&1 || true; \
	            if ! $(PHY_VERDICT) $$directory/smoke_$$seed.log > $$directory/smoke_$$seed.verdict; then \
	                caught="seed $$seed: $$(tail -1 $$directory/smoke_$$seed.verdict)"; \
	                break; \
	            fi; \
	        done; \
	    fi; \
	    if [ -z "$$caught" ]; then \
	        $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_lane_phy_io -Itb/unit/phy \
	            -Mdir $$directory/io -o tb_lane_phy_io $(PHY_IO_TB) $$directory/rtl/*.v > $$directory/io_build.log 2>&1 || \
	            { tail -20 $$directory/io_build.log; exit 1; }; \
	        for run in $(PHY_IO_RUNS); do \
	            timeout 120 $$directory/io/tb_lane_phy_io $$run > $$directory/io.log 2>&1 || true; \
	            if ! $(PHY_VERDICT) $$directory/io.log > $$directory/io.verdict; then \
	                caught="lane cells $$run: $$(tail -1 $$directory/io.verdict)"; \
	                break; \
	            fi; \
	        done; \
	    fi; \
	    if [ -z "$$caught" ]; then echo "phy-mutants: $$name was not caught"; exit 1; fi; \
	    echo "phy-mutants: caught by $$caught"; \
	done
	@echo "phy-mutants: every planted fault was caught"

# Plant one fault at a time in a copy of the PHY and require the named look-ahead assertion to report it, in
# the four-state reset bench, the smoke bench on the first seed or the first lane-cell run
PHY_ASSERT_BUILD := $(BUILD)/phyassert
PHY_ASSERT_IO_RUN := +phase=700 +drift=-1 +run=300 +up=1
PHY_ASSERT_MUTANTS := \
    "phy_rx_align.v@(fill_next & {13{!comma_take}});@fill_next;@fill not one-hot after a comma@fill" \
    "phy_rx_align.v@emit <= comma_take || emit_ahead;@emit <= emit_ahead;@emit flag without a comma taken@emit" \
    "phy_rx_align.v@place_hit <= fill_next[9:6]@place_hit <= fill_next[8:5]@slot-start comma mask one bit off@place_hit" \
    "phy_rx_align.v@{candidate == 7'd11, candidate == 7'd12, candidate == 7'd13, candidate == 7'd14}@{candidate == 7'd12, candidate == 7'd13, candidate == 7'd14, candidate == 7'd15}@stray-comma mask one bit off@candidate_hit" \
    "phy_lock.v@(timer == SETTLE_LAST - 10'd1)@(timer == SETTLE_LAST)@settle end a cycle late@settle_end" \
    "phy_lock.v@(timer == MEASURE_LIMIT - 10'd1)@(timer == MEASURE_LIMIT)@measurement time-out a cycle late@measure_end" \
    "phy_lock.v@measure_count == MEASURE_LAST - 7'd1 : measure_count == MEASURE_LAST)@measure_count == MEASURE_LAST : measure_count == MEASURE_LAST + 7'd1)@symbol count end a cycle late@count_end" \
    "phy_lock.v@(scan_count == 8'd159)@(scan_count == 8'd160)@scan end a cycle late@scan_end" \
    "phy_lock.v@(timer == LOCK_LIMIT - 10'd1)@(timer == 10'd0)@acquisition time-out at the wrong count@acquire_end" \
    "phy_lock.v@(timer == 10'd2 || timer == 10'd3)@(timer == 10'd3)@walk-out wait a cycle late@out_ready" \
    "phy_lock.v@(timer == ALIGN_WAIT - 10'd1)@(timer == ALIGN_WAIT)@probe alignment wait a cycle late@align_end" \
    "phy_lock.v@(timer == 10'd39)@(timer == 10'd40)@probe result time-out a cycle late@wait_end" \
    "phy_lock.v@: tap == 7'd80;@: tap == 7'd81;@search end a tap late@tap_end" \
    "phy_lock.v@steps_pending <= steps_left != 7'd1;@steps_pending <= steps_left != 7'd0;@pending steps a cycle late@steps_pending" \
    "phy_lock.v@moving <= 1'b1;@moving <= 1'b0;@edge move flag never set@moving" \
    "phy_lock.v@measure_count <= 7'd0;@measure_count <= 7'd1;@symbol count starts at 1@entry_count" \
    "phy_lock.v@scan_count <= 8'd1;@scan_count <= 8'd2;@scan count starts at 2@entry_count" \
    "phy_lock.v@settle_left <= SLIP_DELAY;@settle_left <= SLIP_DELAY + 4'd1;@slip delay starts a cycle long@entry_count" \
    "phy_lock.v@state <= T_ALIGN;@state <= T_PROBE;@probe entered without loading its counts@probe_counts" \
    "phy_lock.v@settle_end <= 1'b0;@@settle end flag without reset@unknown" \
    "phy_rx_slot.v@if (slot_is_set || !index_last)@if (1'b1)@packet shifted on its CRC symbol@packet-settled"

.PHONY: phy-assert-mutants
CI_TARGETS += phy-assert-mutants

phy-assert-mutants:
	@set -e; number=0; for mutant in $(PHY_ASSERT_MUTANTS); do \
	    number=$$((number + 1)); \
	    IFS='@' read file original planted name check <<< "$$mutant"; \
	    echo "phy-assert-mutants: $$number $$name in $$file"; \
	    directory=$(PHY_ASSERT_BUILD)/mutant_$$number; \
	    rm -rf $$directory; mkdir -p $$directory/rtl; \
	    cp $(PHY_RTL) $$directory/rtl/; \
	    grep -qF "$$original" $$directory/rtl/$$file || { echo "phy-assert-mutants: line not found in $$file"; exit 1; }; \
	    ORIGINAL="$$original" PLANTED="$$planted" perl -pi -e 's/\Q$$ENV{ORIGINAL}\E/$$ENV{PLANTED}/' $$directory/rtl/$$file; \
	    ! grep -qF "$$original" $$directory/rtl/$$file || { echo "phy-assert-mutants: fault not planted"; exit 1; }; \
	    catch="python3 tb/unit/phy/phy_assert_check.py caught --check $$check"; \
	    $(IVERILOG) -g2012 -Itb/unit/phy -o $$directory/reset $(PHY_RESET_TB) $$directory/rtl/*.v; \
	    timeout 120 $(VVP) -n $$directory/reset > $$directory/reset.log 2>&1 || true; \
	    if caught=$$($$catch $$directory/reset.log); then \
	        echo "phy-assert-mutants: caught in the four-state reset bench: $$caught"; continue; \
	    fi; \
	    $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_lane_phy -Itb/unit/phy \
	        -Mdir $$directory/bench -o tb_lane_phy $(PHY_TB) $$directory/rtl/*.v > $$directory/build.log 2>&1 || \
	        { tail -20 $$directory/build.log; exit 1; }; \
	    seed=$(firstword $(PHY_SEEDS)); \
	    timeout 120 $$directory/bench/tb_lane_phy +seed=$$seed > $$directory/smoke.log 2>&1 || true; \
	    if caught=$$($$catch $$directory/smoke.log); then \
	        echo "phy-assert-mutants: caught in the smoke bench, seed $$seed: $$caught"; continue; \
	    fi; \
	    $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_lane_phy_io -Itb/unit/phy \
	        -Mdir $$directory/io -o tb_lane_phy_io $(PHY_IO_TB) $$directory/rtl/*.v > $$directory/io_build.log 2>&1 || \
	        { tail -20 $$directory/io_build.log; exit 1; }; \
	    timeout 120 $$directory/io/tb_lane_phy_io $(PHY_ASSERT_IO_RUN) > $$directory/io.log 2>&1 || true; \
	    if caught=$$($$catch $$directory/io.log); then \
	        echo "phy-assert-mutants: caught in the lane-cell bench, $(PHY_ASSERT_IO_RUN): $$caught"; continue; \
	    fi; \
	    echo "phy-assert-mutants: $$name was not caught by $$check"; exit 1; \
	done
	@echo "phy-assert-mutants: every planted fault was caught by its assertion"
