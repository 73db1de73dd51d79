# release 1.1: the link restart, applied as patches to a copy of the sources
RESTART_TOP = abacus_rtr_restart
RESTART_BUILD = build/$(RESTART_TOP)
RESTART_PATCHES = eco/link_restart/series $(addprefix eco/link_restart/,$(shell sed -e 's/#.*//' eco/link_restart/series 2>/dev/null))

$(RESTART_BUILD)/src.stamp: FORCE
	@mkdir -p $(RESTART_BUILD)
	@$(stamp) $@ scripts/eco_copy.py $(RESTART_PATCHES) design.json $(sort $(shell find rtl tb tests -type f))

$(RESTART_BUILD)/design.json: $(RESTART_BUILD)/src.stamp
	$(PYTHON) scripts/eco_copy.py --eco eco/link_restart --out $(RESTART_BUILD)

restart-src: $(RESTART_BUILD)/design.json

.PHONY: restart-src

# sign-off's function checks on the patched copy and its benches
restart-function: restart-src
	signoff run signoff/$(RESTART_TOP).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(RESTART_BUILD)/function

.PHONY: restart-function
