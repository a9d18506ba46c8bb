# Review bench of the crossbar at its port ends: drops, disables and resets at the edges of a transfer

CORE_REVIEW_BUILD := $(BUILD)/core/review
CORE_REVIEW_TB := tests/unit/core/xbar_review_tb.v
CORE_REVIEW_MISSES := tests/unit/core/xbar_review_misses.txt
CORE_REVIEW_SOURCES := rtl/core/crossbar.v rtl/core/xbar_skid.v rtl/core/xbar_hold.v rtl/core/xbar_fanout.v \
                rtl/core/xbar_busy_merge.v rtl/core/xbar_sc_merge.v rtl/core/xbar_port.v rtl/core/xbar_queue.v \
                rtl/core/core_reg_fifo.v rtl/core/sc_endpoint.v rtl/core/lib/lib_sram_sdp.v

# Planted faults: name, the case that must catch it, file, original text, planted text
CORE_REVIEW_PLANTS := \
    "restart-keeps-open@readout-cut-restart@xbar_port.v@end else if (drop) begin@end else if (1'b0) begin" \
    "left-ignored@readout-cut-kept@xbar_port.v@due <= open_after && (due || left) && !close;@due <= open_after && due && !close;" \
    "trailer-lost-at-take@two-ports-kept@xbar_port.v@transmit_empty[c] <= link_tx_ready[c] && !trailer_due;@transmit_empty[c] <= link_tx_ready[c];" \
    "port-ready-in-reset@core-reset-offer-sweep@xbar_port.v@rst_n && !hold &&@!hold &&" \
    "skid-ready-in-reset@core-reset-offer-sweep@xbar_skid.v@assign in_ready = rst_n && spare_empty;@assign in_ready = spare_empty;" \
    "uplink-not-left@uplink-drop-in-replies@crossbar.v@port_left <= {drop, uplink_drop};@port_left <= {drop, 1'b0};" \
    "uplink-request-kept@uplink-and-port@crossbar.v@end else if (uplink_drop && !choose_host && (control_forwarding || control_forward)) begin@end else if (1'b0) begin" \
    "readout-set-without-port-3@readout-cut-kept@crossbar.v@readout_ports      <= active[1];@readout_ports      <= active[1] & 12'hFFB;" \
    "dropped-source-awaited@two-ports-restart-and-kept@xbar_sc_merge.v@waiting <= waiting & ~source_drop &@waiting <= waiting &" \
    "reply-address-at-reset-value@address-moved@crossbar.v@.hub_address(hub_address), .timeout_us(slow_control_timeout_us)@.hub_address(16'hF000), .timeout_us(slow_control_timeout_us)" \
    "busy-release-address-at-reset-value@address-moved@crossbar.v@.hub_address(hub_address), .timeout_us(trigger_timeout_us)@.hub_address(16'hF000), .timeout_us(trigger_timeout_us)" \
    "status-address-at-reset-value@address-moved@crossbar.v@status_data    <= {TYPE_HDR, hub_address,@status_data    <= {TYPE_HDR, 16'hF000," \
    "hub-only-at-reset-address@address-moved@crossbar.v@(control_target == hub_address) &&@(control_target == 16'hF000) &&" \
    "address-stuck-at-moved@address-moved@crossbar.v@.hub_address(hub_address), .timeout_us(slow_control_timeout_us)@.hub_address(16'hF123), .timeout_us(slow_control_timeout_us)" \
    "stayed-port-marked-missing@two-ports-kept@xbar_sc_merge.v@missing <= missing | (waiting & source_drop);@missing <= missing | (waiting & source_drop) | 13'h0002;" \
    "control-trailer-skips-port-1@two-ports-kept@crossbar.v@: {control_set, 1'b1}),@: {control_set & 12'hFFE, 1'b1})," \
    "readout-trailer-skips-port-1@readout-cut-kept@crossbar.v@: {readout_set, 1'b0}),@: {readout_set & 12'hFFE, 1'b0})," \
    "merged-length-zero@uplink-and-port@xbar_sc_merge.v@{{(15-ADDR_WIDTH){1'b0}}, written}, number};@16'h0000, number};" \
    "disabled-source-awaited@enable-at-take-sweep@crossbar.v@.source_drop({drop, 1'b0})@.source_drop({drop & port_enable[12:1], 1'b0})" \
    "host-reply-lost@core-reset-offer-sweep@crossbar.v@.out_valid(host_reply_valid), .out_ready(host_reply_ready)@.out_valid(), .out_ready(host_reply_ready)" \
    "busy-release-never-sent@uplink-drop-in-replies@xbar_busy_merge.v@out_valid <= 1'b1;@out_valid <= 1'b0;" \
    "status-never-sent@uplink-drop-in-replies@crossbar.v@if (!status_valid && reply_valid && descriptor_valid) begin@if (1'b0) begin" \
    "rejoined-port-given-rest@rejoin-sweep@crossbar.v@: {control_set, 1'b1}),@: {active[2], 1'b1})," \
    "rejoined-port-given-readout-trailer@rejoin-sweep@crossbar.v@: {readout_set, 1'b0}),@: {active[1], 1'b0})," \
    "due-not-kept@short-drop-sweep@xbar_port.v@due <= open_after && (due || left) && !close;@due <= open_after && left && !close;" \
    "uplink-restart-not-a-drop@uplink-restart-sweep@crossbar.v@wire        uplink_drop = ~up[0] | restarted[0] | hung_reported[0];@wire        uplink_drop = ~up[0] | hung_reported[0];"

