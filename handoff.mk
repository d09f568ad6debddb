# views of the block for the chip's top level, from the final database
HANDOFF ?= build/handoff
HANDOFF_ODB ?= $(ECO)/6_final.odb
HANDOFF_GDS ?= $(ECO)/6_final.gds
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_MODES ?= func shift capture
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/NAME_$(call handoff_sram_corner,$1).lib
# the kit has no SRAM view at -40 C, so the fast corner takes the one at -55 C, as sign-off does
handoff_sram_corner = $(if $(filter fast_1p32V_m40C,$1),fast_1p32V_m55C,$1)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1
# database, Liberty and parasitics of one corner, for a session that times the block
handoff_corner = XPC_ODB=$(HANDOFF_ODB) XPC_CELL_LIB=$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$1.lib \
  XPC_SRAM_LIBS=$(call HANDOFF_SRAM_LIBS,$1) XPC_SPEF=$(HANDOFF)/xpc_$1.spef

# The views are written at the 150 MHz grade whatever GRADE says, and the 137.5 MHz grade gets its own SDC of
# every mode. Both grades share the timing models, because write_timing_model keeps delays, setup and hold
# margins and clock latencies but no period or uncertainty. On run 24's final database the nine models written
# with grade_137.sdc and with grade_150.sdc are equal byte for byte (cmp), while the worst setup slack of func at
# slow is +0.089 ns at 7.272 ns and -0.374 ns at 6.666 ns.
HANDOFF_GRADE_SDC := $(CURDIR)/constraints/grade_150.sdc

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xpc_$(corner).spef)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xpc_$(mode)_$(corner).lib))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/xpc_$(mode).sdc)
HANDOFF_SDC_137 := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/xpc_137_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF)/xpc.gds $(HANDOFF)/xpc.lef $(HANDOFF)/xpc.v $(HANDOFF)/xpc_physical.v \
  $(HANDOFF_SPEF) $(HANDOFF_MODELS) $(HANDOFF_SDC) $(HANDOFF_SDC_137)

.PHONY: handoff handoff-check handoff-bad-inputs
handoff: $(HANDOFF_VIEWS)

# layout, as sign-off reads it
$(HANDOFF)/xpc.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/xpc.lef: $(HANDOFF_ODB) scripts/handoff/abstract.py
	mkdir -p $(HANDOFF_LOGS)
	XPC_ODB=$< XPC_LEF=$@ openroad -no_init -no_splash -python scripts/handoff/abstract.py > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }

$(HANDOFF)/xpc.v $(HANDOFF)/xpc_physical.v &: $(HANDOFF_ODB) scripts/handoff/netlist.tcl
	mkdir -p $(HANDOFF_LOGS)
	XPC_ODB=$< XPC_OUT=$(HANDOFF) $(HANDOFF_OPENROAD) -exit scripts/handoff/netlist.tcl > $(HANDOFF_LOGS)/netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/netlist.log; exit 1; }

$(HANDOFF_SPEF) &: $(HANDOFF_ODB) scripts/handoff/parasitics.tcl
	mkdir -p $(HANDOFF_LOGS)
	XPC_ODB=$< XPC_RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules XPC_OUT=$(HANDOFF) \
	  $(HANDOFF_OPENROAD) -exit scripts/handoff/parasitics.tcl > $(HANDOFF_LOGS)/parasitics.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/parasitics.log; exit 1; }

# one session for each mode and corner reads the constraints, and the slow one writes them out.
# A second one writes the timing model.
define handoff_model
$(HANDOFF)/work/slews_$1_$2.tcl $(if $(filter slow%,$2),$(HANDOFF)/xpc_$1.sdc) &: $(HANDOFF_ODB) $(HANDOFF)/xpc_$2.spef \
  $(HANDOFF_GRADE_SDC) $(wildcard constraints/xpc_*.sdc) scripts/handoff/constraints.tcl scripts/handoff/load_block.tcl
	mkdir -p $(HANDOFF)/work $(HANDOFF_LOGS)
	XPC_GRADE_SDC=$(HANDOFF_GRADE_SDC) $(call handoff_corner,$2) XPC_MODE=$1 XPC_SLEWS=$(HANDOFF)/work/slews_$1_$2.tcl \
	  $(if $(filter slow%,$2),XPC_SDC=$(HANDOFF)/xpc_$1.sdc) \
	  $(HANDOFF_OPENROAD) -exit scripts/handoff/constraints.tcl > $(HANDOFF_LOGS)/constraints_$1_$2.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/constraints_$1_$2.log; exit 1; }

$(HANDOFF)/xpc_$1_$2.lib: $(HANDOFF)/work/slews_$1_$2.tcl scripts/handoff/timing_model.tcl
	XPC_GRADE_SDC=$(HANDOFF_GRADE_SDC) $(call handoff_corner,$2) XPC_MODE=$1 XPC_CORNER=$2 XPC_SLEWS=$$< XPC_MODEL=$$@ \
	  $(HANDOFF_OPENROAD) -exit scripts/handoff/timing_model.tcl > $(HANDOFF_LOGS)/model_$1_$2.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/model_$1_$2.log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# constraints of the 137.5 MHz grade, read on the same database at the slow corner
