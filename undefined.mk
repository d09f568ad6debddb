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

# The change on release 1.3's final database: the used spares joined, then the changed nets routed on a copy
# read from the DEF with every other net held, and their wiring spliced into the edited database.
UNDEFINED_ECO := $(WORK_HOME)/results/ihp-sg13g2/xpc/undefined
UNDEFINED_WORK := $(UNDEFINED)/eco
UNDEFINED_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef) \
  $(foreach sram,$(shell sed -n 's/^SRAMS = //p' flow/config.mk),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
UNDEFINED_ROUTING := MIN_ROUTING_LAYER=$(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/config.mk) \
  MAX_ROUTING_LAYER=$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk)
INPUTS_undefined_eco = flow/undefined_map.py flow/undefined_eco.py eco/undefined/spares_used.txt
UNDEFINED_STEP = openroad -python -no_init -exit flow/undefined_eco.py
.PHONY: undefined-eco undefined-final
undefined-eco: $(UNDEFINED_ECO)/5_route.odb
$(UNDEFINED_ECO)/5_route.odb: $(ECO)/6_final.gds $(STAMPS)/undefined_eco.sha
	rm -rf $(UNDEFINED_WORK) && mkdir -p $(UNDEFINED_WORK) $(UNDEFINED_ECO)
	$(UNDEFINED_STEP) -threads 1 edit --odb $(ECO)/6_final.odb --out $(UNDEFINED_WORK)/edited.odb \
	  --nets $(UNDEFINED_WORK)/changed_nets.txt --used eco/undefined/spares_used.txt --report $(UNDEFINED_WORK)/edit.rpt \
	  > $(UNDEFINED_WORK)/edit.log 2>&1 || { tail -20 $(UNDEFINED_WORK)/edit.log; exit 1; }
	$(UNDEFINED_ROUTING) $(UNDEFINED_STEP) -threads 8 route --def $(UNDEFINED_WORK)/edited.def --lef $(UNDEFINED_LEFS) \
	  --wires $(UNDEFINED_WORK)/wires.json --nets $(UNDEFINED_WORK)/changed_nets.txt --report $(UNDEFINED_WORK)/route.rpt \
	  --threads 8 > $(UNDEFINED_WORK)/route.log 2>&1 || { tail -20 $(UNDEFINED_WORK)/route.log; exit 1; }
	$(UNDEFINED_STEP) -threads 1 splice --odb $(UNDEFINED_WORK)/edited.odb --wires $(UNDEFINED_WORK)/wires.json \
	  --nets $(UNDEFINED_WORK)/changed_nets.txt --out $(UNDEFINED_WORK)/5_route.odb --report $(UNDEFINED_WORK)/splice.rpt \
	  > $(UNDEFINED_WORK)/splice.log 2>&1 || { tail -20 $(UNDEFINED_WORK)/splice.log; exit 1; }
	cp $(ECO)/5_route.sdc $(UNDEFINED_ECO)/5_route.sdc
	cp $(UNDEFINED_WORK)/5_route.odb $@

undefined-final: $(UNDEFINED_ECO)/6_final.gds
$(UNDEFINED_ECO)/6_final.gds: $(UNDEFINED_ECO)/5_route.odb
	$(ORFS) FLOW_VARIANT=undefined do-finish
	$(ORFS) FLOW_VARIANT=undefined do-gds

# sign-off of the change, then the project's own checks on its final database
UNDEFINED_ODB := $(UNDEFINED_ECO)/6_final.odb
UNDEFINED_SIGNOFF_OUT := build/signoff/xpc_undefined
UNDEFINED_FINAL := $(UNDEFINED)/final
UNDEFINED_NETLIST := $(UNDEFINED_FINAL)/6_final.v
.PHONY: undefined-signoff-run undefined-signoff-scripts undefined-handoff undefined-bad-inputs
undefined-signoff-run: $(UNDEFINED_ECO)/6_final.gds $(UNDEFINED_SYNTH)
	signoff run signoff/xpc_undefined.toml --out $(UNDEFINED_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) --record

$(UNDEFINED_NETLIST): $(UNDEFINED_ECO)/6_final.gds
	mkdir -p $(@D)
	echo "read_db $(UNDEFINED_ODB); write_verilog $@" | openroad -no_init -exit > $(@D)/write.log

