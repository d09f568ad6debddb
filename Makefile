FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/xpc/base
LOGS := $(WORK_HOME)/logs/ihp-sg13g2/xpc/base
STAMPS := $(WORK_HOME)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)
MODES := func shift capture
# speed grade of the flow and of the own checks: 150 (clk_wave at 6.666 ns, sign-off configuration xpc_150) or
# 137 (7.272 ns, configuration xpc). constraints/grade_$(GRADE).sdc sets clk_wave's period and uncertainty.
GRADE ?= 150
export XPC_GRADE := $(GRADE)
export XPC_GRADE_SDC := $(CURDIR)/constraints/grade_$(GRADE).sdc

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# the flow reads only its own constraints and the files that they source
CONSTRAINTS := $(addprefix constraints/,grade_$(GRADE).sdc xpc_flow.sdc xpc_ports.sdc xpc_hub.sdc xpc_crossings.sdc)
SYNTH_INPUTS := $(RTL) flow/config.mk $(CONSTRAINTS)
FLOORPLAN_INPUTS := flow/config.mk $(CONSTRAINTS) $(addprefix flow/,floorplan.tcl macros.tcl pins.tcl clock_roots.tcl scan.tcl \
  make_tracks.tcl fastroute.tcl tapcell.tcl pdn.tcl floorplan_sdc.tcl)
PLACE_INPUTS := flow/config.mk $(addprefix flow/,global_place.tcl capture_bands.tcl sram_regions.tcl scan_stitch.tcl connect_supplies.tcl \
  sync_pairs.tcl synchronizers.tcl sync_hold.tcl sync_release.tcl spares.tcl)
CTS_INPUTS := flow/config.mk $(addprefix flow/,pre_cts.tcl post_cts.tcl clock_power.tcl capture_bands.tcl sram_regions.tcl sync_pairs.tcl \
  synchronizers.tcl) constraints/xpc_flow_shift.sdc $(CONSTRAINTS)

.PHONY: all synth floorplan place ci-place cts grt route eco final check-floorplan early clean-flow FORCE
all: place

# a stage's stamp is rewritten only when the content of its inputs changes, so a file that is only
# touched rebuilds nothing.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_grt = flow/config.mk flow/global_route.tcl flow/layer_rc.tcl flow/fastroute.tcl

# synthesis
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# floorplan, macros, pins, scan cells and grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-2_1_floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan_sdc.tcl RUN_LOG_NAME_STEM=2_1_floorplan_sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# clock tree, then the constraints again and repair
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

# global and detailed routing, fill
grt: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# timing ECO on the routed database, with extracted parasitics: cells of failing paths out of the SRAM
# channels, then setup and hold in func, and the block routed again
ECO := $(WORK_HOME)/results/ihp-sg13g2/xpc/eco
INPUTS_eco = flow/config.mk $(addprefix flow/,eco.tcl channel_escape.tcl capture_bands.tcl sram_regions.tcl layer_rc.tcl) $(CONSTRAINTS) constraints/xpc_flow_shift.sdc
eco: $(ECO)/5_route.odb
$(ECO)/5_route.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.sha
	mkdir -p $(ECO)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl FLOW_VARIANT=eco RUN_LOG_NAME_STEM=5_4_eco \
	  XPC_ECO_IN=$(RESULTS)/5_route.odb XPC_ECO_OUT=$(ECO)/5_4_eco.odb XPC_ECO_SDC=$(CURDIR)/constraints/xpc_flow.sdc
	cp $(RESULTS)/5_route.sdc $(ECO)/5_route.sdc
	cp $(ECO)/5_4_eco.odb $@

# final database, GDS and reports, from the ECO
final: $(ECO)/6_final.gds
$(ECO)/6_final.gds: $(ECO)/5_route.odb
	$(ORFS) FLOW_VARIANT=eco do-finish
	$(ORFS) FLOW_VARIANT=eco do-gds

