MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TRACE := tests/cases/messages_flit_deadlock.trace
MODEL_UNTIMED_TRACE := tests/cases/messages_untimed_deadlock.trace
LINK_STALE_TRACE := tests/cases/link_restart_stale_ready.trace
LINK_SLOTS_TRACE := tests/cases/link_restart_stale_slots.trace
LINK_ONE_SHOT_TRACE := tests/cases/link_restart_one_shot.trace

FLIT_VARIANT := -e 's/COUNT_IN_FLITS : false/COUNT_IN_FLITS : true/' \
                -e 's/ALL_ENTRIES : true/ALL_ENTRIES : false/'
UNTIMED_VARIANT := -e 's/RELEASE_BY_TIME : true/RELEASE_BY_TIME : false/'
# a single thread searches strictly breadth first, so the saved trace is the shortest and
# the same in every run
UNTIMED_THREADS := 1
ALLOCATOR_ONLY := -e 's/CHECK_INJECTION : true/CHECK_INJECTION : false/'
INJECTION_ONLY := -e 's/CHECK_ALLOCATOR : true/CHECK_ALLOCATOR : false/'
LINK_COUNTS_ONLY := -e 's/CHECK_ARRIVALS : true/CHECK_ARRIVALS : false/'
LINK_NO_HOLD := -e 's/ENABLE_HOLD : 2 \* DELAY;/ENABLE_HOLD : 0;/'
LINK_STRICT := -e 's/SAME_CYCLE_READY : true/SAME_CYCLE_READY : false/'
LINK_DELAY3 := -e 's/DELAY : 2;/DELAY : 3;/' -e 's/SLOTS : 3;/SLOTS : 2;/'
LINK_ONE_SHOT := $(LINK_NO_HOLD) -e 's/ONE_SHOT : false/ONE_SHOT : true/'

# 1 GHz grade's restart hold, scaled
# a hold covers delays up to (hold + 3) / 2, so a hold of 2 stands for the 850 MHz grade's
# 1,024 cycles and covers a delay of 2, and the grade's doubled hold of 4 covers 3.
# at a delay of 3 the short hold must fail, as 1,024 cycles do on a 550-cycle link.
# delay 4 with holds of 4 and 8 shows the same but runs past five minutes
LINK_GRADE_1G := -e 's/DELAY : 2;/DELAY : 3;/' -e 's/ENABLE_HOLD : 2 \* DELAY;/ENABLE_HOLD : 4;/'
LINK_SHORT_HOLD := -e 's/DELAY : 2;/DELAY : 3;/' -e 's/ENABLE_HOLD : 2 \* DELAY;/ENABLE_HOLD : 2;/'

# $(call model_build,name,source,sed expressions[,threads])
define model_build
	sed -e '' $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@changed=$$(diff $(2) $(MODEL_BUILD)/$(1).m | grep -c '^>'); \
	  if [ "$$changed" != $(words $(filter -e,$(3))) ]; then \
	    echo "model $(1): FAIL, $$changed of $(words $(filter -e,$(3))) switches set in $(2)"; exit 1; \
	  fi
	$(RUMUR) --threads $(or $(4),$(MODEL_THREADS)) --deadlock-detection off --colour off \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	  echo $$status > $(MODEL_BUILD)/$(1).status
endef

# $(call model_expect,name,pass or deadlock or slots)
define model_expect
	@status=$$(cat $(MODEL_BUILD)/$(1).status); \
	  log=$(MODEL_BUILD)/$(1).log; \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\./\1 states in \2 s/p' $$log); \
	  case "$(2)" in \
	    deadlock) failure='invariant "no packet stuck" failed' ;; \
	    slots) failure='invariant "slots conserved" failed' ;; \
	    stale) failure='ready marker after the neighbor left ready' ;; \
	    *) failure= ;; \
	  esac; \
	  if [ "$$status" = 124 ]; then \
	    echo "model $(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; echo $(1) >> $(MODEL_BUILD)/misses; \
	  elif [ "$(2)" = pass ] && [ "$$status" = 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $(1): PASS, $$states"; \
	  elif [ -n "$$failure" ] && [ "$$status" = 1 ] && grep -q "$$failure" $$log; then \
	    echo "model $(1): PASS, $$failure as expected, $$states"; \
	  else \
	    echo "model $(1): FAIL, exit $$status, expected $(2), see $$log"; \
	    grep -A 2 -m 1 'error trace for the error' $$log | tail -1; \
	    echo $(1) >> $(MODEL_BUILD)/misses; \
	  fi