# every chain holds release 1.3's registers in their order, with only the used spare flip-flop added
undefined-signoff-scripts: $(UNDEFINED_NETLIST) $(FINAL_NETLIST) $(UNDEFINED_SRC)/.done
	python3 scripts/scan_sim.py $(UNDEFINED_NETLIST) --design eco/undefined/design.json --reference $(FINAL_NETLIST) \
	  --used eco/undefined/spares_used.txt --out $(UNDEFINED_FINAL)/scan
	python3 scripts/xcheck_sim.py --design eco/undefined/design.json --out $(UNDEFINED_FINAL)/xcheck
	python3 scripts/occ_sim.py --design eco/undefined/design.json --out $(UNDEFINED_FINAL)/occ_rtl
	python3 scripts/occ_sim.py --design eco/undefined/design.json --netlist $(UNDEFINED_NETLIST) --out $(UNDEFINED_FINAL)/occ_netlist
	python3 scripts/clock_targets.py --odb $(UNDEFINED_ODB) \
	  --spef slow=$(UNDEFINED_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  --spef fast=$(UNDEFINED_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef --out $(UNDEFINED_FINAL)/clock_targets
	python3 scripts/check_floorplan.py --odb $(UNDEFINED_ODB) --used eco/undefined/spares_used.txt \
	  --write $(UNDEFINED_FINAL)/floorplan.json
	$(PIN_REPORT) XPC_ODB=$(UNDEFINED_ODB) XPC_SPEF=$(UNDEFINED_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  XPC_REPORT=$(UNDEFINED_FINAL)/pin_report.txt $(OPENROAD_SCRIPT) scripts/pin_report.tcl
	python3 scripts/worst_paths.py $(UNDEFINED_SIGNOFF_OUT) --config signoff/xpc_undefined.toml --odb $(UNDEFINED_ODB) \
	  --out $(UNDEFINED_FINAL)/worst_paths.txt --work $(UNDEFINED_FINAL)/worst_paths
	openroad -python -no_init scripts/grid_current.py --odb $(UNDEFINED_ODB) --signoff $(UNDEFINED_SIGNOFF_OUT) \
	  --out $(UNDEFINED_FINAL)/grid_current.txt

# release 1.4's views for the chip's top level, with their own check and its bad inputs
undefined-handoff: $(UNDEFINED_ECO)/6_final.gds
	$(MAKE) --no-print-directory handoff handoff-check handoff-bad-inputs HANDOFF=build/handoff_undefined \
	  HANDOFF_ODB=$(UNDEFINED_ODB) HANDOFF_GDS=$(UNDEFINED_ECO)/6_final.gds

# the change's own checks on bad inputs: a tap over the fanout limit, a tap from the wrong driver, a list of used
# spares that leaves one out, and wiring with one changed net missing
undefined-bad-inputs: $(UNDEFINED_ECO)/5_route.odb
	rm -rf $(UNDEFINED)/bad && mkdir -p $(UNDEFINED)/bad
	for case in over_fanout wrong_driver; do \
	  if $(UNDEFINED_STEP) -threads 1 edit --odb $(ECO)/6_final.odb --map tests/cases/undefined_map_$$case.py \
	    --out $(UNDEFINED)/bad/$$case.odb --nets $(UNDEFINED)/bad/$$case.txt --report $(UNDEFINED)/bad/$$case.rpt \
	    > $(UNDEFINED)/bad/$$case.log 2>&1; then echo "the change's edit passed on $$case"; exit 1; fi; \
	done
	grep -q "tapped nets over the fanout limit of 8: net4527 (9)" $(UNDEFINED)/bad/over_fanout.log
	grep -q "tap header: _08744_ is not driven by sg13g2_nor3_1 _41295_" $(UNDEFINED)/bad/wrong_driver.log
	if $(UNDEFINED_STEP) -threads 1 edit --odb $(ECO)/6_final.odb --used tests/cases/undefined_used_short.txt \
	  --out $(UNDEFINED)/bad/used.odb --nets $(UNDEFINED)/bad/used.txt --report $(UNDEFINED)/bad/used.rpt \
	  > $(UNDEFINED)/bad/used.log 2>&1; then echo "the change's edit passed on a short list of used spares"; exit 1; fi
	grep -q "differs from the mapping: \['spare_c45_nor2_1'\]" $(UNDEFINED)/bad/used.log
	python3 -c 'import json, sys; wires = json.load(open(sys.argv[1])); wires.pop("u_ring.undefined_sticky"); \
	  json.dump(wires, open(sys.argv[2], "w"))' $(UNDEFINED_WORK)/wires.json $(UNDEFINED)/bad/wires.json
	if $(UNDEFINED_STEP) -threads 1 splice --odb $(UNDEFINED_WORK)/edited.odb --wires $(UNDEFINED)/bad/wires.json \
	  --nets $(UNDEFINED_WORK)/changed_nets.txt --out $(UNDEFINED)/bad/spliced.odb --report $(UNDEFINED)/bad/splice.rpt \
	  > $(UNDEFINED)/bad/splice.log 2>&1; then echo "the splice passed with a net missing"; exit 1; fi
	grep -q "u_ring.undefined_sticky was not routed" $(UNDEFINED)/bad/splice.log

# layers of release 1.4's GDS that differ from release 1.3's, the masks of a metal-only order; the comparison must
# fail on a GDS with a moved cell
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: undefined-layer-xor bad-layer-xor
undefined-layer-xor: $(UNDEFINED_ECO)/6_final.gds
	mkdir -p $(UNDEFINED_FINAL)
	$(KLAYOUT_PYTHON) scripts/gds_layer_xor.py $(ECO)/6_final.gds $(UNDEFINED_ECO)/6_final.gds \
	  --out $(UNDEFINED_FINAL)/layer_xor.rst $(if $(RUN),--run "$(RUN)") | tee $(UNDEFINED_FINAL)/layer_xor.txt

bad-layer-xor: $(UNDEFINED_ECO)/6_final.gds
	rm -rf $(UNDEFINED)/bad/xor && mkdir -p $(UNDEFINED)/bad/xor
	$(KLAYOUT_PYTHON) tests/cases/gds_moved_cell.py $(UNDEFINED_ECO)/6_final.gds $(UNDEFINED)/bad/xor/moved.gds
	if $(KLAYOUT_PYTHON) scripts/gds_layer_xor.py $(ECO)/6_final.gds $(UNDEFINED)/bad/xor/moved.gds \
	  > $(UNDEFINED)/bad/xor/moved.txt; then echo "the layer comparison passed on a moved cell"; exit 1; fi
	grep -q "GDS XOR FAIL the top cell's placements differ" $(UNDEFINED)/bad/xor/moved.txt

# Release 1.4 against release 1.3 for the run record, from both sign-off runs, their clock targets and the change's
# edit report. RUN_BEFORE and RUN_AFTER name the runs, as RUN_BEFORE="run 22".
UNDEFINED_TABLE_BEFORE ?= $(SIGNOFF_OUT)
UNDEFINED_TABLE_AFTER ?= $(UNDEFINED_SIGNOFF_OUT)
UNDEFINED_TABLE_BEFORE_TARGETS ?= build/final/clock_targets
UNDEFINED_TABLE_AFTER_TARGETS ?= $(UNDEFINED_FINAL)/clock_targets
UNDEFINED_TABLE_EDIT ?= $(UNDEFINED_WORK)/edit.rpt
UNDEFINED_TABLE_TARGETS = --clock-targets-before $(UNDEFINED_TABLE_BEFORE_TARGETS) \
  --clock-targets-after $(UNDEFINED_TABLE_AFTER_TARGETS)
.PHONY: undefined-table bad-undefined-table
undefined-table:
	@test -n "$(RUN_BEFORE)" -a -n "$(RUN_AFTER)" || { echo 'undefined-table: name both runs, as RUN_BEFORE="run 22"'; exit 1; }
	python3 scripts/change_table.py --run-before "$(RUN_BEFORE)" --run-after "$(RUN_AFTER)" \
	  --signoff-before $(UNDEFINED_TABLE_BEFORE) --signoff-after $(UNDEFINED_TABLE_AFTER) $(UNDEFINED_TABLE_TARGETS) \
	  --edit-report $(UNDEFINED_TABLE_EDIT) --out $(UNDEFINED_FINAL)/before_after.rst

# The table must stop on each bad input and leave no table behind, a stale one from an earlier run included.
bad-undefined-table:
	rm -rf $(UNDEFINED)/bad/table && mkdir -p $(UNDEFINED)/bad/table
	python3 tests/cases/change_table_bad_inputs.py $(UNDEFINED_TABLE_AFTER) $(UNDEFINED_TABLE_EDIT) $(UNDEFINED)/bad/table
	for case in figure_removed check_removed edit_line_cut; do \
	  touch $(UNDEFINED)/bad/table/$$case.rst; \
	  if python3 scripts/change_table.py --run-before "run 0" --run-after "run 0" \
	    --signoff-before $(UNDEFINED_TABLE_BEFORE) --signoff-after $(UNDEFINED)/bad/table/$$case/signoff $(UNDEFINED_TABLE_TARGETS) \
	    --edit-report $(UNDEFINED)/bad/table/$$case/edit.rpt --out $(UNDEFINED)/bad/table/$$case.rst \
	    > $(UNDEFINED)/bad/table/$$case.log 2>&1; then echo "change table passed on $$case"; exit 1; fi; \
	  if test -e $(UNDEFINED)/bad/table/$$case.rst; then echo "change table left a table on $$case"; exit 1; fi; \
	done
	grep -q "has no figure hold_slack_shift_fast_" $(UNDEFINED)/bad/table/figure_removed.log
	grep -q "has no check lvs" $(UNDEFINED)/bad/table/check_removed.log
	grep -q "cannot read 'code_b3 " $(UNDEFINED)/bad/table/edit_line_cut.log

# release 1.4's final layout around the ring node and over the whole die, with the used spares (yellow) and the
# changed nets (pink) highlighted
UNDEFINED_PICTURE_ODB ?= $(UNDEFINED_ODB)
UNDEFINED_PICTURE_NETS ?= $(UNDEFINED_WORK)/changed_nets.txt
.PHONY: undefined-picture
undefined-picture:
	XPC_ODB=$(UNDEFINED_PICTURE_ODB) XPC_USED=eco/undefined/spares_used.txt XPC_NETS=$(UNDEFINED_PICTURE_NETS) \
	  XPC_PICTURE=runs/xpc_undefined.png XPC_DIE_PICTURE=runs/xpc_undefined_die.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -exit scripts/change_picture.tcl