# picture of the final layout for the README and the run records, committed in runs/
.PHONY: layout-picture
layout-picture: $(ECO)/6_final.gds
	XPC_ODB=$(ECO)/6_final.odb XPC_PICTURE=runs/xpc_routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -exit scripts/layout_picture.tcl

# the final layout with the logic clusters (yellow) and channel groups (green) highlighted, for the integration notes
SPARE_PICTURE_ODB ?= $(ECO)/6_final.odb
.PHONY: spare-picture
spare-picture:
	XPC_ODB=$(SPARE_PICTURE_ODB) XPC_PICTURE=runs/xpc_spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -exit scripts/spare_picture.tcl

# landing checks on the globally placed design, one session per constraint file
ci-place: $(RESULTS)/3_3_place_gp.odb
	@for mode in flow $(MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_$$mode \
	    XPC_CHECK_ODB=$(RESULTS)/3_3_place_gp.odb XPC_CHECK_SDC=$(CURDIR)/constraints/xpc_$$mode.sdc \
	    > /dev/null || { tail -20 $(LOGS)/ci_$$mode.log; exit 1; }; \
	  tail -1 $(LOGS)/ci_$$mode.log; \
	done
	python3 scripts/check_floorplan.py --global-placement --odb $(RESULTS)/3_3_place_gp.odb

# the two speed grades' constraints of each mode differ only in clk_wave's period and uncertainty, and the design
# files only in that period; the check must fail on one place of the period left at 7.272 ns
.PHONY: grade-sdc bad-grade-sdc
grade-sdc: $(RESULTS)/3_3_place_gp.odb
	python3 scripts/grade_sdc.py --odb $< --out build/grade_sdc
bad-grade-sdc: $(RESULTS)/3_3_place_gp.odb
	rm -rf build/bad/grade && mkdir -p build/bad/grade
	cp -r constraints design.json design_150.json build/bad/grade/
	cd build/bad/grade && patch -s -p1 < $(CURDIR)/tests/cases/grade_period_left_behind.patch
	! python3 scripts/grade_sdc.py --odb $< --root build/bad/grade --out build/bad/grade/out > build/bad/grade/out.log
	grep -q "GRADE SDC FAIL: func line .*: 7.272 ns at both grades" build/bad/grade/out.log

# The sequencer's register copies, one for each lane group, must each be a flip-flop of its own in the
# synthesized netlist; with keep removed from one copy, synthesis merges it and the check must fail.
.PHONY: copy-check bad-copy-check
copy-check: $(RESULTS)/1_synth.odb
	python3 scripts/copy_check.py $(RESULTS)/1_2_yosys.v
BAD_COPIES := $(CURDIR)/build/bad/copies
bad-copy-check:
	rm -rf $(BAD_COPIES) && mkdir -p $(BAD_COPIES)
	cp -r rtl $(BAD_COPIES)/ && cd $(BAD_COPIES) && patch -s -p1 < $(CURDIR)/tests/cases/copy_keep_removed.patch
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BAD_COPIES)/flow \
	  NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(addprefix $(BAD_COPIES)/,$(RTL))" do-yosys-canonicalize do-yosys > $(BAD_COPIES)/synth.log 2>&1
	! python3 scripts/copy_check.py $(BAD_COPIES)/flow/results/ihp-sg13g2/xpc/base/1_2_yosys.v > $(BAD_COPIES)/check.log
	grep -q "COPY CHECK FAIL: 1 of 10 copies .*first_lanes_4_7 (0 flip-flops)" $(BAD_COPIES)/check.log

check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --odb $<

early: $(RESULTS)/3_place.odb
	signoff run signoff/xpc_150.toml --early $<

clean-flow:
	rm -rf $(WORK_HOME)

# own checks
placed-slack: $(RESULTS)/3_place.odb
	for mode in $(MODES); do XPC_ODB=$< XPC_MODE=$$mode openroad -no_init -threads 4 -exit scripts/placed_slack.tcl | grep SLACK; done
