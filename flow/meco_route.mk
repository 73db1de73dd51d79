# metal-only ECO routing: the changed nets routed alone beside every other net held as it stands, then spliced
# MECO_PATCHED_DEF is the base's final DEF with the patch's connections, MECO_CHANGED_NETS lists the nets whose
# connections changed, one a line
MECO_PATCHED_DEF ?=
MECO_CHANGED_NETS ?=
MECO_ROUTE_DIR ?= $(BUILD)/meco_route
MECO_BASE_DEF ?= $(BUILD)/final/final.def
MECO_RULES_TCL ?= $(RULES_TCL)
MECO_CHECK_HOOK = tools/meco_check_hook.tcl

meco_pin = taskset -c $(CPU_SET)
meco_require = test -n "$(MECO_PATCHED_DEF)" -a -n "$(MECO_CHANGED_NETS)" || { echo "MECO_PATCHED_DEF and MECO_CHANGED_NETS must be given"; false; }
meco_session_common = flow/setup.tcl flow/corners.tcl $(FUNC_SDC) $(MECO_RULES_TCL) $(ROUTE_HOOK) \
    "=$(SLOW_LIBS) $(FAST_LIBS) $(CELL_LEFS) $(MACRO_LEFS)"

define run_meco
	@mkdir -p $(MECO_ROUTE_DIR)
	BUILD_DIR=$(MECO_ROUTE_DIR) RULES_TCL=$(MECO_RULES_TCL) MECO_CHANGED_NETS=$(MECO_CHANGED_NETS) $(1) \
	    $(layout_command) $(2) > $(MECO_ROUTE_DIR)/$(3).log 2>&1 || (tail -30 $(MECO_ROUTE_DIR)/$(3).log && false)
	@! $(call unmatched_constraints,$(MECO_ROUTE_DIR)/$(3).log)
endef

# every other signal and clock net becomes a special net with its wiring as it stands
$(MECO_ROUTE_DIR)/hold.stamp: FORCE
	@$(meco_require)
	@$(stamp) $@ scripts/hold_nets.py scripts/def_wiring.py $(MECO_PATCHED_DEF) $(MECO_CHANGED_NETS) $(TECH_LEF)
$(MECO_ROUTE_DIR)/scratch.def: $(MECO_ROUTE_DIR)/hold.stamp
	$(meco_pin) $(PYTHON) scripts/hold_nets.py --def $(MECO_PATCHED_DEF) --nets $(MECO_CHANGED_NETS) --lef $(TECH_LEF) --out $@.tmp \
	    > $(MECO_ROUTE_DIR)/hold.log 2>&1 || (cat $(MECO_ROUTE_DIR)/hold.log && false)
	mv $@.tmp $@
	@cat $(MECO_ROUTE_DIR)/hold.log

# the changed nets routed with the flow's layers, rules and hook
$(MECO_ROUTE_DIR)/route.stamp: $(MECO_ROUTE_DIR)/scratch.def FORCE
	@$(stamp) $@ $(meco_session_common) flow/meco_route.tcl $(MECO_ROUTE_DIR)/scratch.def
$(MECO_ROUTE_DIR)/routed.def: $(MECO_ROUTE_DIR)/route.stamp
	$(call run_meco,MECO_SCRATCH_DEF=$(MECO_ROUTE_DIR)/scratch.def MECO_ROUTED_DEF=$@.tmp,flow/meco_route.tcl,route)
	mv $@.tmp $@
	@grep -E "^meco:" $(MECO_ROUTE_DIR)/route.log

# the new wiring in the patched DEF gives the ECO's final DEF
$(MECO_ROUTE_DIR)/splice.stamp: $(MECO_ROUTE_DIR)/routed.def FORCE
	@$(stamp) $@ scripts/splice_nets.py scripts/def_wiring.py $(MECO_PATCHED_DEF) $(MECO_CHANGED_NETS) $(MECO_ROUTE_DIR)/routed.def
$(MECO_ROUTE_DIR)/final.def: $(MECO_ROUTE_DIR)/splice.stamp
	$(meco_pin) $(PYTHON) scripts/splice_nets.py --def $(MECO_PATCHED_DEF) --routed $(MECO_ROUTE_DIR)/routed.def --nets $(MECO_CHANGED_NETS) \
	    --lef $(TECH_LEF) --out $@.tmp > $(MECO_ROUTE_DIR)/splice.log 2>&1 || (cat $(MECO_ROUTE_DIR)/splice.log && false)
	mv $@.tmp $@
	@cat $(MECO_ROUTE_DIR)/splice.log

# the ECO's GDS by the final stage's own merge
$(MECO_ROUTE_DIR)/final.gds: $(MECO_ROUTE_DIR)/final.def
	$(meco_pin) $(GDS_MERGE) --def $< --layers $(KIT_LAYERS) --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' --top $(DESIGN_TOP) --out $@.tmp > $(MECO_ROUTE_DIR)/gds.log 2>&1 \
	    || (tail -20 $(MECO_ROUTE_DIR)/gds.log && false)
	mv $@.tmp $@
	@tail -3 $(MECO_ROUTE_DIR)/gds.log

held-scratch: $(MECO_ROUTE_DIR)/scratch.def
held-route: $(MECO_ROUTE_DIR)/routed.def
held-splice: $(MECO_ROUTE_DIR)/final.def
held-gds: $(MECO_ROUTE_DIR)/final.gds

