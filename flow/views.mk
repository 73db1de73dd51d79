# the makefile includes this after flow/backend.mk
views = $(BUILD)/views
views_run = $(views)/run
views_rules = $(BUILD)/rules/rules.json
VIEW_CORNERS = slow typical fast

# the SRAM views are typical only and serve every corner
view_libs_slow = $(SLOW_LIBS)
view_libs_typical = $(subst _SS_,_TT_,$(strip $(slow_libs))) $(MACRO_LIBS)
view_libs_fast = $(FAST_LIBS)

view_files = $(addprefix $(views)/$(DESIGN_TOP),.gds .lef .v .sdc $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef))

check_views = $(PYTHON) scripts/check_views.py --design $(DESIGN_TOP) --corners $(VIEW_CORNERS) --tech-lef $(TECH_LEF)

# layout and netlist as the final stage wrote them, the netlist without fill and tap cells
$(views)/$(DESIGN_TOP).gds: $(final)/final.gds
	@mkdir -p $(views)
	cp $< $@
$(views)/$(DESIGN_TOP).v: $(final)/final.odb
	@mkdir -p $(views)
	cp $(final)/final.v $@

# abstract of the L-shaped block
$(views_run)/abstract.stamp: $(final)/final.odb FORCE
	@$(stamp) $@ flow/abstract.tcl scripts/abstract_outline.py $(final)/final.odb $(final)/final.def $(views_rules)
$(views)/$(DESIGN_TOP).lef: $(views_run)/abstract.stamp
	VIEW_DIR=$(views_run) $(layout_command) flow/abstract.tcl > $(views_run)/abstract.log 2>&1 \
	    || (tail -20 $(views_run)/abstract.log && false)
	$(PYTHON) scripts/abstract_outline.py --abstract $(views_run)/abstract.lef --def $(final)/final.def \
	    --rules $(views_rules) --tech-lef $(TECH_LEF) --out $@

# timing model, parasitics and constraints, one session for each corner
view_stamps = $(VIEW_CORNERS:%=$(views_run)/%.stamp)
view_models = $(VIEW_CORNERS:%=$(views)/$(DESIGN_TOP)_%.lib)
view_parasitics = $(VIEW_CORNERS:%=$(views)/$(DESIGN_TOP)_%.spef)

$(view_stamps): $(views_run)/%.stamp: $(final)/final.odb FORCE
	@$(stamp) $@ flow/views.tcl constraints/views.sdc constraints/func.sdc $(final)/final.odb "=$(view_libs_$*)"
$(view_models): $(views)/$(DESIGN_TOP)_%.lib: $(views_run)/%.stamp
	@mkdir -p $(views_run)/$*
	VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" VIEW_DIR=$(views_run)/$* $(layout_command) flow/views.tcl \
	    > $(views_run)/$*.log 2>&1 || (tail -30 $(views_run)/$*.log && false)
	@! $(call unmatched_constraints,$(views_run)/$*.log)
	mv $(views_run)/$*/$(DESIGN_TOP).spef $(views)/$(DESIGN_TOP)_$*.spef
	mv $(views_run)/$*/$(DESIGN_TOP).lib $@
$(view_parasitics): $(views)/$(DESIGN_TOP)_%.spef: $(views)/$(DESIGN_TOP)_%.lib
	@test -s $@ || (echo "$@ was not written" && false)

$(views)/$(DESIGN_TOP).sdc: $(views)/$(DESIGN_TOP)_slow.lib
	cp $(views_run)/slow/$(DESIGN_TOP).sdc $@

# every view, then a check of each against the netlist's ports
views: $(view_files)
	$(check_views) --views $(views) --def $(final)/final.def --rules $(views_rules)

# each broken view must be caught, and the good set must pass
check-views-cases:
	$(PYTHON) tests/cases/run_views_cases.py --out $(views_run)/cases -- $(check_views)

.PHONY: views check-views-cases