.PHONY: placed-slack model-test occ-sim xcheck-sim scan-sim bad-inputs bad-clock-targets clock-targets function ci
model-test:
	/usr/bin/python3 -m pytest -q tests
	rm -rf build/cases && mkdir -p build/cases
	python3 model/make_clip_cases.py --out build/cases
	for file in build/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

occ-sim:
	python3 scripts/occ_sim.py

xcheck-sim:
	python3 scripts/xcheck_sim.py

# scan shift on the stitched netlist of the globally placed design
scan-sim: $(RESULTS)/3_3_place_gp.odb
	mkdir -p build/scan
	echo "read_db $<; write_verilog build/scan/placed.v" | openroad -no_init -exit > build/scan/write.log
	python3 scripts/scan_sim.py build/scan/placed.v --out build/scan

# each own check must fail on its bad input, with its own failure message
SPARE_CASES := spare_group_removed spare_input_untied spare_flop_wrong_clock spare_flop_off_vote spares_removed
bad-inputs: $(RESULTS)/3_3_place_gp.odb
	rm -rf build/bad && mkdir -p build/bad/occ build/bad/xcheck
	cp -r rtl build/bad/occ/ && cd build/bad/occ && patch -s -p1 < $(CURDIR)/tests/cases/occ_gate_on_scan_enable.patch
	python3 scripts/occ_sim.py --occ build/bad/occ/rtl/xpc_occ.sv --out build/bad/occ/sim | grep -q "OCC FAIL"
	cp -r tb build/bad/xcheck/ && cd build/bad/xcheck && patch -s -p1 < $(CURDIR)/tests/cases/xcheck_no_wave_reset.patch
	python3 scripts/xcheck_sim.py --bench build/bad/xcheck/tb/xcheck_tb.sv --out build/bad/xcheck/sim | grep -q "XCHECK FAIL"
	rm -rf build/bad/clip && mkdir -p build/bad/clip
	cp -r rtl tb build/bad/clip/ && cd build/bad/clip && patch -s -p1 < $(CURDIR)/tests/cases/xcheck_clip_unreset.patch
	python3 -c 'import json; d = json.load(open("design.json")); d["files"] = ["build/bad/clip/" + f for f in d["files"]]; \
	  json.dump(d, open("build/bad/clip/design.json", "w"))'
	python3 scripts/xcheck_sim.py --design build/bad/clip/design.json --bench build/bad/clip/tb/xcheck_tb.sv --out build/bad/clip/sim | grep -q "XCHECK FAIL"
	python3 scripts/check_floorplan.py --facts tests/cases/floorplan_mirrored_macro.json | grep -q "is MX, not R0"
	mkdir -p build/bad/scan
	SCAN_CASE_DB=$(RESULTS)/3_3_place_gp.odb SCAN_CASE_NETLIST=build/bad/scan/skipped_cell.v \
	  openroad -no_init -exit tests/cases/scan_skipped_cell.tcl > build/bad/scan/edit.log
	python3 scripts/scan_sim.py build/bad/scan/skipped_cell.v --out build/bad/scan/sim | grep -q "on no chain"
	mkdir -p build/bad/spares
	echo "read_db $(RESULTS)/3_3_place_gp.odb; write_verilog build/bad/spares/placed.v" | openroad -no_init -exit > build/bad/spares/write.log
	python3 scripts/scan_sim.py build/bad/spares/placed.v --used tests/cases/spares_used_unconnected.txt --out build/bad/spares/scan \
	  | grep -q "on no chain, such as spare_c00_dff_0 (spare, used)"
	python3 scripts/check_floorplan.py --global-placement --odb $(RESULTS)/3_3_place_gp.odb --write build/bad/spares/placed.json \
	  --used tests/cases/spares_used_unconnected.txt | grep -q "used spares drive nothing outside their cluster: spare_c00_dff_0/Q"
	for case in $(SPARE_CASES); do \
	  XPC_ODB=$(RESULTS)/3_3_place_gp.odb XPC_EDITED_ODB=build/bad/spares/$$case.odb \
	    openroad -no_init -exit tests/cases/$$case.tcl > build/bad/spares/$$case.log || exit 1; \
	  python3 scripts/check_floorplan.py --global-placement --odb build/bad/spares/$$case.odb > build/bad/spares/$$case.txt || true; \
	done
	grep -q "groups gC0a and gC0c under C0 stand .* apart, over 200" build/bad/spares/spare_group_removed.txt
	grep -q "not tied to their own cluster's tie cells: spare_c00_nand3_0/B (no net)" build/bad/spares/spare_input_untied.txt
	grep -q "spare_gC0a_dff_0 is on clk_tone, its macro C0 on clk_wave" build/bad/spares/spare_flop_wrong_clock.txt
	grep -q "spare_c00_dff_0 is on clk_ring, the vote of c00 is" build/bad/spares/spare_flop_off_vote.txt
	grep -q "FAIL no spare cells" build/bad/spares/spares_removed.txt
	mkdir -p build/bad/pins
	$(PIN_REPORT) XPC_BEFORE_TREE=1 XPC_ODB=$(RESULTS)/3_3_place_gp.odb XPC_REPORT=build/bad/pins/placed.txt \
	  $(OPENROAD_SCRIPT) scripts/pin_report.tcl | grep -q "PIN REPORT PASS"
	XPC_ODB=$(RESULTS)/3_3_place_gp.odb XPC_EDITED_ODB=build/bad/pins/moved.odb \
	  openroad -no_init -exit tests/cases/sram_capture_moved.tcl > build/bad/pins/edit.log
	! $(PIN_REPORT) XPC_BEFORE_TREE=1 XPC_ODB=build/bad/pins/moved.odb XPC_REPORT=build/bad/pins/moved.txt \
	  $(OPENROAD_SCRIPT) scripts/pin_report.tcl 2>&1 | grep -q "PIN REPORT PASS"
	grep -q "outside the capture band: 1$$" build/bad/pins/moved.txt
	XPC_ODB=$(RESULTS)/3_3_place_gp.odb XPC_EDITED_ODB=build/bad/pins/sync_moved.odb \
	  openroad -no_init -exit tests/cases/sync_stage_moved.tcl > build/bad/pins/sync_edit.log
	! $(PIN_REPORT) XPC_BEFORE_TREE=1 XPC_ODB=build/bad/pins/sync_moved.odb XPC_REPORT=build/bad/pins/sync_moved.txt \
	  $(OPENROAD_SCRIPT) scripts/pin_report.tcl 2>&1 | grep -q "PIN REPORT PASS"
	grep -q "more than 25.0 um apart or alone: 1$$" build/bad/pins/sync_moved.txt

