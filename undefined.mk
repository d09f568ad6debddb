# release 1.4: status bit RING_UNDEFINED, a metal-only change on release 1.3's final database.
# The patches in eco/undefined/ are applied to a copy of the RTL, bench and model under build/undefined/src.
UNDEFINED := build/undefined
UNDEFINED_SRC := $(UNDEFINED)/src
UNDEFINED_PATCHES := $(sort $(wildcard eco/undefined/*.patch))
UNDEFINED_BASE := $(shell git ls-files rtl tb model tests/test_model.py 2>/dev/null || find rtl tb model tests/test_model.py -type f)

# patched copy
.PHONY: undefined-src
undefined-src: $(UNDEFINED_SRC)/.done
INPUTS_undefined_src = $(UNDEFINED_BASE) $(UNDEFINED_PATCHES)
$(UNDEFINED_SRC)/.done: $(STAMPS)/undefined_src.sha
	rm -rf $(UNDEFINED_SRC) && mkdir -p $(UNDEFINED_SRC)
	cp -r --parents $(UNDEFINED_BASE) $(UNDEFINED_SRC)/
	for patch in $(UNDEFINED_PATCHES); do (cd $(UNDEFINED_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	touch $@

# the patched copy, synthesized with release 1.3's settings, for the equivalence check
UNDEFINED_FLOW := $(CURDIR)/$(UNDEFINED)/flow
UNDEFINED_SYNTH := $(UNDEFINED_FLOW)/results/ihp-sg13g2/xpc/base/1_2_yosys.v
UNDEFINED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/undefined/design.json"))["files"]))')
INPUTS_undefined_synth = $(UNDEFINED_RTL) flow/config.mk $(CONSTRAINTS)
$(STAMPS)/undefined_synth.sha: $(UNDEFINED_SRC)/.done
.PHONY: undefined-synth
undefined-synth: $(UNDEFINED_SYNTH)
$(UNDEFINED_SYNTH): $(STAMPS)/undefined_synth.sha
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(UNDEFINED_FLOW) \
	  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(addprefix $(CURDIR)/,$(UNDEFINED_RTL))" do-yosys-canonicalize do-yosys

# the patched model's tests
.PHONY: undefined-model-test undefined-function
undefined-model-test: $(UNDEFINED_SRC)/.done
	cd $(UNDEFINED_SRC) && /usr/bin/python3 -m pytest -q tests

# function checks of the change's configuration on the patched copy, part of the landing test
undefined-function: $(UNDEFINED_SRC)/.done
	signoff run signoff/xpc_undefined.toml --only lock,design,bench,coverage,mutants --out build/signoff/undefined_function -j 4