$(HANDOFF)/xpc_137_%.sdc: $(HANDOFF_ODB) $(HANDOFF)/xpc_slow_1p08V_125C.spef $(GRADE_137_SDC) $(wildcard constraints/xpc_*.sdc) \
  scripts/handoff/constraints.tcl scripts/handoff/load_block.tcl
	mkdir -p $(HANDOFF_LOGS)
	XPC_GRADE_SDC=$(GRADE_137_SDC) $(call handoff_corner,slow_1p08V_125C) XPC_MODE=$* XPC_SDC=$@ \
	  $(HANDOFF_OPENROAD) -exit scripts/handoff/constraints.tcl > $(HANDOFF_LOGS)/constraints_137_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/constraints_137_$*.log; exit 1; }

# own check of the views against the final database
handoff-check: $(HANDOFF_VIEWS) scripts/handoff/check_views.py scripts/handoff/port_slack.tcl scripts/handoff/compare_lef.py
	python3 scripts/handoff/check_views.py --views $(HANDOFF) --odb $(HANDOFF_ODB) --out $(HANDOFF)/check

# the check must fail on a fast model written at the slow corner, on a netlist that the parasitics do not
# match, on a LEF with one pin moved and on constraints of the 137.5 MHz grade written at 150 MHz
handoff-bad-inputs: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF)/bad
	python3 tests/cases/handoff_slow_model_as_fast.py $(HANDOFF) $(HANDOFF)/bad/slow_as_fast
	python3 scripts/handoff/check_views.py --views $(HANDOFF)/bad/slow_as_fast --odb $(HANDOFF_ODB) \
	  --out $(HANDOFF)/bad/slow_as_fast/check --only timing --modes func --corners fast --sdc-modes \
	  | grep "HANDOFF FAIL func fast_1p32V_m40C .* over"
	python3 tests/cases/handoff_netlist_without_diodes.py $(HANDOFF) $(HANDOFF)/bad/without_diodes
	python3 scripts/handoff/check_views.py --views $(HANDOFF)/bad/without_diodes --odb $(HANDOFF_ODB) \
	  --out $(HANDOFF)/bad/without_diodes/check --only timing --modes --sdc-modes func \
	  | grep "HANDOFF FAIL reread_func.log: .* unread"
	python3 tests/cases/handoff_moved_pin.py $(HANDOFF) $(HANDOFF)/bad/moved_pin
	python3 scripts/handoff/check_views.py --views $(HANDOFF)/bad/moved_pin --odb $(HANDOFF_ODB) \
	  --out $(HANDOFF)/bad/moved_pin/check --only layout | grep "HANDOFF FAIL xpc.lef: pin .* against the database"
	python3 tests/cases/handoff_sdc_wrong_grade.py $(HANDOFF) $(HANDOFF)/bad/wrong_grade
	python3 scripts/handoff/check_views.py --views $(HANDOFF)/bad/wrong_grade --odb $(HANDOFF_ODB) \
	  --out $(HANDOFF)/bad/wrong_grade/check --only timing --modes --sdc-modes func --sdc-grades 137 \
	  | grep "HANDOFF FAIL xpc_137_func.sdc: clk_wave period 6.6660 ns against 7.2720 ns"

# Release 1.4's pin table in doc/generated/, from its hand-off abstract named by RELEASE_LEF (run 24's
# handoff_undefined/xpc.lef). A new abstract must keep its outline, pins and pin order.
RELEASE_PIN_TABLE := doc/generated/release_1_4_pins.tsv
.PHONY: release-pin-table abstract-compare bad-abstract-compare
release-pin-table:
	@test -n "$(RELEASE_LEF)" || { echo 'release-pin-table: name the abstract of release 1.4, as RELEASE_LEF=.../xpc.lef'; exit 1; }
	python3 scripts/handoff/pin_table.py write $(RELEASE_LEF) --out $(RELEASE_PIN_TABLE) \
	  --source "the hand-off abstract xpc.lef of release 1.4, run 24, commit b5505e7"

abstract-compare: $(HANDOFF)/xpc.lef
	python3 scripts/handoff/pin_table.py compare $< --table $(RELEASE_PIN_TABLE)

# the comparison must fail on the abstract with one pin moved, and name that pin
bad-abstract-compare: $(HANDOFF)/xpc.lef
	rm -rf build/bad/abstract && mkdir -p build/bad/abstract
	python3 tests/cases/handoff_moved_pin.py $(<D) build/bad/abstract > build/bad/abstract/moved.txt
	! python3 scripts/handoff/pin_table.py compare build/bad/abstract/xpc.lef --table $(RELEASE_PIN_TABLE) \
	  > build/bad/abstract/compare.log
	grep -F "ABSTRACT FAIL pin $$(cut -d' ' -f2 build/bad/abstract/moved.txt) at " build/bad/abstract/compare.log