# the clock-tree targets need a built tree, so their bad input is not part of the landing test
bad-clock-targets: $(RESULTS)/4_cts.odb
	mkdir -p build/bad/clock
	XPC_ODB=$< XPC_EDITED_ODB=build/bad/clock/late_macro.odb openroad -no_init -exit tests/cases/clock_late_macro.tcl > build/bad/clock/edit.log
	python3 scripts/clock_targets.py --odb build/bad/clock/late_macro.odb --out build/bad/clock | grep -q "miss skew"

clock-targets: $(RESULTS)/4_cts.odb
	python3 scripts/clock_targets.py --odb $< --out build/clock_targets

# the function checks at the 150 MHz grade with coverage and mutants, and the lock, design and bench at the
# 137.5 MHz grade, whose bench differs only in clk_wave's period
function:
	signoff run signoff/xpc_150.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4
	signoff run signoff/xpc.toml --only lock,design,bench --out build/signoff/function_137 -j 4

# full sign-off of the one final database at both speed grades, 150 MHz (xpc_150) and 137.5 MHz (xpc), side by
# side on 7 threads each, then the project's own checks: all of them at the 150 MHz grade, and those that
# depend on clk_wave's period (OCC simulation, clock targets, worst paths) at the 137.5 MHz grade too. Every
# step runs, and the target fails at the end if any of them failed.
SIGNOFF_OUT := build/signoff/xpc_150
SIGNOFF_OUT_137 := build/signoff/xpc
GRADE_137_SDC := $(CURDIR)/constraints/grade_137.sdc
FINAL_NETLIST := build/final/6_final.v
SIGNOFF_JOBS ?= 7
.PHONY: signoff signoff-run signoff-run-137 signoff-scripts signoff-scripts-137
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-run-137 > build/signoff-run-137.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	wait $$run || status=1; \
	cat build/signoff-run-137.log; \
	$(MAKE) --no-print-directory -k signoff-scripts || status=1; \
	$(MAKE) --no-print-directory -k signoff-scripts-137 || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/xpc_150.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) --record

