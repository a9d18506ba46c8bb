# Host reset and trace lost-record cases, written from the host, interface and trace chapters

HOST_TRACE_REVIEW_BUILD := $(BUILD)/review
HOST_TRACE_REVIEW_RTL ?= rtl/core
HOST_TRACE_REVIEW_LIB := $(addprefix $(HOST_TRACE_REVIEW_RTL)/lib/,lib_fifo_dc.v lib_sram_dc.v lib_sync.v lib_reset_sync.v)
HOST_REVIEW_SOURCES = tests/unit/host/host_review_tb.v tests/unit/host/ft232h_model.v \
	$(addprefix $(HOST_TRACE_REVIEW_RTL)/,host_bridge.v host_bus.v host_framer.v host_core_port.v) $(HOST_TRACE_REVIEW_LIB)
HOST_REVIEW_MISSES := tests/unit/host/host_review_misses.txt
TRACE_REVIEW_SOURCES = tests/unit/trace/trace_review_tb.v tests/unit/trace/sdram_model.v \
	$(addprefix $(HOST_TRACE_REVIEW_RTL)/,trace_tap.v trace_capture.v sdram_ctrl.v) $(HOST_TRACE_REVIEW_LIB)
TRACE_REVIEW_MISSES := tests/unit/trace/trace_review_misses.txt
IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: host-review trace-review
CI_TARGETS += host-review trace-review

# Judge a bench log against its misses file: a failing case must be listed,
# a listed case must still fail, and the summary line must be there.
HOST_TRACE_REVIEW_JUDGE = awk -v misses=$(2) -v label=$(1) ' \
	BEGIN { while ((getline line < misses) > 0) if (line !~ /^\#/ && line != "") { split(line, field, "\t"); listed[field[1]] = 1 } } \
	$$2 == "PASS" { passed[$$3] = 1 } \
	$$2 == "FAIL" { failed[$$3] = 1 } \
	/ passed, [0-9]+ failed$$/ { summary = 1 } \
	END { status = 0; \
	    if (!summary) { print label ": no summary line"; status = 1 } \
	    for (name in failed) if (name in listed) print label ": listed miss " name; \
	        else { print label ": unlisted failure " name; status = 1 } \
	    for (name in listed) if (name in passed && !(name in failed)) { print label ": listed miss passes, remove it: " name; status = 1 } \
	        else if (!(name in failed)) { print label ": listed case not run: " name; status = 1 } \
	    exit status }' $(3)

# Run both pin stagings side by side, each with its own log.
host-review:
	@mkdir -p $(HOST_TRACE_REVIEW_BUILD)
	@for stages in 0 2; do \
	    echo "host-review: compiling, PIN_STAGES $$stages"; \
	    $(IVERILOG) -g2012 -P host_review_tb.PIN_STAGES=$$stages -o $(HOST_TRACE_REVIEW_BUILD)/host$$stages.vvp \
	        -s host_review_tb $(HOST_REVIEW_SOURCES) || exit 1; \
	done
	@echo "host-review: running PIN_STAGES 2 in the background and PIN_STAGES 0 here"
	@timeout 300 $(VVP) -n $(HOST_TRACE_REVIEW_BUILD)/host2.vvp > $(HOST_TRACE_REVIEW_BUILD)/host2.log 2>&1 & pid=$$!; \
	timeout 300 $(VVP) -n $(HOST_TRACE_REVIEW_BUILD)/host0.vvp | tee $(HOST_TRACE_REVIEW_BUILD)/host0.log; \
	wait $$pid; grep -E 'FAIL|passed' $(HOST_TRACE_REVIEW_BUILD)/host2.log | sed 's/^/PIN_STAGES 2: /'; \
	status=0; \
	$(call HOST_TRACE_REVIEW_JUDGE,host-review-0,$(HOST_REVIEW_MISSES),$(HOST_TRACE_REVIEW_BUILD)/host0.log) || status=1; \
	$(call HOST_TRACE_REVIEW_JUDGE,host-review-2,$(HOST_REVIEW_MISSES),$(HOST_TRACE_REVIEW_BUILD)/host2.log) || status=1; \
	[ $$status -eq 0 ] || { echo "host-review: failures"; exit 1; }
	@echo "host-review: passed"

trace-review:
	@mkdir -p $(HOST_TRACE_REVIEW_BUILD)
	@echo "trace-review: compiling"
	@$(IVERILOG) -g2012 -o $(HOST_TRACE_REVIEW_BUILD)/trace.vvp -s trace_review_tb $(TRACE_REVIEW_SOURCES)
	@timeout 600 $(VVP) -n $(HOST_TRACE_REVIEW_BUILD)/trace.vvp | tee $(HOST_TRACE_REVIEW_BUILD)/trace.log
	@$(call HOST_TRACE_REVIEW_JUDGE,trace-review,$(TRACE_REVIEW_MISSES),$(HOST_TRACE_REVIEW_BUILD)/trace.log) \
	    || { echo "trace-review: failures"; exit 1; }
	@echo "trace-review: passed"
