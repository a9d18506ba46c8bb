# Gigabit port: each Ethernet domain reset alone, with an access in the first cycle after it

GBE_RESET_BUILD = $(BUILD)/gbe_reset
GBE_RESET_TB := tests/unit/gbe/gbe_reset_tb.v
GBE_RESET_MISSES := tests/unit/gbe/gbe_reset_misses.txt
GBE_RESET_SOURCES = $(GBE_RTL) $(GBE_CORE_LIB)
IVERILOG ?= iverilog
VVP ?= vvp

# Planted faults: name, the case that must catch it, file under rtl/core, original text, planted text
GBE_RESET_PLANTS := \
    "fifo-ready-in-reset@tx-held-builder@lib/lib_fifo_dc.v@wr_room        <= 1'b0;@wr_room        <= 1'b1;" \
    "fifo-reset-one-side@tx-first-word@lib/lib_fifo_dc.v@wire both_rst_n = wr_rst_n & rd_rst_n;@wire both_rst_n = wr_rst_n;" \
    "start-word-without-room@tx-first-word@gbe_port.v@else if (event_valid && fifo_write_ready)@else if (event_valid)" \
    "receive-valid-preset@rx-arp-first-cycle@gbe_mac_rx.v@rx_dv   <= 1'b0;@rx_dv   <= 1'b1;" \
    "receiver-without-reset@rx-pause-first-cycle@gbe_port.v@.rst_n             (gbe_rx_rst_n),@.rst_n             (1'b1),"

.PHONY: gbe-reset-first gbe-reset-first-plants
CI_TARGETS += gbe-reset-first gbe-reset-first-plants

# Judge the log against the misses file: a failing case must be listed, a
# listed case must still fail, and the summary line must be there.
gbe-reset-first: gbe-sources
	@mkdir -p $(GBE_RESET_BUILD)
	@[ -f $(GBE_RESET_MISSES) ] || { echo "gbe-reset-first: missing $(GBE_RESET_MISSES)"; exit 1; }
	@echo "gbe-reset-first: compile"
	@$(IVERILOG) -g2012 -o $(GBE_RESET_BUILD)/bench.vvp -s gbe_reset_tb $(GBE_RESET_TB) $(GBE_RESET_SOURCES)
	@rm -f $(GBE_RESET_BUILD)/bench.log
	@$(UNIT_RUN) gbe-reset-first $(GBE_RESET_BUILD)/bench.log timeout 170 $(VVP) -n $(GBE_RESET_BUILD)/bench.vvp || true
	@awk -v misses=$(GBE_RESET_MISSES) ' \
	    BEGIN { while ((getline line < misses) > 0) if (line !~ /^#/ && line != "") { split(line, field, "\t"); listed[field[1]] = 1 } } \
	    $$1 == "PASS" { passed[$$2] = 1 } \
	    $$1 == "FAIL" { failed[$$2] = 1 } \
	    /^[0-9]+ passed, [0-9]+ failed$$/ { summary = 1 } \
	    END { status = 0; \
	        if (!summary) { print "gbe-reset-first: no summary line"; status = 1 } \
	        for (name in failed) if (name in listed) print "gbe-reset-first: listed miss " name; \
	            else { print "gbe-reset-first: unlisted failure " name; status = 1 } \
	        for (name in listed) if (name in passed && !(name in failed)) { print "gbe-reset-first: listed miss passes, remove it: " name; status = 1 } \
	            else if (!(name in failed)) { print "gbe-reset-first: listed case not run: " name; status = 1 } \
	        exit status }' $(GBE_RESET_BUILD)/bench.log || { echo "gbe-reset-first: failures"; exit 1; }
	@echo "gbe-reset-first: passed, every failing case listed"

# Build each planted copy and run only the case that must catch it, all side
# by side. The case must pass in the run of gbe-reset-first.
gbe-reset-first-plants: gbe-reset-first
	@mkdir -p $(GBE_RESET_BUILD)/planted
	@rm -f $(GBE_RESET_BUILD)/planted/*.log
	@for plant in $(GBE_RESET_PLANTS); do \
	    name=$${plant%%@*}; rest=$${plant#*@}; case=$${rest%%@*}; rest=$${rest#*@}; \
	    file=$${rest%%@*}; rest=$${rest#*@}; original=$${rest%%@*}; planted=$${rest#*@}; \
	    mkdir -p $(GBE_RESET_BUILD)/planted/$$name; \
	    $(PLANT_COPY) rtl/core/$$file "$$original" "$$planted" \
	        $(GBE_RESET_BUILD)/planted/$$name/$$(basename $$file) || { echo "gbe-reset-first-plants: $$name not planted"; exit 1; }; \
	    sources=""; for source in $(GBE_RESET_SOURCES); do \
	        if [ "$$source" = "rtl/core/$$file" ]; then sources="$$sources $(GBE_RESET_BUILD)/planted/$$name/$$(basename $$file)"; \
	        else sources="$$sources $$source"; fi; \
	    done; \
	    echo "gbe-reset-first-plants: $$name, run $$case"; \
	    ( $(IVERILOG) -g2012 -o $(GBE_RESET_BUILD)/planted/$$name/bench.vvp -s gbe_reset_tb $(GBE_RESET_TB) $$sources && \
	      timeout 170 $(VVP) -n $(GBE_RESET_BUILD)/planted/$$name/bench.vvp +case=$$case \
	          > $(GBE_RESET_BUILD)/planted/$$name.log 2>&1 ) & \
	done; wait
	@status=0; for plant in $(GBE_RESET_PLANTS); do \
	    name=$${plant%%@*}; rest=$${plant#*@}; case=$${rest%%@*}; log=$(GBE_RESET_BUILD)/planted/$$name.log; \
	    if ! grep -q "^PASS $$case\$$" $(GBE_RESET_BUILD)/bench.log; then \
	        echo "gbe-reset-first-plants: $$name: case $$case does not pass on the design"; status=1; \
	    elif grep -q "^FAIL $$case " $$log 2>/dev/null; then \
	        echo "gbe-reset-first-plants: $$name caught by $$case, $$(grep -m 1 '^  error' $$log | sed 's/^ *//')"; \
	    else echo "gbe-reset-first-plants: $$name not caught by $$case"; status=1; fi; \
	done; exit $$status
	@echo "gbe-reset-first-plants: passed, every planted fault caught"