signoff-run-137:
	signoff run signoff/xpc.toml --out $(SIGNOFF_OUT_137) -j $(SIGNOFF_JOBS) --record

$(FINAL_NETLIST): $(ECO)/6_final.gds
	mkdir -p $(@D)
	echo "read_db $(ECO)/6_final.odb; write_verilog $@" | openroad -no_init -exit > $(@D)/write.log

signoff-scripts: $(FINAL_NETLIST)
	python3 scripts/scan_sim.py $(FINAL_NETLIST) --out build/final/scan
	python3 scripts/xcheck_sim.py --out build/final/xcheck
	python3 scripts/occ_sim.py --out build/final/occ_rtl
	python3 scripts/occ_sim.py --netlist $(FINAL_NETLIST) --out build/final/occ_netlist
	python3 scripts/clock_targets.py --odb $(ECO)/6_final.odb \
	  --spef slow=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef --spef fast=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  --out build/final/clock_targets
	python3 scripts/check_floorplan.py --odb $(ECO)/6_final.odb
	$(PIN_REPORT) XPC_ODB=$(ECO)/6_final.odb XPC_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  XPC_REPORT=build/final/pin_report.txt $(OPENROAD_SCRIPT) scripts/pin_report.tcl
	python3 scripts/worst_paths.py $(SIGNOFF_OUT) --config signoff/xpc_150.toml --odb $(ECO)/6_final.odb --out build/final/worst_paths.txt
	openroad -python -no_init scripts/grid_current.py --odb $(ECO)/6_final.odb --signoff $(SIGNOFF_OUT)
	python3 scripts/scan_enable.py --odb $(ECO)/6_final.odb --signoff $(SIGNOFF_OUT) --out build/final/scan_enable
	$(MAKE) --no-print-directory bad-scan-enable

# the period-dependent own checks at the 137.5 MHz grade, on the same final database and netlist; no flow
# prerequisite, since the flow's stages are built at the 150 MHz grade
signoff-scripts-137:
	python3 scripts/occ_sim.py --grade $(GRADE_137_SDC) --out build/final/occ_rtl_137
	python3 scripts/occ_sim.py --grade $(GRADE_137_SDC) --netlist $(FINAL_NETLIST) --out build/final/occ_netlist_137
	XPC_GRADE_SDC=$(GRADE_137_SDC) python3 scripts/clock_targets.py --odb $(ECO)/6_final.odb \
	  --spef slow=$(SIGNOFF_OUT_137)/parasitics/slow_1p08V_125C.spef --spef fast=$(SIGNOFF_OUT_137)/parasitics/fast_1p32V_m40C.spef \
	  --out build/final/clock_targets_137
	python3 scripts/worst_paths.py $(SIGNOFF_OUT_137) --config signoff/xpc.toml --odb $(ECO)/6_final.odb --out build/final/worst_paths_137.txt
	python3 scripts/scan_enable.py --odb $(ECO)/6_final.odb --signoff $(SIGNOFF_OUT_137) --grade $(GRADE_137_SDC) \
	  --out build/final/scan_enable_137