endef

# $(call model_trace,name,file,error,first line)
define model_trace
	@grep -A 2 'error trace for the error' $(MODEL_BUILD)/$(1).log | grep -q '$(3)' || \
	  { echo "model-trace: $(1) did not fail with $(3), so $(2) is not written"; exit 1; }
	{ echo "$(4)"; \
	  sed -n '/error trace for the error/,/End of the error trace/p' $(MODEL_BUILD)/$(1).log; } > $(2)
endef

.PHONY: model model-rumur model-run model-trace

model-rumur:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/misses

model-run: model-rumur
	$(call model_build,messages,model/messages.m,)
	$(call model_build,messages_flits,model/messages.m,$(FLIT_VARIANT))
	$(call model_build,messages_untimed,model/messages.m,$(UNTIMED_VARIANT),$(UNTIMED_THREADS))
	$(call model_build,pipeline_allocator,model/pipeline.m,$(ALLOCATOR_ONLY))
	$(call model_build,pipeline_injection,model/pipeline.m,$(INJECTION_ONLY))
	$(call model_build,link_restart,model/link_restart.m,)
	$(call model_build,link_restart_strict,model/link_restart.m,$(LINK_STRICT))
	$(call model_build,link_restart_delay3,model/link_restart.m,$(LINK_DELAY3))
	$(call model_build,link_restart_no_hold,model/link_restart.m,$(LINK_NO_HOLD))
	$(call model_build,link_restart_no_hold_counts,model/link_restart.m,$(LINK_NO_HOLD) $(LINK_COUNTS_ONLY))
	$(call model_build,link_restart_one_shot,model/link_restart.m,$(LINK_ONE_SHOT))
	$(call model_build,link_restart_grade_1g,model/link_restart.m,$(LINK_GRADE_1G))
	$(call model_build,link_restart_grade_1g_short_hold,model/link_restart.m,$(LINK_SHORT_HOLD))
	$(call model_build,link_restart_grade_1g_short_hold_counts,model/link_restart.m,$(LINK_SHORT_HOLD) $(LINK_COUNTS_ONLY))

model: model-run
	$(call model_expect,messages,pass)
	$(call model_expect,messages_flits,deadlock)
	$(call model_expect,messages_untimed,deadlock)
	$(call model_expect,pipeline_allocator,pass)
	$(call model_expect,pipeline_injection,pass)
	$(call model_expect,link_restart,pass)
	$(call model_expect,link_restart_strict,pass)
	$(call model_expect,link_restart_delay3,pass)
	$(call model_expect,link_restart_no_hold,stale)
	$(call model_expect,link_restart_no_hold_counts,slots)
	$(call model_expect,link_restart_one_shot,slots)
	$(call model_expect,link_restart_grade_1g,pass)
	$(call model_expect,link_restart_grade_1g_short_hold,stale)
	$(call model_expect,link_restart_grade_1g_short_hold_counts,slots)
	@if [ -s $(MODEL_BUILD)/misses ]; then echo "model: FAIL, misses: $$(tr '\n' ' ' < $(MODEL_BUILD)/misses)"; exit 1; fi

model-trace: model-run
	$(call model_trace,messages_flits,$(MODEL_TRACE),no packet stuck,Generated by make model-trace from model/messages.m with COUNT_IN_FLITS true and ALL_ENTRIES false.)
	$(call model_trace,messages_untimed,$(MODEL_UNTIMED_TRACE),no packet stuck,Generated by make model-trace from model/messages.m with RELEASE_BY_TIME false.)
	$(call model_trace,link_restart_no_hold,$(LINK_STALE_TRACE),ready marker after the neighbor left ready,Generated by make model-trace from model/link_restart.m with ENABLE_HOLD 0.)
	$(call model_trace,link_restart_no_hold_counts,$(LINK_SLOTS_TRACE),slots conserved,Generated by make model-trace from model/link_restart.m with ENABLE_HOLD 0 and CHECK_ARRIVALS false.)
	$(call model_trace,link_restart_one_shot,$(LINK_ONE_SHOT_TRACE),slots conserved,Generated by make model-trace from model/link_restart.m with ENABLE_HOLD 0 and ONE_SHOT true.)
