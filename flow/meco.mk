# release 1.3 ECO: the GIVEN_UP correction wired from the base's spare cells, metal layers only
meco_layout = $(MECO_BUILD)/layout
meco_patch = $(MECO_BUILD)/patch
meco_final = $(MECO_BUILD)/final
spares_final = $(SPARES_BUILD)/final

# the corrected copy synthesized with the grade's settings, for equivalence
meco_make = $(MAKE) --no-print-directory BUILD=$(MECO_BUILD) RTL_FILES="$$(cat $(MECO_BUILD)/rtl_files.txt)" \
    FUNC_SDC=$(GRADE_SDC) GRID_EXTRA=$(SPARES_GRID)

meco-synth: meco-src
	$(meco_make) synth

# the patch alone, in the base's terms, on the spare types
PATCH_TOP = given_up_patch
PATCH_RTL = flow/meco/given_up_patch.sv
PATCH_SDC = constraints/meco_patch.sdc
PATCH_CELLS = INVx1 INVx2 NAND2x1 NAND2x2 NOR2x1 NOR2x2 AOI21x1 OAI21x1 XOR2x1 XNOR2x1 MAJx2 BUFx2 BUFx4
PATCH_LIBS = $(foreach library,$(slow_libs),$(if $(findstring _RVT_SS_,$(library)),$(library)))
PATCH_DIR = $(meco_patch)

$(meco_patch)/patch.stamp: FORCE
	@mkdir -p $(meco_patch)
	@$(stamp) $@ $(PATCH_RTL) $(PATCH_SDC) tools/patch_synth.tcl "=$(PATCH_CELLS) $(PATCH_LIBS)"
$(meco_patch)/patch.v: $(meco_patch)/patch.stamp
	$(patch_synth_command) > $(meco_patch)/synth.log 2>&1 || (tail -20 $(meco_patch)/synth.log && false)
	@$(call synth_summary,$(meco_patch)/synth.log)

# the cut at the base's registers, and the binding onto free spares near them
$(meco_patch)/bind.stamp: $(meco_patch)/patch.v FORCE
	@$(stamp) $@ scripts/meco_cut.py scripts/meco_bind.py $(GRADE_BUILD)/synth/synth.v $(meco_patch)/patch.v \
	    $(spares_final)/final.def
$(meco_patch)/edit.tcl: $(meco_patch)/bind.stamp
	$(PYTHON) scripts/meco_cut.py --netlist $(GRADE_BUILD)/synth/synth.v --out $(meco_patch)/cut.txt
	$(PYTHON) scripts/meco_bind.py --def $(spares_final)/final.def --patch $(meco_patch)/patch.v --cut $(meco_patch)/cut.txt \
	    --out $(meco_patch) > $(meco_patch)/bind.log || (cat $(meco_patch)/bind.log && false)
	@cat $(meco_patch)/bind.log

meco-patch: $(meco_patch)/patch.v
meco-bind: $(meco_patch)/edit.tcl

# the edits on the base's final database: no cell added, moved or resized
meco_env = BUILD_DIR=$(meco_layout) RULES_TCL=$(SPARES_BUILD)/rules/rules.tcl FUNC_SDC=$(GRADE_SDC)

$(meco_layout)/patched.stamp: $(meco_patch)/edit.tcl FORCE
	@mkdir -p $(meco_layout)
	@$(stamp) $@ flow/setup.tcl flow/meco_edit.tcl $(meco_patch)/edit.tcl $(spares_final)/final.odb
$(meco_layout)/patched.def: $(meco_layout)/patched.stamp
	$(meco_env) MECO_BASE_ODB=$(spares_final)/final.odb MECO_EDIT=$(meco_patch)/edit.tcl \
	    $(layout_command) flow/meco_edit.tcl > $(meco_layout)/edit.log 2>&1 || (tail -20 $(meco_layout)/edit.log && false)

meco-edit: $(meco_layout)/patched.def

.PHONY: meco-synth meco-patch meco-bind meco-edit
