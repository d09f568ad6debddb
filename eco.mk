# release 1.1: clip flags, a functional ECO on release 1.0's final database.
# The patches in eco/clip/ are applied to a copy of the RTL, bench and model under build/clip/src.
CLIP := build/clip
CLIP_SRC := $(CLIP)/src
CLIP_PATCHES := $(sort $(wildcard eco/clip/*.patch))
CLIP_BASE := $(shell git ls-files rtl tb model tests/test_model.py 2>/dev/null || find rtl tb model tests/test_model.py -type f)

# patched copy
.PHONY: clip-src
clip-src: $(CLIP_SRC)/.done
INPUTS_clip_src = $(CLIP_BASE) $(CLIP_PATCHES)
$(CLIP_SRC)/.done: $(STAMPS)/clip_src.sha
	rm -rf $(CLIP_SRC) && mkdir -p $(CLIP_SRC)
	cp -r --parents $(CLIP_BASE) $(CLIP_SRC)/
	for patch in $(CLIP_PATCHES); do (cd $(CLIP_SRC) && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	touch $@

# the patched copy, synthesized with release 1.0's settings
# Synthesis and the ECO below run again only when the content of their inputs changes, so that a new bench
# or model patch rebuilds neither.
CLIP_FLOW := $(CURDIR)/$(CLIP)/flow
CLIP_SYNTH := $(CLIP_FLOW)/results/ihp-sg13g2/xpc/base/1_2_yosys.v
CLIP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/clip/design.json"))["files"]))')
INPUTS_clip_synth = $(CLIP_RTL) flow/config.mk $(CONSTRAINTS)
$(STAMPS)/clip_synth.sha: $(CLIP_SRC)/.done
.PHONY: clip-synth
clip-synth: $(CLIP_SYNTH)
$(CLIP_SYNTH): $(STAMPS)/clip_synth.sha
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CLIP_FLOW) \
	  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(addprefix $(CURDIR)/,$(CLIP_RTL))" do-yosys-canonicalize do-yosys do-1_synth

# fan-in cones of the new and changed registers
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CLIP_CONES := $(CLIP)/cones.json
$(CLIP_CONES): $(CLIP_SYNTH) $(RESULTS)/1_2_yosys.v flow/clip_cones.py
	python3 flow/clip_cones.py --netlist $(CLIP_SYNTH) --frozen $(RESULTS)/1_2_yosys.v \
	  --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(wildcard $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_*.lef) --out $@

# the ECO on release 1.0's final database: cones copied in, placed, stitched, routed and repaired
CLIP_ECO := $(WORK_HOME)/results/ihp-sg13g2/xpc/clip
INPUTS_clip_eco = flow/config.mk flow/clip_eco.tcl flow/layer_rc.tcl $(CONSTRAINTS) constraints/xpc_func.sdc $(CLIP_CONES)
$(STAMPS)/clip_eco.sha: $(CLIP_CONES)
# a cone leaf with less setup slack than this feeds the copied cone through a buffer
XPC_CLIP_TAP_MARGIN = 0.15
.PHONY: clip-eco clip-final
clip-eco: $(CLIP_ECO)/5_route.odb
$(CLIP_ECO)/5_route.odb: $(ECO)/6_final.gds $(STAMPS)/clip_eco.sha
	mkdir -p $(CLIP_ECO)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clip_eco.tcl FLOW_VARIANT=clip RUN_LOG_NAME_STEM=5_5_clip \
	  XPC_ECO_IN=$(ECO)/6_final.odb XPC_ECO_OUT=$(CLIP_ECO)/5_5_clip.odb XPC_ECO_SDC=$(CURDIR)/constraints/xpc_func.sdc \
	  XPC_CLIP_CONES=$(CURDIR)/$(CLIP_CONES) XPC_CLIP_TAP_MARGIN=$(XPC_CLIP_TAP_MARGIN) XPC_CLIP_PLACED=$(CLIP_ECO)/5_5_clip_placed.odb
	cp $(ECO)/5_route.sdc $(CLIP_ECO)/5_route.sdc
	cp $(CLIP_ECO)/5_5_clip.odb $@

clip-final: $(CLIP_ECO)/6_final.gds
$(CLIP_ECO)/6_final.gds: $(CLIP_ECO)/5_route.odb
	$(ORFS) FLOW_VARIANT=clip do-finish
	$(ORFS) FLOW_VARIANT=clip do-gds

# sign-off of the ECO, then the project's own checks on its final database
CLIP_ODB := $(CLIP_ECO)/6_final.odb
CLIP_SIGNOFF_OUT := build/signoff/xpc_clip
CLIP_FINAL := $(CLIP)/final
CLIP_NETLIST := $(CLIP_FINAL)/6_final.v
.PHONY: clip-signoff-run clip-signoff-scripts clip-bad-inputs clip-function
clip-signoff-run: $(CLIP_ECO)/6_final.gds $(CLIP_SYNTH)
	signoff run signoff/xpc_clip.toml --out $(CLIP_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) --record

$(CLIP_NETLIST): $(CLIP_ECO)/6_final.gds
	mkdir -p $(@D)
	echo "read_db $(CLIP_ODB); write_verilog $@" | openroad -no_init -exit > $(@D)/write.log

# every chain holds release 1.0's registers in their order, with only the new ones added
clip-signoff-scripts: $(CLIP_NETLIST) $(FINAL_NETLIST) $(CLIP_SRC)/.done
	python3 scripts/scan_sim.py $(CLIP_NETLIST) --design eco/clip/design.json --reference $(FINAL_NETLIST) --out $(CLIP_FINAL)/scan
	python3 scripts/xcheck_sim.py --design eco/clip/design.json --out $(CLIP_FINAL)/xcheck
	python3 scripts/occ_sim.py --design eco/clip/design.json --out $(CLIP_FINAL)/occ_rtl
	python3 scripts/occ_sim.py --design eco/clip/design.json --netlist $(CLIP_NETLIST) --out $(CLIP_FINAL)/occ_netlist
	python3 scripts/clock_targets.py --odb $(CLIP_ODB) \
	  --spef slow=$(CLIP_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef --spef fast=$(CLIP_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  --out $(CLIP_FINAL)/clock_targets
	python3 scripts/check_floorplan.py --odb $(CLIP_ODB) --write $(CLIP_FINAL)/floorplan.json
	$(PIN_REPORT) XPC_ODB=$(CLIP_ODB) XPC_SPEF=$(CLIP_SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  XPC_REPORT=$(CLIP_FINAL)/pin_report.txt $(OPENROAD_SCRIPT) scripts/pin_report.tcl
	python3 scripts/worst_paths.py $(CLIP_SIGNOFF_OUT) --config signoff/xpc_clip.toml --odb $(CLIP_ODB) \
	  --out $(CLIP_FINAL)/worst_paths.txt --work $(CLIP_FINAL)/worst_paths
	openroad -python -no_init scripts/grid_current.py --odb $(CLIP_ODB) --signoff $(CLIP_SIGNOFF_OUT) --out $(CLIP_FINAL)/grid_current.txt

# bad inputs of the checks that the ECO adds: an unreset clip bit in the four-state simulation, and chains
# against release 1.0's, one with a register added (passes) and one with a register moved between chains
clip-bad-inputs: $(FINAL_NETLIST) $(CLIP_SRC)/.done
	rm -rf $(CLIP)/bad && mkdir -p $(CLIP)/bad/xcheck $(CLIP)/bad/scan
	cp -r $(CLIP_SRC)/rtl $(CLIP_SRC)/tb $(CLIP)/bad/xcheck/ && cd $(CLIP)/bad/xcheck && patch -s -p1 < $(CURDIR)/tests/cases/xcheck_clip_unreset.patch
	sed 's|$(CLIP_SRC)/|$(CLIP)/bad/xcheck/|' eco/clip/design.json > $(CLIP)/bad/xcheck/design.json
	python3 scripts/xcheck_sim.py --design $(CLIP)/bad/xcheck/design.json --out $(CLIP)/bad/xcheck/sim | grep -q "XCHECK FAIL"
	SCAN_CASE_DB=$(ECO)/6_final.odb SCAN_CASE_NETLIST=$(CLIP)/bad/scan/added.v openroad -no_init -exit tests/cases/scan_added_register.tcl > $(CLIP)/bad/scan/added.log
	python3 scripts/scan_sim.py $(CLIP)/bad/scan/added.v --reference $(FINAL_NETLIST) --out $(CLIP)/bad/scan/added | grep -q "scan_sim: PASS"
	SCAN_CASE_MOVE=1 SCAN_CASE_DB=$(ECO)/6_final.odb SCAN_CASE_NETLIST=$(CLIP)/bad/scan/moved.v openroad -no_init -exit tests/cases/scan_added_register.tcl > $(CLIP)/bad/scan/moved.log
	python3 scripts/scan_sim.py $(CLIP)/bad/scan/moved.v --reference $(FINAL_NETLIST) --out $(CLIP)/bad/scan/moved | grep -q "of chain 1 in"

# the patched model's tests, and the clip cases against their generator in the patched copy
.PHONY: clip-model-test
clip-model-test: $(CLIP_SRC)/.done
	cd $(CLIP_SRC) && /usr/bin/python3 -m pytest -q tests
	rm -rf $(CLIP)/cases && mkdir -p $(CLIP)/cases
	python3 $(CLIP_SRC)/model/make_clip_cases.py --out $(CLIP)/cases
	for file in $(CLIP)/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

# function checks of the ECO's configuration on the patched copy, part of the landing test
clip-function: $(CLIP_SRC)/.done
	signoff run signoff/xpc_clip.toml --only lock,design,bench,coverage,mutants --out build/signoff/clip_function -j 4

# picture of the ECO's cells in the final layout, committed in runs/
.PHONY: clip-picture
clip-picture: $(CLIP_ECO)/6_final.gds
	XPC_ODB=$(CLIP_ODB) XPC_PICTURE=runs/xpc_clip_eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -exit scripts/eco_picture.tcl
