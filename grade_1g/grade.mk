# release 1.2: the 1 GHz speed grade, release 1.1's copy with the grade's own patches, built anew from synthesis
GRADE_TOP = abacus_rtr_1g
GRADE_BUILD ?= build/$(GRADE_TOP)
GRADE_SERIES ?= eco/link_restart grade_1g
GRADE_SDC = constraints/func_1g.sdc
grade_patches = $(foreach folder,$(GRADE_SERIES),$(folder)/series \
    $(addprefix $(folder)/,$(shell sed -e 's/#.*//' $(folder)/series 2>/dev/null)))

$(GRADE_BUILD)/src.stamp: FORCE
	@mkdir -p $(GRADE_BUILD)
	@$(stamp) $@ scripts/eco_copy.py $(grade_patches) design.json $(sort $(shell find rtl tb tests -type f))

$(GRADE_BUILD)/design.json: $(GRADE_BUILD)/src.stamp
	$(PYTHON) scripts/eco_copy.py $(addprefix --eco ,$(GRADE_SERIES)) --out $(GRADE_BUILD)

grade-src: $(GRADE_BUILD)/design.json

# the release's stage rules on the grade's build folder, copy and constraints
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES="$$(cat $(GRADE_BUILD)/rtl_files.txt)" \
    FUNC_SDC=$(GRADE_SDC)

GRADE_STAGES = synth place paths paths-cts cts global-route route eco final gds
$(GRADE_STAGES:%=grade-%): grade-src
	$(grade_make) $(@:grade-%=%)

# the baseline: release 1.1's RTL unchanged at 1.000 ns on release 1.0's floorplan, through the tree and hold repair
grade-baseline:
	$(MAKE) --no-print-directory grade-paths grade-paths-cts GRADE_BUILD=build/$(GRADE_TOP)_baseline GRADE_SERIES=eco/link_restart

.PHONY: grade-src $(GRADE_STAGES:%=grade-%) grade-baseline
