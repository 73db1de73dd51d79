# benches of the release 1.1 copy: the design's runs and the restart runs on one router, and the ring of three
restart_bench_default_goal := $(.DEFAULT_GOAL)

RESTART_SRC = $(RESTART_BUILD)/src
RESTART_BENCH = $(RESTART_BUILD)/bench
RESTART_RING = $(RESTART_BUILD)/ring
COPY_CELLS = rtl/ram/fakeram7_64x256.sv rtl/ram/fakeram_256x64.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESTART_VERILATOR = verilator --binary --timing -O2 -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

# runs of the copy's sign-off configuration, then its extra bench
define RESTART_RUNS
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
export RESTART_RUNS

define RESTART_EXTRA_RUNS
+test=neighbor_reset
+test=both_reset
+test=drain_reset
+test=enable_held
+test=cut_packet
+test=restart_workload
+test=model_traces
endef
export RESTART_EXTRA_RUNS

define RING_RUNS
+test=router_reset
+test=both_reset
+test=drain_reset
+test=enable_held
+test=cut_packet
+test=workload
endef
export RING_RUNS

# one line per run: name, verdict, seconds and figures; $(1) is the binary, $(2) the log folder, $(3) the period in ns
define run_bench_lines
{ \
	    mkdir -p $(2); failed=0; total_start=$$(date +%s.%N); \
	    while read -r args; do \
	        [ -n "$$args" ] || continue; \
	        name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	        log=$(2)/$$name.log; \
	        start=$$(date +%s.%N); \
	        timeout 120 $(1) $$args +period_ns=$(3) > $$log 2>&1 < /dev/null; \
	        seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	        verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	        if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	            result=pass; \
	        else \
	            result=FAIL; failed=$$((failed + 1)); \
	        fi; \
	        figures=$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | cut -d' ' -f2- | tr '\n' ' '); \
	        printf '%-24s %-5s %6.2f s  %s\n' "$$name" "$$result" "$$seconds" "$$figures"; \
	        [ "$$result" = pass ] || grep -m 3 -e '^ERROR' -e 'BENCH FAIL' $$log | sed 's/^/    /'; \
	    done; \
	    printf 'all runs %.2f s, %d failed\n' "$$(awk "BEGIN { print $$(date +%s.%N) - $$total_start }")" "$$failed"; \
	    [ $$failed -eq 0 ]; \
	}
endef

# a copy's bench, built in the copy's source folder; $(1) is the copy's build folder, $(2) the top,
# $(3) the bench's file list in the copy, $(4) the bench's build folder
define build_copy_bench
	@mkdir -p $(4)
	cd $(1)/src && $(RESTART_VERILATOR) --top-module $(2) -Mdir $(abspath $(4))/obj \
	    $$(cat rtl/files.f) $(COPY_CELLS) $$(cat $(3)) > $(abspath $(4))/build.log 2>&1 \
	    || { tail -20 $(abspath $(4))/build.log; exit 1; }
endef

$(RESTART_BENCH)/obj/Vabacus_rtr_tb: $(RESTART_BUILD)/design.json
	$(call build_copy_bench,$(RESTART_BUILD),abacus_rtr_tb,tb/files.f,$(RESTART_BENCH))

$(RESTART_RING)/obj/Vabacus_ring_tb: $(RESTART_BUILD)/design.json
	$(call build_copy_bench,$(RESTART_BUILD),abacus_ring_tb,tb/ring_files.f,$(RESTART_RING))

.PHONY: restart-bench restart-extra restart-ring

# the copy's design bench, with the figures to set against release 1.0's from bench-local
restart-bench: $(RESTART_BENCH)/obj/Vabacus_rtr_tb
	@printf '%s\n' "$$RESTART_RUNS" | $(call run_bench_lines,$(RESTART_BENCH)/obj/Vabacus_rtr_tb,$(RESTART_BENCH)/logs,1.176)

restart-extra: $(RESTART_BENCH)/obj/Vabacus_rtr_tb
	@printf '%s\n' "$$RESTART_EXTRA_RUNS" | $(call run_bench_lines,$(RESTART_BENCH)/obj/Vabacus_rtr_tb,$(RESTART_BENCH)/logs,1.176)

restart-ring: $(RESTART_RING)/obj/Vabacus_ring_tb
	@printf '%s\n' "$$RING_RUNS" | $(call run_bench_lines,$(RESTART_RING)/obj/Vabacus_ring_tb,$(RESTART_RING)/logs,1.176)

# this file adds no default goal to the Makefile that includes it
.DEFAULT_GOAL := $(restart_bench_default_goal)