# the router reads every held net of the scratch DEF with the shapes of the patched DEF
meco_shapes = MECO_SHAPES_DEF=$(1) MECO_SHAPES_OUT=$(2) $(layout_command) flow/meco_shapes.tcl > $(2:.txt=.log) 2>&1 \
    || (tail -20 $(2:.txt=.log) && false)
compare_held_shapes = $(meco_pin) $(PYTHON) scripts/compare_held_shapes.py --nets $(MECO_CHANGED_NETS)

held-check-scratch: $(MECO_ROUTE_DIR)/scratch.def
	$(call meco_shapes,$(MECO_PATCHED_DEF),$(MECO_ROUTE_DIR)/patched_shapes.txt)
	$(call meco_shapes,$(MECO_ROUTE_DIR)/scratch.def,$(MECO_ROUTE_DIR)/scratch_shapes.txt)
	$(compare_held_shapes) --patched $(MECO_ROUTE_DIR)/patched_shapes.txt --scratch $(MECO_ROUTE_DIR)/scratch_shapes.txt

# a held segment moved by one track in a copy of the scratch DEF must fail it
held-check-scratch-case: held-check-scratch
	@mkdir -p $(MECO_ROUTE_DIR)/cases
	expected=$$($(PYTHON) tests/cases/make_hold_case.py --scratch $(MECO_ROUTE_DIR)/scratch.def \
	    --out $(MECO_ROUTE_DIR)/cases/hold_moved.def) && \
	$(call meco_shapes,$(MECO_ROUTE_DIR)/cases/hold_moved.def,$(MECO_ROUTE_DIR)/cases/hold_moved_shapes.txt) && \
	rm -f $(MECO_ROUTE_DIR)/cases/hold_moved.def && \
	$(expect) meco_hold_moved_segment --fail "$$expected" --log $(MECO_ROUTE_DIR)/cases/hold_moved.log -- \
	    $(compare_held_shapes) --patched $(MECO_ROUTE_DIR)/patched_shapes.txt --scratch $(MECO_ROUTE_DIR)/cases/hold_moved_shapes.txt

# the wiring of every net but the changed ones, between the base's and the ECO's final DEFs
check_wiring = $(meco_pin) $(PYTHON) scripts/check_wiring.py --lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS) $(MACRO_LEFS))

held-check-wiring: $(MECO_ROUTE_DIR)/final.def
	$(check_wiring) --base $(MECO_BASE_DEF) --eco $(MECO_ROUTE_DIR)/final.def --nets $(MECO_CHANGED_NETS) --report $(MECO_ROUTE_DIR)/wiring.rpt

# the router's own checks about the changed nets in the spliced DEF, and in the base at the same places
meco_check = BUILD_DIR=$(MECO_ROUTE_DIR) RULES_TCL=$(MECO_RULES_TCL) MECO_CHANGED_NETS=$(MECO_CHANGED_NETS) MECO_CHECK_HOOK=$(MECO_CHECK_HOOK) \
    MECO_CHECK_NAME=$(1) MECO_CHECK_DEF=$(2) $(3) $(layout_command) flow/meco_check.tcl > $(MECO_ROUTE_DIR)/check_$(1).log 2>&1

held-check-route: $(MECO_ROUTE_DIR)/final.def
	@rm -f $(MECO_ROUTE_DIR)/check_eco.txt $(MECO_ROUTE_DIR)/check_base.txt $(MECO_ROUTE_DIR)/check_eco_boxes.txt
	@status=0; $(call meco_check,eco,$(MECO_ROUTE_DIR)/final.def) || status=1; \
	if [ -f $(MECO_ROUTE_DIR)/check_eco_boxes.txt ]; then \
	    $(call meco_check,base,$(MECO_BASE_DEF),MECO_CHECK_BOXES=$(MECO_ROUTE_DIR)/check_eco_boxes.txt); \
	    cat $(MECO_ROUTE_DIR)/check_base.txt || tail -20 $(MECO_ROUTE_DIR)/check_base.log; \
	fi; \
	cat $(MECO_ROUTE_DIR)/check_eco.txt || { tail -20 $(MECO_ROUTE_DIR)/check_eco.log; status=1; }; exit $$status

# the patched DEF, whose changed nets still have their old wiring, must fail those checks
held-check-route-case: held-check-route
	$(expect) meco_route_unrouted_patch --fail "patched: FAIL" --log $(MECO_ROUTE_DIR)/cases/route_unrouted_patch.log -- \
	    sh -c '$(call meco_check,patched,$(MECO_PATCHED_DEF),MECO_CHECK_BOXES=$(MECO_ROUTE_DIR)/check_eco_boxes.txt); \
	    status=$$?; cat $(MECO_ROUTE_DIR)/check_patched.txt; exit $$status'

# planted faults that the wiring check must catch, on the ECO's final DEF
held-wiring-cases: $(MECO_ROUTE_DIR)/final.def
	$(meco_pin) $(PYTHON) tests/cases/run_wiring_cases.py --base $(MECO_BASE_DEF) --eco $(MECO_ROUTE_DIR)/final.def --nets $(MECO_CHANGED_NETS) \
	    --lef $(TECH_LEF) --out $(MECO_ROUTE_DIR)/cases -- $(check_wiring)

.PHONY: held-scratch held-route held-splice held-gds held-check-scratch held-check-scratch-case held-check-wiring held-check-route held-check-route-case held-wiring-cases
