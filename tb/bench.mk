bench_default_goal := $(.DEFAULT_GOAL)

BENCH_TOP = abacus_rtr_tb
BENCH_BUILD = build/tb
BENCH_FILES = $(shell cat tb/files.f)
BENCH_RTL = $(shell cat rtl/files.f)
BENCH_PERIOD_NS = 1.176

# models of the SRAM macros, and of the kit's clock gate that the RTL instantiates
BENCH_CELLS = $(wildcard rtl/ram/*.sv) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# runs of the sign-off configuration, one per line of plusargs
define BENCH_RUNS
+test=workload
+test=latency
+test=random +seed=1
+test=random +seed=2
+test=random +seed=3
+test=slots
+test=registers
+test=core_reset
+test=reg_reset
+test=eject
+test=saturation
+test=starve
+test=starve_same_input
+test=starve_same_input_free
+test=starve_blocked_channel
+test=reserve_rotation
+test=eject_slow
+test=starve_slow_return
+test=reserve_every_output
+test=reserve_other_channel
+test=inject_slow_return
endef
export BENCH_RUNS

$(BENCH_BUILD)/obj/V$(BENCH_TOP): $(BENCH_FILES) $(BENCH_RTL) tb/files.f rtl/files.f
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	    -Mdir $(BENCH_BUILD)/obj $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	    || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

.PHONY: bench-local
bench-local: $(BENCH_BUILD)/obj/V$(BENCH_TOP)
	@mkdir -p $(BENCH_BUILD)/logs
	@printf '%s\n' "$$BENCH_RUNS" | { \
	    failed=0; total_start=$$(date +%s.%N); \
	    while read -r args; do \
	        [ -n "$$args" ] || continue; \
	        name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	        log=$(BENCH_BUILD)/logs/$$name.log; \
	        start=$$(date +%s.%N); \
	        $(BENCH_BUILD)/obj/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	        seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	        verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	        if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	            result=pass; \
	        else \
	            result=FAIL; failed=$$((failed + 1)); \
	        fi; \
	        figures=$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | cut -d' ' -f2- | tr '\n' ' '); \
	        printf '%-22s %-5s %6.2f s  %s\n' "$$name" "$$result" "$$seconds" "$$figures"; \
	        [ "$$result" = pass ] || grep -m 3 -e '^ERROR' -e 'BENCH FAIL' $$log | sed 's/^/    /'; \
	    done; \
	    printf 'all runs %.2f s, %d failed\n' "$$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }")" "$$failed"; \
	    [ $$failed -eq 0 ]; \
	}

TEST_TARGETS += bench-local

# this file adds no default goal to the Makefile that includes it
.DEFAULT_GOAL := $(bench_default_goal)