# the scan enable check must fail once the wave domain's latest scan enable sits behind a chain of delay cells
.PHONY: bad-scan-enable
bad-scan-enable:
	python3 scripts/scan_enable.py --odb $(ECO)/6_final.odb --signoff $(SIGNOFF_OUT) --late-from build/final/scan_enable \
	  --out build/final/scan_enable_bad > build/final/scan_enable_bad.log 2>&1; \
	  status=$$?; cat build/final/scan_enable_bad.log; \
	  test $$status -ne 0 && grep -q "^capture slow wave .*: miss bound rule" build/final/scan_enable_bad.log

# power by instance at the workload from a sign-off run: clock cells by domain, level and cell, chains,
# register banks with their load fractions and SRAM port duties. POWER_BEFORE names an earlier sign-off folder
# (and POWER_BEFORE_ODB its final database) for a before-and-after table. A truncated instance list must fail it.
.PHONY: power-breakdown bad-power
POWER_BEFORE ?=
POWER_BEFORE_ODB ?=
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT) --odb $(ECO)/6_final.odb --out build/final/power \
	  $(if $(POWER_BEFORE),--before $(POWER_BEFORE) --before-odb $(POWER_BEFORE_ODB) --rst build/final/power/before_after.rst)
bad-power:
	rm -rf build/bad/power && mkdir -p build/bad
	python3 tests/cases/power_truncated_instances.py $(SIGNOFF_OUT) build/bad/power
	if python3 scripts/power_breakdown.py build/bad/power --odb $(ECO)/6_final.odb --out build/bad/power/out \
	  > build/bad/power.log 2>&1; then exit 1; fi
	grep -q "fields where 6 are expected" build/bad/power.log

# power at the workload by clock domain for a release record, from a sign-off folder and the final database that
# it read. RUN names the run, as RUN="run 25".
POWER_DOMAINS_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_DOMAINS_ODB ?= $(ECO)/6_final.odb
POWER_DOMAINS_OUT ?= build/final/power_domains.rst
.PHONY: power-domains bad-power-domains
power-domains:
	@test -n "$(RUN)" || { echo 'power-domains: name the run that made the figures, as RUN="run 25"'; exit 1; }
	python3 scripts/power_domains.py --run "$(RUN)" --signoff $(POWER_DOMAINS_SIGNOFF) --odb $(POWER_DOMAINS_ODB) \
	  --out $(POWER_DOMAINS_OUT)

# every bad folder must stop the table with its own message and leave no table behind
POWER_DOMAIN_CASES := line_cut instance_renamed total_changed clocks_missing
bad-power-domains:
	rm -rf build/bad/power_domains && mkdir -p build/bad/power_domains
	python3 tests/cases/power_domains_bad_signoff.py $(POWER_DOMAINS_SIGNOFF) build/bad/power_domains
	for case in $(POWER_DOMAIN_CASES); do \
	  if python3 scripts/power_domains.py --run "run 0" --signoff build/bad/power_domains/$$case --odb $(POWER_DOMAINS_ODB) \
	    --out build/bad/power_domains/$$case.rst > build/bad/power_domains/$$case.log 2>&1; \
	  then echo "power domains passed on $$case"; exit 1; fi; \
	  if test -e build/bad/power_domains/$$case.rst; then echo "power domains wrote a table on $$case"; exit 1; fi; \
	  echo "$$case: $$(cat build/bad/power_domains/$$case.log)"; \
	done
	grep -q "instances.tsv:[0-9]*: 5 fields where 6 are expected" build/bad/power_domains/line_cut.log
	grep -q "_renamed of instances.tsv is not in the database" build/bad/power_domains/instance_renamed.log
	grep -q "the domains add up to .* mW, and the internal, switching and leakage" build/bad/power_domains/total_changed.log
	grep -q "missing .*power/clocks.log" build/bad/power_domains/clocks_missing.log

