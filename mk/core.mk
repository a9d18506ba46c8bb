# Core-clock units: crossbar, sub-event builder and slow-control endpoint

CORE_UNITS_BUILD := $(BUILD)/core
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator
YOSYS ?= yosys
NEXTPNR_ECP5 ?= nextpnr-ecp5

# Copy a file with one text replaced, which must occur exactly once
PLANT_COPY = python3 -c "import sys; s = open(sys.argv[1]).read(); assert s.count(sys.argv[2]) == 1, 'pattern not found once'; open(sys.argv[4], 'w').write(s.replace(sys.argv[2], sys.argv[3]))"

CORE_UNITS_SOURCES := rtl/core/crossbar.v rtl/core/xbar_skid.v rtl/core/xbar_hold.v rtl/core/xbar_fanout.v \
                rtl/core/xbar_busy_merge.v rtl/core/xbar_sc_merge.v rtl/core/xbar_port.v rtl/core/xbar_queue.v rtl/core/core_reg_fifo.v \
                rtl/core/subevent_builder.v rtl/core/sc_endpoint.v
CORE_UNITS_TOPS := crossbar subevent_builder sc_endpoint xbar_port
CORE_UNITS_SMOKE_TB := tb/unit/core/core_smoke_tb.v

.PHONY: core-lint core-smoke core-boundary core-ooc

core-lint:
	@command -v $(VERILATOR) > /dev/null || { echo "core-lint: $(VERILATOR) not found"; exit 1; }
	@set -e; for top in $(CORE_UNITS_TOPS); do \
	    echo "core-lint: $$top"; \
	    $(VERILATOR) --lint-only -Wall -Irtl/core -Irtl/core/lib rtl/core/$$top.v --top-module $$top; \
	done
	@echo "core-lint: core_ooc_top"
	@$(VERILATOR) --lint-only -Wall -Irtl/core -Irtl/core/lib flow/core/core_ooc_top.v --top-module core_ooc_top
	@echo "core-lint: passed"