.PHONY: core-review

core-review:
	@mkdir -p $(CORE_REVIEW_BUILD)/planted
	@rm -f $(CORE_REVIEW_BUILD)/bench*.log $(CORE_REVIEW_BUILD)/planted/*.log
	@echo "core-review: compile"
	@$(IVERILOG) -g2012 -o $(CORE_REVIEW_BUILD)/bench $(CORE_REVIEW_TB) $(CORE_REVIEW_SOURCES)
	@# Run the cases in two halves and the planted faults two at a time, each on its own case, beside them
	@echo "core-review: run, with the planted faults beside it"
	@( running=0; for plant in $(CORE_REVIEW_PLANTS); do \
	    name=$${plant%%@*}; rest=$${plant#*@}; case=$${rest%%@*}; rest=$${rest#*@}; \
	    file=$${rest%%@*}; rest=$${rest#*@}; original=$${rest%%@*}; planted=$${rest#*@}; \
	    $(PLANT_COPY) \
	        rtl/core/$$file "$$original" "$$planted" $(CORE_REVIEW_BUILD)/planted/$$name.v || continue; \
	    sources=""; for source in $(CORE_REVIEW_SOURCES); do \
	        if [ "$$(basename $$source)" = "$$file" ]; then sources="$$sources $(CORE_REVIEW_BUILD)/planted/$$name.v"; \
	        else sources="$$sources $$source"; fi; \
	    done; \
	    ( $(IVERILOG) -g2012 -o $(CORE_REVIEW_BUILD)/planted/$$name $(CORE_REVIEW_TB) $$sources && \
	      timeout 300 $(VVP) -n $(CORE_REVIEW_BUILD)/planted/$$name +case=$$case \
	          > $(CORE_REVIEW_BUILD)/planted/$$name.log 2>&1 ) & \
	    running=$$((running + 1)); if [ $$running -ge 2 ]; then wait -n; running=$$((running - 1)); fi; \
	done; wait ) & plants=$$!; \
	timeout 300 $(VVP) -n $(CORE_REVIEW_BUILD)/bench +part=1 > $(CORE_REVIEW_BUILD)/bench_1.log 2>&1 & first=$$!; \
	timeout 300 $(VVP) -n $(CORE_REVIEW_BUILD)/bench +part=2 2>&1 | tee $(CORE_REVIEW_BUILD)/bench_2.log | grep -v '^    '; \
	wait $$first; grep -v '^    ' $(CORE_REVIEW_BUILD)/bench_1.log; \
	cat $(CORE_REVIEW_BUILD)/bench_1.log $(CORE_REVIEW_BUILD)/bench_2.log > $(CORE_REVIEW_BUILD)/bench.log; \
	wait $$plants
	@# Judge the run against the listed misses
	@log=$(CORE_REVIEW_BUILD)/bench.log; \
	[ "$$(grep -cE '^[0-9]+ passed, [0-9]+ failed$$' $$log)" = 2 ] || { echo "core-review: a half has no summary line"; exit 1; }; \
	cases=$$(grep -cE '^(PASS|FAIL) ' $$log); [ "$$cases" -gt 0 ] || { echo "core-review: no case ran"; exit 1; }; \
	listed=$$(grep -vE '^(#|$$)' $(CORE_REVIEW_MISSES) | cut -d: -f1); status=0; \
	for name in $$(grep '^FAIL ' $$log | cut -d' ' -f2); do \
	    if echo "$$listed" | grep -qxF "$$name"; then echo "core-review: $$name fails, listed miss"; \
	    else echo "core-review: $$name fails and is not listed"; status=1; fi; \
	done; \
	for name in $$listed; do \
	    grep -q "^FAIL $$name\b" $$log || { echo "core-review: listed miss $$name did not fail"; status=1; }; \
	done; \
	exit $$status
	@# Each planted fault must fail its case, which passes on the design
	@grep '^PASS ' $(CORE_REVIEW_BUILD)/bench.log | cut -d' ' -f2 > $(CORE_REVIEW_BUILD)/passing.txt
	@status=0; for plant in $(CORE_REVIEW_PLANTS); do \
	    name=$${plant%%@*}; rest=$${plant#*@}; case=$${rest%%@*}; log=$(CORE_REVIEW_BUILD)/planted/$$name.log; \
	    if ! grep -qxF "$$case" $(CORE_REVIEW_BUILD)/passing.txt; then \
	        echo "core-review: planted fault $$name: case $$case does not pass on the design"; status=1; \
	    elif grep -q "^FAIL $$case\b" $$log 2>/dev/null; then \
	        echo "core-review: planted fault $$name caught by $$case, $$(grep -m 1 '^  error' $$log | sed 's/^ *//')"; \
	    else echo "core-review: planted fault $$name not caught by $$case"; status=1; fi; \
	done; exit $$status
	@echo "core-review: passed, every failing case listed and every planted fault caught"

CI_TARGETS += core-review