# SRAM pin nets, capture bands and clock nets
PIN_REPORT = XPC_ROOT=$(CURDIR) XPC_CHANNEL=$(XPC_CHANNEL) XPC_CAPTURE_BAND=$(XPC_CAPTURE_BAND) FLOW_HOME=$(FLOW_HOME)
OPENROAD_SCRIPT = openroad -no_init -threads 4 -exit
XPC_CHANNEL := $(shell sed -n 's/^export XPC_CHANNEL = //p' flow/config.mk)
XPC_CAPTURE_BAND := $(shell sed -n 's/^export XPC_CAPTURE_BAND = //p' flow/config.mk)

# release 2.0 against release 1.4 for the run record, from the sign-off reports of both grades and release 1.4's
# (RELEASE_BEFORE, run 24's xpc_undefined folder or one rebuilt from commit b5505e7); RUN names this run
RELEASE_BEFORE ?=
.PHONY: release-table bad-release-table
release-table:
	@test -n "$(RUN)" -a -n "$(RELEASE_BEFORE)" || { echo 'release-table: set RUN="run NN" and RELEASE_BEFORE'; exit 1; }
	python3 scripts/release_table.py --before $(RELEASE_BEFORE) --after-137 $(SIGNOFF_OUT_137) --after-150 $(SIGNOFF_OUT) \
	  --before-run "run 24" --after-run "$(RUN)" --out build/final/release_table.rst
bad-release-table:
	rm -rf build/bad/release_table && mkdir -p build/bad/release_table
	python3 tests/cases/release_table_figure_removed.py $(SIGNOFF_OUT) build/bad/release_table/after_150
	! python3 scripts/release_table.py --before $(SIGNOFF_OUT_137) --after-137 $(SIGNOFF_OUT_137) \
	  --after-150 build/bad/release_table/after_150 --before-run "run 0" --after-run "run 0" \
	  --out build/bad/release_table/table.rst > build/bad/release_table/table.log 2>&1
	grep -q "no figure power_mw" build/bad/release_table/table.log
	test ! -e build/bad/release_table/table.rst

# the worst-path excerpt needs a sign-off run, so its bad inputs are not part of the landing test
.PHONY: bad-worst-paths
bad-worst-paths:
	rm -rf build/bad/worst_paths && mkdir -p build/bad/worst_paths
	cd $(SIGNOFF_OUT) && cp --parents report.json timing/*/*/setup.rpt timing/*/*/hold.rpt $(CURDIR)/build/bad/worst_paths/
	head -n 99 $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/setup.rpt > build/bad/worst_paths/timing/func/slow_1p08V_125C/setup.rpt
	python3 scripts/worst_paths.py build/bad/worst_paths --out build/bad/worst_paths.txt | grep -q "WORST PATHS FAIL func/slow_1p08V_125C"
	rm -r build/bad/worst_paths/timing/capture
	python3 scripts/worst_paths.py build/bad/worst_paths --out build/bad/worst_paths.txt | grep -q "WORST PATHS FAIL capture/"

# clock tables of the specification (skew) and the integration notes (mean arrivals) in doc/generated/, from a
# sign-off folder, the final database that it read and the clock targets on its parasitics. RUN names the run,
# as RUN="run 19". The clock targets are measured first only when their folder holds no result.
CLOCK_TABLES_SIGNOFF ?= $(SIGNOFF_OUT)
CLOCK_TABLES_ODB ?= $(ECO)/6_final.odb
CLOCK_TABLES_TARGETS ?= build/final/clock_targets
.PHONY: clock-tables bad-clock-tables
clock-tables: $(CLOCK_TABLES_TARGETS)/clock_targets.tsv
	@test -n "$(RUN)" || { echo 'clock-tables: name the run that made the figures, as RUN="run 19"'; exit 1; }
	python3 scripts/clock_tables.py --run "$(RUN)" --signoff $(CLOCK_TABLES_SIGNOFF) --odb $(CLOCK_TABLES_ODB) \
	  --clock-targets $(CLOCK_TABLES_TARGETS) --out doc/generated

