# Link layer lint, smoke testbench and out-of-context build

LINK_BUILD := $(BUILD)/link
LINK_RTL := rtl/core/link_layer.v $(sort $(wildcard rtl/core/link_*.v))
LINK_RTL := $(sort $(LINK_RTL))
LINK_CORE_LIB := rtl/core/lib/lib_fifo_dc.v rtl/core/lib/lib_sram_sdp.v rtl/core/lib/lib_sram_dc.v \
    rtl/core/lib/lib_sync.v rtl/core/lib/lib_reset_sync.v
LINK_FPGA_LIB := rtl/fpga/lib/lib_fifo_dc.v rtl/fpga/lib/lib_sram_sdp.v rtl/fpga/lib/lib_sram_dc.v \
    rtl/fpga/lib/lib_sync.v rtl/fpga/lib/lib_reset_sync.v
LINK_TB := tb/unit/link/tb_link_smoke.v tb/unit/link/link_phy_standin.v tb/unit/link/link_transmit_watch.v \
    tb/unit/link/link_lookahead_watch.v
LINK_SMOKE_MISSES := tb/unit/link/link_smoke_misses.txt
LINK_SMOKE_VERDICT := python3 tb/unit/link/link_smoke_verdict.py
LINK_SEEDS ?= 1 2 3
LINK_LANE_MHZ ?= 167
LINK_CORE_MHZ ?= 80
LINK_OOC_SEED ?= 1

.PHONY: link-lint link-smoke link-ooc link-region-queue link-fifo-reset
CI_TARGETS += link-lint link-smoke link-region-queue link-fifo-reset
RELEASE_TARGETS += link-ooc-seeds

link-lint:
	@echo "link-lint: link_layer and submodules with the library cells"
	@$(VERILATOR) --lint-only -Wall --top-module link_layer $(LINK_RTL) $(LINK_CORE_LIB)
	@$(VERILATOR) --lint-only -Wall -GREADOUT_DEPTH_LOG2=8 --top-module link_layer $(LINK_RTL) $(LINK_CORE_LIB)
	@echo "link-lint: passed"