core-smoke:
	@mkdir -p $(CORE_UNITS_BUILD)/planted
	@echo "core-smoke: compile"
	@$(IVERILOG) -g2012 -o $(CORE_UNITS_BUILD)/core_smoke.vvp $(CORE_UNITS_SMOKE_TB) $(CORE_UNITS_SOURCES) rtl/core/lib/lib_sram_sdp.v
	@$(VVP) -n $(CORE_UNITS_BUILD)/core_smoke.vvp | tee $(CORE_UNITS_BUILD)/core_smoke.log
	@grep -q '^core-smoke: PASS' $(CORE_UNITS_BUILD)/core_smoke.log
	@set -e; for plant in "xbar_busy_merge.v@status <= status | status_in;@status <= status;" \
	        "subevent_builder.v@current + 4'd1@current" \
	        "xbar_sc_merge.v@for (c = 12; c >= 0; c = c - 1)@for (c = 0; c <= 12; c = c + 1)"; do \
	    file=$${plant%%@*}; rest=$${plant#*@}; original=$${rest%%@*}; planted=$${rest#*@}; \
	    echo "core-smoke: planted fault in $$file: '$$planted'"; \
	    $(PLANT_COPY) \
	        rtl/core/$$file "$$original" "$$planted" $(CORE_UNITS_BUILD)/planted/$$file; \
	    sources=""; for source in $(CORE_UNITS_SOURCES); do \
	        if [ "$$(basename $$source)" = "$$file" ]; then sources="$$sources $(CORE_UNITS_BUILD)/planted/$$file"; \
	        else sources="$$sources $$source"; fi; \
	    done; \
	    $(IVERILOG) -g2012 -o $(CORE_UNITS_BUILD)/planted/core_smoke.vvp $(CORE_UNITS_SMOKE_TB) $$sources rtl/core/lib/lib_sram_sdp.v; \
	    $(VVP) -n $(CORE_UNITS_BUILD)/planted/core_smoke.vvp > $(CORE_UNITS_BUILD)/planted/core_smoke.log; \
	    if grep -q '^core-smoke: FAIL' $(CORE_UNITS_BUILD)/planted/core_smoke.log; then \
	        grep -m 1 '^FAIL' $(CORE_UNITS_BUILD)/planted/core_smoke.log; \
	    else echo "core-smoke: planted fault not caught"; exit 1; fi; \
	done
	@echo "core-smoke: passed, every planted fault caught"

# Register at both ends of every stream between a port and the centre units,
# checked on hub_core's netlist and on each planted fault
core-boundary:
	@mkdir -p $(CORE_UNITS_BUILD)/boundary
	@python3 flow/core/boundary_check.py --rtl rtl/core --work $(CORE_UNITS_BUILD)/boundary \
	    --plants flow/core/boundary_plants.tsv

# Out-of-context place and route at 80 MHz, a third above the 60 MHz core clock
CORE_OOC_SEEDS ?= 1 2 3

core-ooc:
	@mkdir -p $(CORE_UNITS_BUILD)
	@echo "core-ooc: synthesize crossbar, builder and endpoint as one block"
	@$(YOSYS) -q -l $(CORE_UNITS_BUILD)/core_ooc_yosys.log flow/core/core_ooc.ys
	@echo "core-ooc: synthesize the units apart for their cell counts"
	@$(YOSYS) -q -l $(CORE_UNITS_BUILD)/core_units_yosys.log flow/core/core_units.ys
	@# Run the seeds side by side, one core each
	@for seed in $(CORE_OOC_SEEDS); do \
	    echo "core-ooc: place and route, seed $$seed"; \
	    ( $(NEXTPNR_ECP5) --85k --package CABGA554 --speed 8 --out-of-context --freq 80 --seed $$seed \
	        --json $(CORE_UNITS_BUILD)/core_ooc.json --report $(CORE_UNITS_BUILD)/core_ooc_report_$$seed.json \
	        --log $(CORE_UNITS_BUILD)/core_ooc_nextpnr_$$seed.log > /dev/null 2>&1; \
	      echo $$? > $(CORE_UNITS_BUILD)/core_ooc_$$seed.status ) & \
	done; wait
	@status=0; for seed in $(CORE_OOC_SEEDS); do \
	    echo "core-ooc: seed $$seed"; \
	    if [ "$$(cat $(CORE_UNITS_BUILD)/core_ooc_$$seed.status)" != 0 ]; then \
	        tail -20 $(CORE_UNITS_BUILD)/core_ooc_nextpnr_$$seed.log; status=1; continue; fi; \
	    python3 flow/core/ooc_summary.py --report $(CORE_UNITS_BUILD)/core_ooc_report_$$seed.json \
	        --units $(CORE_UNITS_BUILD) --target 80 || status=1; \
	done; exit $$status

# Broadcast fan-out alone, and the same bench on planted faults
CORE_FANOUT_TB := tb/unit/core/xbar_fanout_tb.v

.PHONY: core-fanout

core-fanout:
	@mkdir -p $(CORE_UNITS_BUILD)/fanout/planted
	@echo "core-fanout: compile"
	@$(IVERILOG) -g2012 -o $(CORE_UNITS_BUILD)/fanout/bench $(CORE_FANOUT_TB) rtl/core/xbar_fanout.v
	@timeout 300 tests/unit/run_bench.sh core-fanout $(CORE_UNITS_BUILD)/fanout/bench.log \
	    $(VVP) -n $(CORE_UNITS_BUILD)/fanout/bench
	@set -e; for plant in \
	        "pending-never-cleared@(port_load | (pending & ~out_ready & ~{PORTS{load}}))@(port_load | pending)" \
	        "overflow-not-raised@port_overflow <= port_lost;@port_overflow <= {PORTS{1'b0}};" \
	        "overflow-when-taken@({PORTS{load}} & port_live & pending & ~out_ready)@({PORTS{load}} & port_live & pending)" \
	        "left-port-reported@({PORTS{load}} & port_live & pending & ~out_ready)@({PORTS{load}} & pending & ~out_ready)" \
	        "unaddressed-port-keeps-bit@(pending & ~out_ready & ~{PORTS{load}})@(pending & ~out_ready)" \
	        "wait-all-ignored@(WAIT_ALL != 0) ? &port_free : 1'b1@1'b1" \
	        "left-port-not-flushed@pending       <= port_live & (@pending       <= (" \
	        "left-port-holds-ready@port_room | ~port_live;@port_room;"; do \
	    name=$${plant%%@*}; rest=$${plant#*@}; original=$${rest%%@*}; planted=$${rest#*@}; \
	    echo "core-fanout: planted fault $$name"; \
	    $(PLANT_COPY) \
	        rtl/core/xbar_fanout.v "$$original" "$$planted" $(CORE_UNITS_BUILD)/fanout/planted/xbar_fanout_$$name.v; \
	    $(IVERILOG) -g2012 -o $(CORE_UNITS_BUILD)/fanout/planted/$$name $(CORE_FANOUT_TB) \
	        $(CORE_UNITS_BUILD)/fanout/planted/xbar_fanout_$$name.v; \
	    timeout 300 $(VVP) -n $(CORE_UNITS_BUILD)/fanout/planted/$$name > $(CORE_UNITS_BUILD)/fanout/planted/$$name.log 2>&1 || true; \
	    if grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(CORE_UNITS_BUILD)/fanout/planted/$$name.log; then \
	        echo "core-fanout: caught by $$(grep -m 1 '^FAIL' $(CORE_UNITS_BUILD)/fanout/planted/$$name.log)"; \
	    else echo "core-fanout: planted fault $$name not caught"; exit 1; fi; \
	done
	@echo "core-fanout: passed, every planted fault caught"

CI_TARGETS += core-lint core-smoke core-boundary core-fanout
RELEASE_TARGETS += core-ooc

# Hung-port registers of the endpoint, and the same bench on planted faults
ENDPOINT_HUNG_BUILD := $(BUILD)/endpoint/hung
ENDPOINT_HUNG_TB := tests/unit/core/endpoint_hung_tb.v

.PHONY: unit-endpoint-hung

unit-endpoint-hung:
	@mkdir -p $(ENDPOINT_HUNG_BUILD)/planted
	@echo "unit-endpoint-hung: compile"
	@$(IVERILOG) -g2012 -o $(ENDPOINT_HUNG_BUILD)/bench $(ENDPOINT_HUNG_TB) rtl/core/sc_endpoint.v
	@timeout 300 tests/unit/run_bench.sh unit-endpoint-hung $(ENDPOINT_HUNG_BUILD)/bench.log \
	    $(VVP) -n $(ENDPOINT_HUNG_BUILD)/bench
	@set -e; for plant in \
	        "clear-misses-hung-drops@late_subevents    <= 16'h0000;\n            hung_drops        <= 16'h0000;\n        end else begin@late_subevents    <= 16'h0000;\n        end else begin" \
	        "hung-drops-wraps@saturate_add(hung_drops, {3'b000, hung_drop_event})@hung_drops + {15'h0000, hung_drop_event}" \
	        "hung-ports-shifted@{19'h00000, hung_ports_seen}@{19'h00000, hung_ports_seen[12:1], 1'b0}"; do \
	    name=$${plant%%@*}; rest=$${plant#*@}; original=$${rest%%@*}; planted=$${rest#*@}; \
	    echo "unit-endpoint-hung: planted fault $$name"; \
	    python3 -c "import sys; s = open(sys.argv[1]).read(); a, b = (x.replace('\\\\n', '\n') for x in sys.argv[2:4]); \
	        assert s.count(a) == 1, 'pattern not found once'; open(sys.argv[4], 'w').write(s.replace(a, b))" \
	        rtl/core/sc_endpoint.v "$$original" "$$planted" $(ENDPOINT_HUNG_BUILD)/planted/sc_endpoint_$$name.v; \
	    $(IVERILOG) -g2012 -o $(ENDPOINT_HUNG_BUILD)/planted/$$name $(ENDPOINT_HUNG_TB) \
	        $(ENDPOINT_HUNG_BUILD)/planted/sc_endpoint_$$name.v; \
	    timeout 300 $(VVP) -n $(ENDPOINT_HUNG_BUILD)/planted/$$name > $(ENDPOINT_HUNG_BUILD)/planted/$$name.log 2>&1 || true; \
	    if grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(ENDPOINT_HUNG_BUILD)/planted/$$name.log; then \
	        echo "unit-endpoint-hung: caught by $$(grep -m 1 '^FAIL' $(ENDPOINT_HUNG_BUILD)/planted/$$name.log)"; \
	    else echo "unit-endpoint-hung: planted fault $$name not caught"; exit 1; fi; \
	done
	@echo "unit-endpoint-hung: passed, every planted fault caught"

CI_TARGETS += unit-endpoint-hung

# Drop, reset and full merge buffer cases of the unit bench, and the same cases on
# planted faults. A plant whose name ends in =CASE must fail that case.
CORE_UNITS_TB := tests/unit/core/core_units_tb.v

.PHONY: core-units-plants

core-units-plants:
	@mkdir -p $(CORE_UNITS_BUILD)/units/planted
	@echo "core-units-plants: compile"
	@$(IVERILOG) -g2012 -o $(CORE_UNITS_BUILD)/units/bench $(CORE_UNITS_TB) $(CORE_UNITS_SOURCES) rtl/core/lib/lib_sram_sdp.v
	@timeout 300 tests/unit/run_bench.sh core-units-plants $(CORE_UNITS_BUILD)/units/bench.log \
	    $(VVP) -n $(CORE_UNITS_BUILD)/units/bench +drop_and_reset_only
	@set -e; for plant in \
	        "busy-set-without-dropped-port@xbar_busy_merge.v@queue_ports[queue_tail]  <= trigger_ports;@queue_ports[queue_tail]  <= trigger_ports & ~port_drop;" \
	        "control-open-forgets-drop@xbar_sc_merge.v@open_dropped_held   <= source_drop;@open_dropped_held   <= 13'h0000;" \
	        "skid-ready-in-reset@xbar_skid.v@assign in_ready = rst_n && spare_empty;@assign in_ready = spare_empty;" \
	        "skid-ready-late@xbar_skid.v@out_valid   <= 1'b0;\n            spare_empty <= 1'b1;\n        end else if (flush)@out_valid   <= 1'b0;\n            spare_empty <= 1'b0;\n        end else if (flush)" \
	        "port-ready-in-reset@xbar_port.v@rst_n && !hold &&@!hold &&" \
	        "merge-lowest-waiting-when-full=full buffer: later ports finished before port 1 ends@xbar_sc_merge.v@if (eligible[c])@if (waiting[c])"; do \
	    name=$${plant%%@*}; rest=$${plant#*@}; file=$${rest%%@*}; rest=$${rest#*@}; \
	    required=""; case "$$name" in *=*) required=$${name#*=}; name=$${name%%=*};; esac; \
	    original=$${rest%%@*}; planted=$${rest#*@}; \
	    echo "core-units-plants: planted fault $$name in $$file"; \
	    python3 -c "import sys; s = open(sys.argv[1]).read(); a, b = (x.replace('\\\\n', '\n') for x in sys.argv[2:4]); \
	        assert s.count(a) == 1, 'pattern not found once'; open(sys.argv[4], 'w').write(s.replace(a, b))" \
	        rtl/core/$$file "$$original" "$$planted" $(CORE_UNITS_BUILD)/units/planted/$$name.v; \
	    sources=""; for source in $(CORE_UNITS_SOURCES); do \
	        if [ "$$(basename $$source)" = "$$file" ]; then sources="$$sources $(CORE_UNITS_BUILD)/units/planted/$$name.v"; \
	        else sources="$$sources $$source"; fi; \
	    done; \
	    $(IVERILOG) -g2012 -o $(CORE_UNITS_BUILD)/units/planted/$$name $(CORE_UNITS_TB) $$sources rtl/core/lib/lib_sram_sdp.v; \
	    timeout 300 $(VVP) -n $(CORE_UNITS_BUILD)/units/planted/$$name +drop_and_reset_only \
	        > $(CORE_UNITS_BUILD)/units/planted/$$name.log 2>&1 || true; \
	    if [ -n "$$required" ] && ! grep -qF "FAIL $$required (" $(CORE_UNITS_BUILD)/units/planted/$$name.log; then \
	        echo "core-units-plants: planted fault $$name does not fail '$$required'"; exit 1; \
	    elif grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(CORE_UNITS_BUILD)/units/planted/$$name.log; then \
	        echo "core-units-plants: caught by $$(grep -m 1 "^FAIL $$required" $(CORE_UNITS_BUILD)/units/planted/$$name.log)"; \
	    else echo "core-units-plants: planted fault $$name not caught"; exit 1; fi; \
	done
	@echo "core-units-plants: passed, every planted fault caught"

CI_TARGETS += core-units-plants

# Ports lost in the middle of a transfer, and the same bench on planted faults
CORE_DROP_BUILD := $(CORE_UNITS_BUILD)/drop
CORE_DROP_TB := tests/unit/core/xbar_drop_tb.v
CORE_DROP_SOURCES := rtl/core/crossbar.v rtl/core/xbar_skid.v rtl/core/xbar_hold.v rtl/core/xbar_fanout.v \
                rtl/core/xbar_busy_merge.v rtl/core/xbar_sc_merge.v rtl/core/xbar_port.v rtl/core/xbar_queue.v \
                rtl/core/core_reg_fifo.v rtl/core/lib/lib_sram_sdp.v

.PHONY: core-drop

core-drop:
	@mkdir -p $(CORE_DROP_BUILD)/planted
	@echo "core-drop: compile"
	@$(IVERILOG) -g2012 -o $(CORE_DROP_BUILD)/bench $(CORE_DROP_TB) $(CORE_DROP_SOURCES)
	@timeout 300 tests/unit/run_bench.sh core-drop $(CORE_DROP_BUILD)/bench.log $(VVP) -n $(CORE_DROP_BUILD)/bench
	@set -e; for plant in \
	        "crossbar.v@uplink-request-kept@end else if (uplink_drop && !choose_host && (control_forwarding || control_forward)) begin@end else if (1'b0) begin" \
	        "crossbar.v@uplink-readout-kept@end else if (uplink_drop && (readout_forwarding || readout_opened)) begin@end else if (1'b0) begin" \
	        "crossbar.v@uplink-not-left@port_left <= {drop, uplink_drop};@port_left <= {drop, 1'b0};" \
	        "xbar_port.v@left-ignored@due <= open_after && (due || left) && !close;@due <= open_after && due && !close;" \
	        "xbar_port.v@due-not-kept@due <= open_after && (due || left) && !close;@due <= open_after && left && !close;" \
	        "xbar_port.v@restart-keeps-open@end else if (drop) begin@end else if (1'b0) begin" \
	        "xbar_port.v@trailer-lost-at-take@transmit_empty[c] <= link_tx_ready[c] && !trailer_due;@transmit_empty[c] <= link_tx_ready[c];" \
	        "xbar_port.v@trailer-without-number@{TYPE_TRM, 16'h0000, close_number, 16'h8000, 16'h0000}@{TYPE_TRM, 16'h0000, 16'h0000, 16'h8000, 16'h0000}"; do \
	    file=$${plant%%@*}; rest=$${plant#*@}; name=$${rest%%@*}; rest=$${rest#*@}; \
	    original=$${rest%%@*}; planted=$${rest#*@}; \
	    echo "core-drop: planted fault $$name in $$file"; \
	    $(PLANT_COPY) \
	        rtl/core/$$file "$$original" "$$planted" $(CORE_DROP_BUILD)/planted/$$name.v; \
	    sources=""; for source in $(CORE_DROP_SOURCES); do \
	        if [ "$$(basename $$source)" = "$$file" ]; then sources="$$sources $(CORE_DROP_BUILD)/planted/$$name.v"; \
	        else sources="$$sources $$source"; fi; \
	    done; \
	    $(IVERILOG) -g2012 -o $(CORE_DROP_BUILD)/planted/$$name $(CORE_DROP_TB) $$sources; \
	    timeout 300 $(VVP) -n $(CORE_DROP_BUILD)/planted/$$name > $(CORE_DROP_BUILD)/planted/$$name.log 2>&1 || true; \
	    if grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(CORE_DROP_BUILD)/planted/$$name.log; then \
	        echo "core-drop: caught by $$(grep -m 1 '^FAIL' $(CORE_DROP_BUILD)/planted/$$name.log)"; \
	    else echo "core-drop: planted fault $$name not caught"; exit 1; fi; \
	done
	@echo "core-drop: passed, every planted fault caught"

CI_TARGETS += core-drop