$(CLOCK_TABLES_TARGETS)/clock_targets.tsv:
	python3 scripts/clock_targets.py --odb $(CLOCK_TABLES_ODB) \
	  --spef slow=$(CLOCK_TABLES_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  --spef fast=$(CLOCK_TABLES_SIGNOFF)/parasitics/fast_1p32V_m40C.spef --out $(CLOCK_TABLES_TARGETS)

# the generator must stop on each bad sign-off folder and leave no fragment behind
bad-clock-tables: $(CLOCK_TABLES_TARGETS)/clock_targets.tsv
	rm -rf build/bad/clock_tables && mkdir -p build/bad/clock_tables
	python3 tests/cases/clock_tables_bad_signoff.py $(CLOCK_TABLES_SIGNOFF) build/bad/clock_tables
	for case in figure_removed sink_line_cut; do \
	  if python3 scripts/clock_tables.py --run "run 0" --signoff build/bad/clock_tables/$$case --odb $(CLOCK_TABLES_ODB) \
	    --clock-targets $(CLOCK_TABLES_TARGETS) --out build/bad/clock_tables/$$case.out > build/bad/clock_tables/$$case.log 2>&1; \
	  then echo "clock tables passed on $$case"; exit 1; fi; \
	  if test -e build/bad/clock_tables/$$case.out; then echo "clock tables wrote a fragment on $$case"; exit 1; fi; \
	done
	grep -q "no figure clock_arrival_clk_ring_func_typ_1p20V_25C_ns" build/bad/clock_tables/figure_removed.log
	grep -q "a sink line has 3 fields where 4 are expected" build/bad/clock_tables/sink_line_cut.log

# spare clusters and channel groups of the integration notes in doc/generated/, from the final database. RUN names
# the run, as RUN="run 20".
SPARE_LIST_ODB ?= $(ECO)/6_final.odb
.PHONY: spare-list bad-spare-list
spare-list:
	@test -n "$(RUN)" || { echo 'spare-list: name the run that made the database, as RUN="run 20"'; exit 1; }
	python3 scripts/spare_list.py --run "$(RUN)" --odb $(SPARE_LIST_ODB) --out doc/generated/spares.rst

# The floorplan database comes before the spares, as does any database of release 1.2, so the list must stop on
# it and write nothing.
SPARE_LIST_BAD_ODB ?= $(RESULTS)/2_floorplan.odb
bad-spare-list:
	rm -rf build/bad/spare_list && mkdir -p build/bad/spare_list
	if python3 scripts/spare_list.py --run "run 0" --odb $(SPARE_LIST_BAD_ODB) --out build/bad/spare_list/spares.rst \
	  > build/bad/spare_list/no_spares.log 2>&1; then echo "spare list passed on $(SPARE_LIST_BAD_ODB)"; exit 1; fi
	if test -e build/bad/spare_list/spares.rst; then echo "spare list wrote a fragment on $(SPARE_LIST_BAD_ODB)"; exit 1; fi
	grep -q "holds no spare cell" build/bad/spare_list/no_spares.log || { cat build/bad/spare_list/no_spares.log; exit 1; }

# the landing test: model, bench, own simulations, the flow through global placement and the early run
ci: model-test function occ-sim xcheck-sim copy-check bad-copy-check ci-place grade-sdc bad-grade-sdc scan-sim bad-inputs
	signoff run signoff/xpc_150.toml --early $(RESULTS)/3_3_place_gp.odb -j 8

include handoff.mk
