# the makefile includes this ahead of its own folder variables
layout = $(BUILD)/layout
final = $(BUILD)/final
export FINAL_DIR = $(final)

FAST_LIBS = $(subst _SS_,_FF_,$(strip $(slow_libs))) $(MACRO_LIBS)
export FAST_LIBS

backend_common = $(layout_common) flow/corners.tcl flow/extract.tcl $(ROUTE_HOOK) "=$(FAST_LIBS)"

# clock tree, routing and the final database, each restarted only when the content of its inputs changes
$(layout)/cts.stamp: $(layout)/placed.odb FORCE
	@$(stamp) $@ $(backend_common) flow/cts.tcl $(layout)/placed.odb
$(layout)/global_route.stamp: $(layout)/cts.odb FORCE
	@$(stamp) $@ $(backend_common) flow/global_route.tcl $(layout)/cts.odb
$(layout)/routed_first.stamp: $(layout)/global_route.odb FORCE
	@$(stamp) $@ $(backend_common) flow/route.tcl $(layout)/global_route.odb
$(layout)/routed.stamp: $(layout)/routed_first.odb FORCE
	@$(stamp) $@ $(backend_common) flow/post_route.tcl $(layout)/routed_first.odb
$(layout)/eco.stamp: $(layout)/routed.odb FORCE
	@$(stamp) $@ $(backend_common) flow/eco.tcl $(layout)/routed.odb $(layout)/routed_drc.rpt
$(final)/final.stamp: $(layout)/eco.odb FORCE
	@$(stamp) $@ $(backend_common) flow/finish.tcl $(layout)/eco.odb

$(layout)/cts.odb: $(layout)/cts.stamp
	$(call run_layout,cts,cts)
$(layout)/global_route.odb: $(layout)/global_route.stamp
	$(call run_layout,global_route,global_route)
$(layout)/routed_first.odb: $(layout)/routed_first.stamp
	$(call run_layout,route,route)
$(layout)/routed.odb: $(layout)/routed.stamp
	$(call run_layout,post_route,post_route)
$(layout)/eco.odb: $(layout)/eco.stamp
	$(call run_layout,eco,eco)
$(final)/final.odb: $(final)/final.stamp
	$(call run_layout,finish,final)

# cell layouts merged into the routed DEF
GDS_MERGE = $(or $(PYTHON_EXE),python3) scripts/gds_merge.py
KIT_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(final)/gds.stamp: $(final)/final.odb FORCE
	@$(stamp) $@ scripts/gds_merge.py $(final)/final.def $(KIT_LAYERS) $(CELL_GDS)
$(final)/final.gds: $(final)/gds.stamp
	$(GDS_MERGE) --def $(final)/final.def --layers $(KIT_LAYERS) --lef $(TECH_LEF) $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram.*' --top $(DESIGN_TOP) --out $@.tmp > $(final)/gds.log 2>&1 \
	    || (tail -20 $(final)/gds.log && false)
	mv $@.tmp $@
	@tail -3 $(final)/gds.log

cts: $(layout)/cts.odb
global-route: $(layout)/global_route.odb
route: $(layout)/routed.odb
eco: $(layout)/eco.odb
final: $(final)/final.odb
gds: $(final)/final.gds

# one whole sign-off of the final layout, about an hour at 8 jobs; SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff-full: $(final)/final.gds
	signoff run signoff/$(DESIGN_TOP).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(dir $(BUILD))signoff_full

# the release bars on the same build, with nothing left open
signoff-release: $(final)/final.gds
	signoff run signoff/$(DESIGN_TOP).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --release --out $(dir $(BUILD))signoff_release

.PHONY: cts global-route route eco final gds signoff-full signoff-release