# Judge a link bench's logs (bench name, misses file, logs, each log with
# its exit status beside it): every log alone, then the listed misses over
# all of them.
define LINK_VERDICT
	@set -e; for log in $(3); do \
	    [ "$$(cat $${log%.log}.status)" = 0 ] || { tail -30 $$log; exit 1; }; \
	    $(LINK_SMOKE_VERDICT) --bench $(1) $(2) $$log | sed 's/^MISS/$(1): listed miss/'; \
	    [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	done
	@$(LINK_SMOKE_VERDICT) --bench $(1) --all $(2) $(3)
	@if grep -q '^[a-z]' $(2); then \
	    echo "$(1): passed except the listed misses of $(2)"; \
	else echo "$(1): passed"; fi
endef

# Two link layers back to back through a slot-level stand-in for the PHY.
# A check listed in LINK_SMOKE_MISSES is reported as a miss with its reason.
# It must fail on at least one seed, so a listing outlives no fix, and every
# other failure fails the target.
link-smoke:
	@mkdir -p $(LINK_BUILD)
	@echo "link-smoke: building the bench with Icarus"
	@$(IVERILOG) -g2012 -o $(LINK_BUILD)/smoke $(LINK_TB) $(LINK_RTL) $(LINK_CORE_LIB)
	@for seed in $(LINK_SEEDS); do \
	    echo "link-smoke: seed $$seed started"; \
	    { timeout 1500 $(VVP) -n $(LINK_BUILD)/smoke +seed=$$seed > $(LINK_BUILD)/smoke_$$seed.log 2>&1; \
	      echo $$? > $(LINK_BUILD)/smoke_$$seed.status; } & \
	done; wait
	@for seed in $(LINK_SEEDS); do \
	    echo "link-smoke: seed $$seed"; \
	    grep '^link-smoke:' $(LINK_BUILD)/smoke_$$seed.log || true; \
	done
	$(call LINK_VERDICT,link-smoke,$(LINK_SMOKE_MISSES),$(foreach seed,$(LINK_SEEDS),$(LINK_BUILD)/smoke_$(seed).log))

# Lone triggers of end A behind 704 ns of cable each way, while end B's own
# triggers keep its sets 10 slots apart. The verdict is that of link-smoke
# against LINK_ACK_CABLE_MISSES. The load check must also fail on a copy of
# the bench whose end B sends nothing, which runs beside the seeds.
LINK_ACK_CABLE_BUILD := $(LINK_BUILD)/ack_cable
LINK_ACK_CABLE_TB := tb/unit/link/tb_link_ack_cable.v tb/unit/link/link_phy_standin.v
LINK_ACK_CABLE_MISSES := tb/unit/link/link_ack_cable_misses.txt
LINK_ACK_CABLE_SEEDS ?= 1
LINK_ACK_CABLE_TRIGGERS ?= 120
LINK_ACK_CABLE_IDLE := reg        far_end_loaded = 1'b1;@reg        far_end_loaded = 1'b0;

.PHONY: link-ack-cable
CI_TARGETS += link-ack-cable

link-ack-cable:
	@mkdir -p $(LINK_ACK_CABLE_BUILD)
	@echo "link-ack-cable: building the bench with Icarus"
	@$(IVERILOG) -g2012 -o $(LINK_ACK_CABLE_BUILD)/bench $(LINK_ACK_CABLE_TB) $(LINK_RTL) $(LINK_CORE_LIB)
	@echo "link-ack-cable: planting an idle end B in a copy of the bench"
	@plant="$(LINK_ACK_CABLE_IDLE)"; $(PLANT_COPY) \
	    tb/unit/link/tb_link_ack_cable.v "$${plant%%@*}" "$${plant#*@}" $(LINK_ACK_CABLE_BUILD)/idle.v
	@$(IVERILOG) -g2012 -o $(LINK_ACK_CABLE_BUILD)/idle $(LINK_ACK_CABLE_BUILD)/idle.v tb/unit/link/link_phy_standin.v \
	    $(LINK_RTL) $(LINK_CORE_LIB)
	@{ timeout 600 $(VVP) -n $(LINK_ACK_CABLE_BUILD)/idle +triggers=10 > $(LINK_ACK_CABLE_BUILD)/idle.log 2>&1; } & \
	for seed in $(LINK_ACK_CABLE_SEEDS); do \
	    echo "link-ack-cable: seed $$seed, $(LINK_ACK_CABLE_TRIGGERS) lone triggers"; \
	    timeout 900 $(VVP) -n $(LINK_ACK_CABLE_BUILD)/bench +seed=$$seed +triggers=$(LINK_ACK_CABLE_TRIGGERS) 2>&1 \
	        | tee $(LINK_ACK_CABLE_BUILD)/seed_$$seed.log | grep --line-buffered '^link-ack-cable: [^t]'; \
	    echo $${PIPESTATUS[0]} > $(LINK_ACK_CABLE_BUILD)/seed_$$seed.status; \
	done; wait
	@caught=$$(grep -m 1 '^FAIL \[ack-cable-load\]' $(LINK_ACK_CABLE_BUILD)/idle.log) \
	    || { echo "link-ack-cable: the idle end B was not caught by ack-cable-load"; tail -20 $(LINK_ACK_CABLE_BUILD)/idle.log; exit 1; }; \
	echo "link-ack-cable: idle end B caught, $$caught"
	$(call LINK_VERDICT,link-ack-cable,$(LINK_ACK_CABLE_MISSES),$(foreach seed,$(LINK_ACK_CABLE_SEEDS),$(LINK_ACK_CABLE_BUILD)/seed_$(seed).log))

# The hung count of 1a9145d, restarted at a time-out only when no trigger
# was stored for the first time since its last restart or the time-out
# before.
LINK_FRESH_RULE := link_transmit.v@reg [4:0]             stall_tries;~~oldest_held <= !clear && !((ack_use[0] || rewind_accept) && !point_at_oldest[0]);~~if (!stall_run || stall_try)@reg [4:0]             stall_tries; reg trigger_fresh;~~oldest_held <= !clear && !((ack_use[0] || rewind_accept) && !point_at_oldest[0]); trigger_fresh <= stall_run && (loads[0] || (trigger_fresh && !timeout[0]));~~if (!stall_run || stall_retry || (timeout[0] && !trigger_fresh))

# The hung tries of ab671c5, which counted trigger time-outs alone, so RTRs
# neither restarted the count nor added a try.
LINK_TIMEOUT_TRIES := link_transmit.v@wire                  stall_try = timeout[0] || stall_retry;@wire                  stall_try = timeout[0];

# The smoke bench's own checks, each run on seed 1 against a planted fault
# in a copy of the link layer, or of the bench's PHY stand-in, that the
# check named after the last @ must catch. A fault is given as
# file@original@planted, where a plant may hold several pairs of original
# and planted text separated by ~~. The run stops at the check's first
# failure, and the round trip check fails only at the end of a whole run.
LINK_SMOKE_PLANTS := \
    "link_transmit.v@ack_moves[w] <= rewind_event || ack_use[w] || early_ahead[w][6];@ack_moves[w] <= rewind_event || ack_use[w];@r45-ack-moves" \
    "link_transmit.v@ack_next[p] = behind[p] ? ack_value[23 - 8*p -: 8] : next_after_take[p];@ack_next[p] = next_after_take[p];@r45-ack-next" \
    "link_transmit.v@left_after_take[i] <= loads[i] ? next[i] != write[i] : next_plus[i] != write[i];@left_after_take[i] <= next_plus[i] != write[i];@r45-left-after-take" \
    "link_layer.v@reg eob_counted;~~eob_counted <= eob_received;@reg eob_counted; reg eob_late;~~eob_late <= eob_received; eob_counted <= eob_late;@r40-round-trip" \
    "link_transmit.v@reg        block_wait;~~if (block_ack_received)@reg        block_wait; reg ack_late;~~ack_late <= block_ack_received; if (ack_late)@r40-round-trip" \
    "link_transmit.v@!(ack_slot && offer_chan == 2'd0);@1'b1;@hung-ack" \
    "link_transmit.v@if (replay_due)@if (1'b1)@r39-trigger-slot" \
    "link_transmit.v@next_succ[x] <= next[x] + 8'd1;@next_succ[x] <= {next[x][7:6], next[x][5:0] + 6'd1};@lookahead-next" \
    "link_transmit.v@write_succ[q] <= write_succ[q] + 8'd1;@write_succ[q] <= write_succ[q];@lookahead-write" \
    "link_transmit.v@write_succ[k][5:0] == (oldest[k][5:0] ^ WINDOW_LOW)@1'b0@lookahead-room" \
    "link_receive.v@expected_succ[i] <= expected[i] + 8'd1;@expected_succ[i] <= {expected[i][7:6], expected[i][5:0] + 6'd1};@lookahead-expected" \
    "link_transmit.v@if (!stall_run || stall_try)@if (!stall_run || stall_retry)@trigger-replays" \
    "link_transmit.v@stalled <= stall_run && (stall_full || stall_last_try);@stalled <= stall_run && stall_full;@trigger-tries" \
    "link_transmit.v@reg [4:0]             stall_tries;~~if (!stall_run || stall_try)@reg [4:0]             stall_tries; wire trigger_lone = write[0] == oldest[0] + 8'd1;~~if (!stall_run || stall_retry || (timeout[0] && trigger_lone))@trigger-pair-replays" \
    "$(LINK_FRESH_RULE)@trigger-rounds" \
    "$(LINK_FRESH_RULE)@silent-far-end" \
    "link_transmit.v@stall_tries[4]@&stall_tries[3:0]@trigger-tries" \
    "link_transmit.v@stall_tries[4]@&stall_tries[3:0]@rtr-tries" \
    "link_transmit.v@stall_tries[4]@&stall_tries[3:1]@trigger-fifteen-copies" \
    "link_transmit.v@stall_tries[4]@&stall_tries[3:1]@rtr-fifteen-copies" \
    "$(LINK_TIMEOUT_TRIES)@rtr-rounds" \
    "$(LINK_TIMEOUT_TRIES)@rtr-rounds-cable" \
    "$(LINK_TIMEOUT_TRIES)@hung-limit" \
    "link_transmit.v@wire                  stall_try = timeout[0] || stall_retry;@wire                  stall_try = timeout[0] || rewind_accept;@rtr-every-slot" \
    "link_transmit.v@stall_retry = rewind_accept && rewind_chans[0] && ack_value[23:16] != next[0] &&@stall_retry = rewind_accept && rewind_chans[0] &&@rtr-every-slot" \
    "link_transmit.v@stall_retry = rewind_accept && rewind_chans[0] &&@stall_retry = rewind_accept &&@rtr-every-slot" \
    "link_transmit.v@else if (stall_try)@else if (timeout[0])@rtr-tries" \
    "link_transmit.v@else if (stall_try)@else if (timeout[0])@hung-limit" \
    "link_transmit.v@if (!stall_run || stall_try)@if (!stall_run || timeout[0])@rtr-rounds" \
    "link_transmit.v@&stall_count[STALL_WIDTH-1:STALL_LOW]@&stall_count[STALL_WIDTH-2:STALL_LOW]@rtr-every-slot" \
    "link_layer.v@{expect_point, 1'b0, local_hold, 3'd0, dropping}~~{expect_point, 1'b0, local_hold, 6'd0}@{expect_point, 5'd0, dropping}~~{expect_point, 8'd0}@slow-control-hold" \
    "link_layer.v@{transmit_queue_valid[2] && !peer_hold, transmit_queue_valid[1:0]}@transmit_queue_valid@slow-control-hold" \
    "link_layer.v@.HIGH_EIGHTHS  (6)@.HIGH_EIGHTHS  (8)@slow-control-hold" \
    "link_layer.v@{expect_point, 1'b0, local_hold, 6'd0}@{expect_point, 8'd0}@hold-field" \
    "link_phy_standin.v@slot_count == slot_last - 1 && flight_valid && flight_packet@slot_count == 0 && flight_valid && flight_packet@packet-settled" \
    "link_phy_standin.v@seq_chosen = !fault_one_seq ||@seq_chosen = 1'b1 ||@rtr-rounds" \
    "link_phy_standin.v@cable_line[cable_at - cable_cycles]@cable_line[cable_at - 8'd1]@rtr-rounds-cable"

.PHONY: link-smoke-plants
LINK_PLANT_JOBS ?= 6
CI_TARGETS += link-smoke-plants

link-smoke-plants:
	@rm -rf $(LINK_BUILD)/plants && mkdir -p $(LINK_BUILD)/plants
	@set -e; number=0; for plant in $(LINK_SMOKE_PLANTS); do \
	    number=$$((number + 1)); file=$${plant%%@*}; rest=$${plant#*@}; original=$${rest%%@*}; rest=$${rest#*@}; \
	    tag=$${rest##*@}; planted=$${rest%@*}; folder=$(LINK_BUILD)/plants/$$number; \
	    echo "link-smoke-plants: $$tag must catch '$$planted' in $$file"; \
	    mkdir -p $$folder/rtl $$folder/tb; cp $(LINK_RTL) $$folder/rtl/; cp $(LINK_TB) $$folder/tb/; \
	    target=$$folder/rtl/$$file; [ -f $$target ] || target=$$folder/tb/$$file; \
	    python3 -c "import sys; s = open(sys.argv[1]).read(); \
	        pairs = list(zip(sys.argv[2].split('~~'), sys.argv[3].split('~~'))); \
	        assert all(s.count(old) == 1 for old, new in pairs), 'pattern not found once'; \
	        [s := s.replace(old, new) for old, new in pairs]; open(sys.argv[1], 'w').write(s)" \
	        $$target "$$original" "$$planted"; \
	    $(IVERILOG) -g2012 -o $$folder/smoke $(addprefix $$folder/tb/,$(notdir $(LINK_TB))) $$folder/rtl/*.v $(LINK_CORE_LIB); \
	    echo $$tag > $$folder/tag; \
	done
	@echo "link-smoke-plants: running $$(ls -d $(LINK_BUILD)/plants/*/ | wc -l) planted benches, $(LINK_PLANT_JOBS) at a time"
	@ls -d $(LINK_BUILD)/plants/*/ | xargs -P $(LINK_PLANT_JOBS) -I{} sh -c \
	    'timeout 1500 $(VVP) -n {}smoke +seed=1 +stop_on=$$(cat {}tag) > {}plant.log 2>&1 || true'
	@set -e; for folder in $$(ls -d $(LINK_BUILD)/plants/*/ | sort -V); do \
	    tag=$$(cat $${folder}tag); \
	    grep -m 1 "^FAIL \[$$tag\]" $${folder}plant.log || \
	        { echo "link-smoke-plants: planted fault $$folder not caught by $$tag"; exit 1; }; \
	    grep '^link-smoke: .*least' $${folder}plant.log || true; \
	done
	@echo "link-smoke-plants: passed, every planted fault caught"

# Synthesize link_layer alone with the whole chip's synthesis script, so the
# narrow arithmetic and the synchronous resets are mapped as in hub_top, then
# place and route it out of context with the lane and core clocks a third
# above their rates. Each seed routes into a folder of its own, so seeds can
# run side by side on one netlist. link-ooc routes LINK_OOC_SEED and fails
# below either target. link-ooc-seeds routes LINK_OOC_SEEDS side by side and
# fails unless at least LINK_OOC_LEAST of them meet both targets.
LINK_OOC_BUILD := $(LINK_BUILD)/ooc
LINK_OOC_SEEDS ?= 1 2 3
LINK_OOC_LEAST ?= 2

.PHONY: link-ooc-synth link-ooc-route link-ooc-judge link-ooc-seeds

link-ooc-synth:
	@mkdir -p $(LINK_OOC_BUILD)
	@echo "link-ooc: yosys flow/synth.tcl, TOP=link_layer"
	@printf '%s\n' $(LINK_RTL) $(LINK_FPGA_LIB) > $(LINK_OOC_BUILD)/sources.txt
	@rm -f $(LINK_OOC_BUILD)/link_layer.json
	@FLOW_BUILD=$(LINK_OOC_BUILD) TOP=link_layer TMPDIR=/tmp $(YOSYS) -q -l $(LINK_OOC_BUILD)/synth.log -c flow/synth.tcl \
	    > /dev/null 2>&1 || { tail -30 $(LINK_OOC_BUILD)/synth.log; exit 1; }
	@grep -E '^ +[0-9]+ +(LUT4|CCU2C|DP16KD|TRELLIS_FF)$$' $(LINK_OOC_BUILD)/yosys_stat.txt | tail -4 | sed 's/^ */link-ooc: synthesized /'
	@printf 'ctx.addClock("lane_clk", %s)\nctx.addClock("core_clk", %s)\n' $(LINK_LANE_MHZ) $(LINK_CORE_MHZ) \
	    > $(LINK_OOC_BUILD)/clocks.py

link-ooc-route:
	@mkdir -p $(LINK_OOC_BUILD)/seed$(LINK_OOC_SEED)
	@echo "link-ooc: nextpnr-ecp5, seed $(LINK_OOC_SEED), lane_clk $(LINK_LANE_MHZ) MHz, core_clk $(LINK_CORE_MHZ) MHz"
	@$(NEXTPNR_ECP5) --85k --package CABGA554 --speed 8 --out-of-context --pre-pack $(LINK_OOC_BUILD)/clocks.py \
	    --seed $(LINK_OOC_SEED) --json $(LINK_OOC_BUILD)/link_layer.json --detailed-timing-report \
	    --report $(LINK_OOC_BUILD)/seed$(LINK_OOC_SEED)/report.json -l $(LINK_OOC_BUILD)/seed$(LINK_OOC_SEED)/pnr.log \
	    > /dev/null 2>&1 || echo "link-ooc: nextpnr failed timing on seed $(LINK_OOC_SEED), figures follow"
	@grep -q 'Max frequency for clock' $(LINK_OOC_BUILD)/seed$(LINK_OOC_SEED)/pnr.log \
	    || { tail -30 $(LINK_OOC_BUILD)/seed$(LINK_OOC_SEED)/pnr.log; exit 1; }

# Read the routed figures of every seed in LINK_OOC_SEEDS. A seed whose log
# lacks either clock's figure after routing fails the target.
link-ooc-judge:
	@met=0; status=0; worst=""; for seed in $(LINK_OOC_SEEDS); do \
	    log=$(LINK_OOC_BUILD)/seed$$seed/pnr.log; \
	    grep -q 'Routing complete' $$log 2>/dev/null || { echo "link-ooc: seed $$seed has no routed result in $$log"; status=1; continue; }; \
	    lane=$$(sed -n "s/.*Max frequency for clock 'lane_clk': \([0-9.]*\) MHz.*/\1/p" $$log | tail -1); \
	    core=$$(sed -n "s/.*Max frequency for clock 'core_clk': \([0-9.]*\) MHz.*/\1/p" $$log | tail -1); \
	    [ -n "$$lane" ] && [ -n "$$core" ] || { echo "link-ooc: seed $$seed lacks a clock figure in $$log"; status=1; continue; }; \
	    verdict=$$(awk -v l=$$lane -v c=$$core 'BEGIN { print (l >= $(LINK_LANE_MHZ) && c >= $(LINK_CORE_MHZ)) ? "meets" : "misses" }'); \
	    [ $$verdict = meets ] && met=$$((met + 1)); \
	    path=$$(grep -A200 "Critical path report for clock 'lane_clk'" $$log | grep -m 1 'ns logic'); \
	    cells=$$(sed -n 's/.*Total \(LUT4s\|DFFs\): *\([0-9]*\)\/.*/\2 \1/p' $$log | head -2 | paste -sd, | sed 's/,/, /'); \
	    echo "link-ooc: seed $$seed lane_clk $$lane MHz, core_clk $$core MHz, $$verdict $(LINK_LANE_MHZ) and $(LINK_CORE_MHZ) MHz ($$cells)"; \
	    echo "link-ooc: seed $$seed worst lane path$${path#Info:}"; \
	    worst=$$(printf '%s\n%s %s\n' "$$worst" $$lane $$seed | sort -n | sed '/^$$/d' | head -1); \
	done; \
	[ -n "$$worst" ] && echo "link-ooc: lowest lane_clk $${worst% *} MHz on seed $${worst#* }"; \
	echo "link-ooc: $$met of $(words $(LINK_OOC_SEEDS)) seeds meet both clocks, at least $(LINK_OOC_LEAST) needed"; \
	[ $$status -eq 0 ] && [ $$met -ge $(LINK_OOC_LEAST) ]

link-ooc: link-ooc-synth
	@$(MAKE) --no-print-directory link-ooc-route
	@$(MAKE) --no-print-directory link-ooc-judge LINK_OOC_SEEDS=$(LINK_OOC_SEED) LINK_OOC_LEAST=1

link-ooc-seeds: link-ooc-synth
	@for seed in $(LINK_OOC_SEEDS); do \
	    $(MAKE) --no-print-directory link-ooc-route LINK_OOC_SEED=$$seed & \
	done; wait
	@$(MAKE) --no-print-directory link-ooc-judge

# One more read cycle on the write pointer crossing, which the four read
# periods allowed for a region 0 word must catch in both forms.
LINK_QUEUE_LATE_DECLARE := wire [POINTER_WIDTH-1:0] wr_gray_at_rd [0:REGIONS-1];
LINK_QUEUE_LATE_SYNC := $(LINK_QUEUE_LATE_DECLARE)~~.q     (wr_gray_at_rd[r])@$(LINK_QUEUE_LATE_DECLARE) \
    wire [POINTER_WIDTH-1:0] wr_gray_synced [0:REGIONS-1]; reg [POINTER_WIDTH-1:0] wr_gray_late [0:REGIONS-1]; \
    genvar late; for (late = 0; late < REGIONS; late = late + 1) begin : late_sync \
    always @(posedge rd_clk) wr_gray_late[late] <= wr_gray_synced[late]; \
    assign wr_gray_at_rd[late] = wr_gray_late[late]; end~~.q     (wr_gray_synced[r])

# Region queue alone at three clock ratios, with and without its head
# register and reset synchronizers, then with each planted fault, which the
# bench must catch in the form named after the last @ (1 with the head
# register, 0 without). A plant may hold several pairs of original and
# planted text, separated by ~~.
LINK_QUEUE_SOURCES := rtl/core/lib/lib_sram_dc.v rtl/core/lib/lib_sync.v rtl/core/lib/lib_reset_sync.v
LINK_QUEUE_RATIOS := 16.667:8.0 8.0:16.667 7.1:13.3
LINK_QUEUE_FORMS := 1 0
LINK_QUEUE_PLANTS := "if (offered[s]) begin@if (wr_valid[s]) begin@1" \
    "wr_ready[r] = wr_side_rst_n & wr_room[r] & ~write_before[r];@wr_ready[r] = wr_side_rst_n & wr_room[r];@1" \
    "fetch = later & {REGIONS{!first}};@fetch = later;@1" \
    "wr_gray_at_rd[0] && !landing[0] && !head_valid[0];@wr_gray_at_rd[0] && !landing[0];@1" \
    "wr_gray_at_rd[c] && !later[c] && !landing[c] &&@wr_gray_at_rd[c] && !landing[c] &&@1" \
    "                if (waiting[0]) begin@                if (waiting[0] && output_free) begin@0" \
    "end else if (output_stale) begin@end else if (1'b0) begin@0" \
    "waiting[f] = !shown[f] && unread[f] && !just_taken[f];@waiting[f] = !shown[f] && unread[f];@0" \
    "$(LINK_QUEUE_LATE_SYNC)@1" "$(LINK_QUEUE_LATE_SYNC)@0"

link-region-queue:
	@mkdir -p $(LINK_BUILD)/queue
	@set -e; for form in $(LINK_QUEUE_FORMS); do for ratio in $(LINK_QUEUE_RATIOS); do \
	    echo "link-region-queue: head register $$form, write period $${ratio%%:*} ns, read period $${ratio#*:} ns"; \
	    $(IVERILOG) -g2012 -o $(LINK_BUILD)/queue/bench -P tb_link_region_queue.WR_PERIOD=$${ratio%%:*} \
	        -P tb_link_region_queue.RD_PERIOD=$${ratio#*:} -P tb_link_region_queue.OWN_HEADS=$$form \
	        -P tb_link_region_queue.RESET_SYNC=$$form tb/unit/link/tb_link_region_queue.v \
	        rtl/core/link_region_queue.v $(LINK_QUEUE_SOURCES); \
	    timeout 300 $(VVP) -n $(LINK_BUILD)/queue/bench > $(LINK_BUILD)/queue/bench.log; \
	    grep '^link-region-queue: [0-9]' $(LINK_BUILD)/queue/bench.log; \
	    grep -q '^PASS' $(LINK_BUILD)/queue/bench.log || { grep FAIL $(LINK_BUILD)/queue/bench.log | head; exit 1; }; \
	done; done
	@set -e; for plant in $(LINK_QUEUE_PLANTS); do \
	    original=$${plant%%@*}; rest=$${plant#*@}; planted=$${rest%@*}; form=$${rest##*@}; \
	    echo "link-region-queue: planted '$$planted', head register $$form"; \
	    python3 -c "import sys; s = open(sys.argv[1]).read(); \
	        pairs = list(zip(sys.argv[2].split('~~'), sys.argv[3].split('~~'))); \
	        assert all(s.count(old) == 1 for old, new in pairs), 'pattern not found once'; \
	        [s := s.replace(old, new) for old, new in pairs]; open(sys.argv[4], 'w').write(s)" \
	        rtl/core/link_region_queue.v "$$original" "$$planted" $(LINK_BUILD)/queue/planted.v; \
	    $(IVERILOG) -g2012 -o $(LINK_BUILD)/queue/planted -P tb_link_region_queue.OWN_HEADS=$$form \
	        -P tb_link_region_queue.RESET_SYNC=$$form tb/unit/link/tb_link_region_queue.v \
	        $(LINK_BUILD)/queue/planted.v $(LINK_QUEUE_SOURCES); \
	    timeout 300 $(VVP) -n $(LINK_BUILD)/queue/planted > $(LINK_BUILD)/queue/planted.log || true; \
	    if grep -q '^PASS' $(LINK_BUILD)/queue/planted.log; then echo "link-region-queue: planted fault not caught"; exit 1; fi; \
	    grep -m 1 FAIL $(LINK_BUILD)/queue/planted.log; \
	done
	@echo "link-region-queue: passed, every planted fault caught"

# The FIFO with one reset pair shared by its owner, as the link layer uses
# it, in both views. A bench that gives the write side its own reset alone
# breaks the rule that either reset clears both sides and must fail.
LINK_FIFO_CASES := core:block:4:16667:8000 core:reg:4:8000:16667 fpga:block:9:8000:16667

link-fifo-reset:
	@mkdir -p $(LINK_BUILD)/fifo
	@set -e; for case in $(LINK_FIFO_CASES); do \
	    IFS=: read view style depth write read <<< "$$case"; \
	    if [ $$view = core ]; then sources="$(CORE_LIB)"; else sources="$(FPGA_LIB) $(ECP5_MODELS)"; fi; \
	    echo "link-fifo-reset: lib_fifo_dc $$view view, $$style, depth 2^$$depth, periods $$write/$$read ps, shared resets"; \
	    $(IVERILOG) -g2012 -o $(LINK_BUILD)/fifo/bench -P tb_lib_fifo_dc.RAM_STYLE=\"$$style\" -P tb_lib_fifo_dc.RESET_SYNC=0 \
	        -P tb_lib_fifo_dc.DEPTH_LOG2=$$depth -P tb_lib_fifo_dc.WR_PERIOD=$$write -P tb_lib_fifo_dc.RD_PERIOD=$$read \
	        tb/unit/lib/tb_lib_fifo_dc.v $$sources; \
	    $(VVP) -n $(LINK_BUILD)/fifo/bench > $(LINK_BUILD)/fifo/bench.log || { tail -20 $(LINK_BUILD)/fifo/bench.log; exit 1; }; \
	    grep '^PASS' $(LINK_BUILD)/fifo/bench.log || { tail -20 $(LINK_BUILD)/fifo/bench.log; exit 1; }; \
	done
	@echo "link-fifo-reset: planted write-side reset that ignores the read side"
	@python3 -c "import sys; s = open(sys.argv[1]).read(); old = '.rst_in_n  (wr_rst_n & rd_rst_n),\n                .rst_out_n (fifo_wr_rst_n)'; \
	    assert s.count(old) == 1, 'pattern not found once'; \
	    open(sys.argv[2], 'w').write(s.replace(old, '.rst_in_n  (wr_rst_n),\n                .rst_out_n (fifo_wr_rst_n)'))" \
	    tb/unit/lib/tb_lib_fifo_dc.v $(LINK_BUILD)/fifo/planted.v
	@$(IVERILOG) -g2012 -o $(LINK_BUILD)/fifo/planted -P tb_lib_fifo_dc.RAM_STYLE=\"block\" -P tb_lib_fifo_dc.RESET_SYNC=0 \
	    $(LINK_BUILD)/fifo/planted.v $(CORE_LIB)
	@$(VVP) -n $(LINK_BUILD)/fifo/planted > $(LINK_BUILD)/fifo/planted.log 2>&1 || true
	@if grep -q '^PASS' $(LINK_BUILD)/fifo/planted.log; then echo "link-fifo-reset: planted fault not caught"; exit 1; fi
	@grep -m 1 ERROR $(LINK_BUILD)/fifo/planted.log
	@echo "link-fifo-reset: passed, planted fault caught"
