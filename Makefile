PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

# SHARED SETTINGS
# The platform sets DONT_USE_CELLS with '=', so it is overridden here on the
# command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# Placement and routing repeat exactly only at a fixed thread count. The
# recorded runs used these.
ENGINE_NUM_CORES ?= 8
NUM_CORES ?= 12

# The functional ECO's RTL: release 1.1's with the patch in eco/ applied.
ECO_RTL := build/eco/rtl
ECO_PATCH := eco/idle_gate.patch

rtl_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join("$(PROJECT_ROOT)/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(1))
ENGINE_VERILOG_FILES ?= $(call rtl_files,designs/fcg_engine.json)
TOP_VERILOG_FILES ?= $(call rtl_files,design.json)

PLATFORM_STAMP := build/platform/asap7/config.mk
CHECK_WITHDRAWN := $(PYTHON) scripts/check_no_256x128.py

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
       DONT_USE_CELLS="$(DONT_USE_CELLS)"

# ENGINE
ENGINE_WORK := $(PROJECT_ROOT)/build/fcg_engine
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/fcg_engine/base
ENGINE_VIEWS_FROM ?= eco
ifeq ($(ENGINE_VIEWS_FROM),place)
ENGINE_VIEWS := $(ENGINE_WORK)/views_placed
TOP_WORK_NAME := ebino_fcg_ci
else
ENGINE_VIEWS := $(ENGINE_WORK)/views
TOP_WORK_NAME := ebino_fcg
endif
ENGINE_ECO := $(ENGINE_WORK)/results/asap7/fcg_engine/eco
ORFS_ENGINE = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fcg_engine/config.mk WORK_HOME=$(ENGINE_WORK) \
              NUM_CORES=$(ENGINE_NUM_CORES) ENGINE_VERILOG_FILES="$(ENGINE_VERILOG_FILES)"

# TOP
TOP_WORK := $(PROJECT_ROOT)/build/$(TOP_WORK_NAME)
TOP_RESULTS := $(TOP_WORK)/results/asap7/ebino_fcg/base
TOP_ECO := $(TOP_WORK)/results/asap7/ebino_fcg/eco
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ebino_fcg/config.mk WORK_HOME=$(TOP_WORK) \
           NUM_CORES=$(NUM_CORES) TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" ENGINE_VIEWS=$(ENGINE_VIEWS) \
           ENGINE_GDS=$(ENGINE_ECO)/6_final.gds

# STAGE RESTARTS
# ORFS tracks its stage databases but not our hooks and settings.
RESTART = flow/common/restart_stages.sh

ENGINE_STAGES = \
	2_1_floorplan:flow/fcg_engine/config.mk,flow/common/asap7.mk,flow/fcg_engine/floorplan.tcl,flow/fcg_engine/pins.tcl,flow/common/scan_swap.tcl \
	2_2_floorplan_macro:flow/fcg_engine/macros.tcl \
	2_4_floorplan_pdn:flow/fcg_engine/pdn.tcl \
	3_3_place_gp:flow/common/scan_stitch.tcl \
	3_4_place_resized:flow/common/place_repair.tcl \
	3_5_place_dp:flow/common/release_blockages.tcl

TOP_STAGES = \
	2_1_floorplan:flow/ebino_fcg/config.mk,flow/common/asap7.mk,flow/ebino_fcg/floorplan.tcl,flow/ebino_fcg/pins.tcl,flow/common/scan_swap.tcl \
	2_2_floorplan_macro:flow/ebino_fcg/macros.tcl \
	2_4_floorplan_pdn:flow/ebino_fcg/pdn.tcl \
	3_3_place_gp:flow/common/scan_stitch.tcl,flow/ebino_fcg/lane_regions.tcl,flow/ebino_fcg/place_band.tcl \
	3_4_place_resized:flow/common/place_repair.tcl

.PHONY: platform synth-engine place-engine ci-engine views-engine synth-top place-top \
        check-floorplan-engine check-floorplan-top check-final test-checks pictures clean-engine clean-top \
        ci ci-function ci-early signoff bump-sources check-flat-timing check-clock-figures model-check check-idle-power check-reset-x check-scan-shift check-slvt handoff

# PLATFORM
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): scripts/make_platform.sh
	scripts/make_platform.sh build/platform/asap7
	$(CHECK_WITHDRAWN) build/platform/asap7

# ENGINE TARGETS
synth-engine: platform
	@$(RESTART) $(ENGINE_RESULTS) 1_2_yosys.v:flow/common/synthesis.mk,flow/common/synth.tcl,flow/common/clock_gates.tcl
	$(ORFS_ENGINE) synth
	$(CHECK_WITHDRAWN) $(ENGINE_RESULTS)/1_2_yosys.v

place-engine: synth-engine
	@$(RESTART) $(ENGINE_RESULTS) $(ENGINE_STAGES)
	$(ORFS_ENGINE) place
	$(MAKE) --no-print-directory check-floorplan-engine

ci-engine: synth-engine
	@$(RESTART) $(ENGINE_RESULTS) $(ENGINE_STAGES)
	$(ORFS_ENGINE) $(ENGINE_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  $(ORFS_ENGINE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_$$mode \
	    CI_DATABASE=$(ENGINE_RESULTS)/3_3_place_gp.odb CI_SDC=$(PROJECT_ROOT)/flow/fcg_engine/$$mode.sdc || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan-engine CHECK_STAGE=3_3_place_gp

# The top is built on the views of the engine after its ECO: routed, with
# extracted parasitics, one corner per session. CI stops at placement, so its
# top synthesis, which reads the engine as a black box, takes views of the
# placed engine, kept apart (ENGINE_VIEWS_FROM = place).
ifeq ($(ENGINE_VIEWS_FROM),place)
views-engine: place-engine
	$(MAKE) --no-print-directory $(ENGINE_VIEWS)/fcg_engine.lef

$(ENGINE_VIEWS)/fcg_engine.lef: $(ENGINE_RESULTS)/3_place.odb flow/common/abstract.tcl
	mkdir -p $(ENGINE_VIEWS)
	for corner in typ fast slow; do \
	  $(ORFS_ENGINE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_placed_$$corner \
	    CORNERS=$$corner VIEW_DIR=$(ENGINE_VIEWS) VIEW_SOURCE=3_place VIEW_LEF_CORNER=slow || exit 1; \
	done
else
views-engine: eco-engine
	$(MAKE) --no-print-directory $(ENGINE_VIEWS)/fcg_engine.lef

$(ENGINE_VIEWS)/fcg_engine.lef: $(ENGINE_ECO)/6_final.odb flow/common/abstract.tcl
	mkdir -p $(ENGINE_VIEWS)
	for corner in typ fast slow; do \
	  $(ORFS_ENGINE) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_DIR=$(ENGINE_VIEWS) VIEW_SOURCE=6_final \
	    VIEW_LEF_CORNER=slow || exit 1; \
	done
endif

# TOP TARGETS
synth-top: platform views-engine
	@$(RESTART) $(TOP_RESULTS) 1_2_yosys.v:flow/common/synthesis.mk,flow/common/synth.tcl,flow/common/clock_gates.tcl
	$(ORFS_TOP) synth
	$(CHECK_WITHDRAWN) $(TOP_RESULTS)/1_2_yosys.v

place-top: synth-top
	@$(RESTART) $(TOP_RESULTS) $(TOP_STAGES)
	$(ORFS_TOP) place
	$(MAKE) --no-print-directory check-floorplan-top

# CHECKS
CHECK_STAGE ?= 3_place
check-floorplan-engine:
	$(ORFS_ENGINE) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DATABASE=$(ENGINE_RESULTS)/$(CHECK_STAGE).odb

check-floorplan-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DATABASE=$(TOP_RESULTS)/$(CHECK_STAGE).odb

# The withdrawn macro must not reach a final netlist or layout either.
check-final:
	$(CHECK_WITHDRAWN) $(FINAL_ENGINE)/6_final.v $(FINAL_ENGINE)/6_final.gds $(FINAL_TOP)/6_final.v $(FINAL_TOP)/6_final.gds

# NEGATIVE TESTS
# Each check must fail on its bad input, for the stated reason.
expect_failure = out=$$($(1) 2>&1); rc=$$?; echo "$$out" | tail -5; \
	if [ $$rc -eq 0 ] || ! echo "$$out" | grep -q "$(2)"; then echo "test-checks: $(3) did not fail as expected"; exit 1; fi

test-checks:
	sed '0,/^ *fakeram_256x64 /s//  fakeram_256x128 /' $(ENGINE_RESULTS)/1_2_yosys.v > $(ENGINE_RESULTS)/1_2_yosys_withdrawn.v
	@$(call expect_failure,$(CHECK_WITHDRAWN) $(ENGINE_RESULTS)/1_2_yosys_withdrawn.v,FAIL .*instance,check_no_256x128)
	@$(call expect_failure,$(ORFS_ENGINE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/ci_check.tcl \
	  RUN_LOG_NAME_STEM=ci_check_bad CI_DATABASE=$(ENGINE_RESULTS)/3_3_place_gp.odb \
	  CI_SDC=$(PROJECT_ROOT)/tests/cases/engine_bad.sdc,matches nothing,ci_check)
	$(ORFS_ENGINE) run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/spoil_floorplan.tcl RUN_LOG_NAME_STEM=spoil \
	  SPOIL_SOURCE=$(ENGINE_RESULTS)/3_place.odb SPOIL_TARGET=$(ENGINE_RESULTS)/3_place_spoiled.odb
	@$(call expect_failure,$(MAKE) --no-print-directory check-floorplan-engine CHECK_STAGE=3_place_spoiled,is rotated,check_floorplan)
	$(PYTHON) tests/cases/drop_reset_line.py rtl/fcg_config.sv build/checks/reset_x_bad/fcg_config.sv
	@$(call expect_failure,$(PYTHON) scripts/check_reset_x.py --build build/checks/reset_x_bad \
	  --replace build/checks/reset_x_bad/fcg_config.sv,FAIL engine,check_reset_x)
	mkdir -p build/checks/reset_x_bad_id
	sed "s/top_rdata = {16'h4643,/top_rdata = {16'h4644,/" rtl/fcg_core_regs.sv > build/checks/reset_x_bad_id/fcg_core_regs.sv
	@$(call expect_failure,$(PYTHON) scripts/check_reset_x.py --build build/checks/reset_x_bad_id \
	  --replace build/checks/reset_x_bad_id/fcg_core_regs.sv,FAIL top: ID read after reset: answered,check_reset_x wrong ID)
	$(PYTHON) scripts/check_scan_shift.py --netlist-only --build build/checks/scan_shift_cut
	$(PYTHON) tests/cases/cut_scan_link.py build/checks/scan_shift_cut/engine_placed.v build/checks/scan_shift_cut/engine_cut.v
	@$(call expect_failure,$(PYTHON) scripts/check_scan_shift.py --netlist build/checks/scan_shift_cut/engine_cut.v \
	  --build build/checks/scan_shift_cut,FAIL chain 1,check_scan_shift)
	@$(call expect_failure,$(PYTHON) scripts/check_scan_shift.py --netlist build/checks/scan_shift_cut/engine_placed.v \
	  --log-db $(ENGINE_RESULTS)/3_4_place_resized.odb --build build/checks/scan_shift_other_db,comes from a placement,check_scan_shift other run)
	$(PYTHON) tests/cases/cut_scan_link.py $(TOP_ECO)/6_final.v build/checks/scan_shift_top_cut/top_cut.v --chain 33
	@$(call expect_failure,$(PYTHON) scripts/check_scan_shift.py --level ebino_fcg \
	  --netlist build/checks/scan_shift_top_cut/top_cut.v --log $(TOP_WORK)/logs/asap7/ebino_fcg/base/3_3_place_gp.log \
	  --engine-netlist $(ENGINE_ECO)/6_final.v --engine-log $(ENGINE_WORK)/logs/asap7/fcg_engine/base/3_3_place_gp.log \
	  --build build/checks/scan_shift_top_cut,FAIL chain 33,check_scan_shift top)
	sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(ENGINE_RESULTS)/1_2_yosys.v > $(ENGINE_RESULTS)/1_2_yosys_slvt.v
	@$(call expect_failure,$(PYTHON) scripts/check_slvt_share.py $(ENGINE_RESULTS)/1_2_yosys_slvt.v,FAIL .*SLVT 100,check_slvt_share)
	@$(call expect_failure,$(PYTHON) scripts/idle_power.py --idle-workload tests/cases/idle_power_no_freeze.args \
	  --build build/checks/idle_power_no_freeze,FAIL idle share,idle_power)
	@$(call expect_failure,$(PYTHON) scripts/idle_power.py --level ebino_fcg --idle-workload tests/cases/idle_power_top_no_freeze.args \
	  --build build/checks/idle_power_top_no_freeze,FAIL idle share,idle_power top)
	@$(call expect_failure,$(PYTHON) scripts/flat_timing.py --level fcg_engine --variant eco --corners slow --modes func \
	  --sdc tests/cases/flat_timing_tight.sdc --out build/checks/flat_timing_tight,negative setup slack,flat_timing)
	mkdir -p build/checks
	awk '{print} /^\*END/{exit}' $(ENGINE_ECO)/6_final.spef > build/checks/engine_one_net.spef
	@$(call expect_failure,$(PYTHON) scripts/flat_timing.py --level fcg_engine --variant eco --corners slow --modes func \
	  --spef build/checks/engine_one_net.spef --out build/checks/flat_timing_unannotated,did not annotate,flat_timing)
	@$(call expect_failure,$(PYTHON) scripts/clock_figures.py --level fcg_engine --variant eco --corners slow --modes func \
	  --sdc tests/cases/engine_virtual_clock.sdc --out build/checks/clock_figures_virtual,reaches no register,clock_figures)
	@$(call expect_failure,$(PYTHON) scripts/clock_figures.py --level fcg_engine --variant eco --corners slow --modes func \
	  --sdc tests/cases/engine_clock_slew.sdc --out build/checks/clock_figures_slew,over the transition limit,clock_figures)
	@$(call expect_failure,$(ORFS_ENGINE) run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/vt_recover_miss.tcl \
	  RUN_LOG_NAME_STEM=vt_recover_miss VT_SHARE_TARGET=1,FLW-0961,vt_recover)
	$(PYTHON) tests/cases/drive_d_from_scan_in.py $(TOP_ECO)/6_final.v build/checks/scan_inputs_d/top_d.v --port 23
	@$(call expect_failure,$(PYTHON) scripts/check_scan_inputs.py --top build/checks/scan_inputs_d/top_d.v \
	  --engine $(ENGINE_ECO)/6_final.v,FAIL scan_in.23.: reaches pin D,check_scan_inputs)
	@$(call expect_failure,$(PYTHON) scripts/check_gate_hold.py --parts engine --patch tests/cases/gate_hold_stage_no_ready.patch \
	  --build build/checks/gate_hold_stage_no_ready,move with the patched enable low only,check_gate_hold)
	@$(call expect_failure,$(PYTHON) scripts/check_gate_hold.py --parts engine --patch tests/cases/gate_hold_output_on_valid.patch \
	  --build build/checks/gate_hold_output_on_valid,stage registers that move while stalled,check_gate_hold stalled)
	@$(call expect_failure,$(PYTHON) scripts/check_gate_hold.py --parts crossbar --patch tests/cases/gate_hold_band_on_ready.patch \
	  --build build/checks/gate_hold_band_on_ready,crossbar equivalence FAIL,check_gate_hold crossbar)
	@$(call expect_failure,$(PYTHON) scripts/idle_power.py --netlist $(ENGINE_ECO)/6_final.v --spef $(ENGINE_ECO)/6_final.spef \
	  --states stall_early --build build/checks/idle_power_stall_early,FAIL stall_early share,idle_power stall_early)
	@$(call expect_failure,$(PYTHON) scripts/idle_power.py --states stall_released \
	  --state-workload stall_released tests/cases/idle_power_late_release.args \
	  --build build/checks/idle_power_late_release,out_valid still high where the window opens,idle_power release)
	@$(call expect_failure,$(PYTHON) scripts/idle_power.py --level ebino_fcg --states stall_released_all \
	  --state-workload stall_released_all tests/cases/idle_power_top_late_release.args \
	  --build build/checks/idle_power_top_late_release,still valid where the window opens,idle_power top release)
	$(PYTHON) tests/cases/scan_copy_other_data.py $(ENGINE_IDLE)/6_final.v build/checks/scan_copy/engine_copy.v
	@$(call expect_failure,$(PYTHON) scripts/check_scan_shift.py --netlist build/checks/scan_copy/engine_copy.v \
	  --build build/checks/scan_copy --log $(ENGINE_STITCH_LOG),FAIL flops,check_scan_shift copy)
	$(MAKE) --no-print-directory idle-gate-stuck
	@$(call expect_failure,$(PYTHON) scripts/idle_power.py --netlist $(GATE_STUCK)/work/results/asap7/fcg_engine/base/1_2_yosys.v \
	  --states idle --build $(GATE_STUCK)/idle_power,idle share at tt,idle_power stages term stuck)
	awk '{print} /^\*END/{exit}' $(LEAK_START_OUT)/fcg_engine/parasitics/SS.spef > build/checks/leak_one_net.spef
	@$(call expect_failure,$(ORFS_ENGINE) FLOW_VARIANT=leak run RUN_SCRIPT=$(PROJECT_ROOT)/$(LEAK_SCRIPTS) \
	  RUN_LOG_NAME_STEM=leak_one_net LEAK_START=$(ENGINE_IDLE) LEAK_DIR=$(PROJECT_ROOT)/build/checks/leak_one_net \
	  LEAK_SPEF=$(PROJECT_ROOT)/build/checks/leak_one_net.spef LEAK_SETUP_GUARD=$(ENGINE_LEAK_SETUP_GUARD) \
	  LEAK_HOLD_GUARD=$(LEAK_HOLD_GUARD) LEAK_KEEP_PORT_PATHS=1 LEAK_KEEP_BLOCK_PATHS=0,FLW-0973,leak_recover)
	mkdir -p build/checks/power_classes_no_idle
	cp build/checks/idle/idle_power/full.saif build/checks/power_classes_no_idle/
	@$(call expect_failure,$(PYTHON) scripts/power_classes.py --level fcg_engine --netlist $(ENGINE_IDLE)/6_final.v \
	  --spef $(ENGINE_IDLE)/6_final.spef --saif-dir build/checks/power_classes_no_idle --workloads full idle \
	  --corners ss --build build/checks/power_classes_no_idle/out,not found: .*idle.saif,power_classes)
	@$(call expect_failure,$(PYTHON) scripts/check_spares.py --def tests/cases/spares_open_input.def \
	  --lef-dir build/platform/asap7/lef --share $(SPARE_SHARE) --radius $(SPARE_RADIUS) \
	  --list build/checks/spares_open_input.tsv,FAIL spare_g000_nand2a/B: input left open,check_spares)
	@$(call expect_failure,$(PYTHON) scripts/check_spares.py --def tests/cases/spares_overlap.def \
	  --lef-dir build/platform/asap7/lef --share $(SPARE_SHARE) --radius $(SPARE_RADIUS) \
	  --list build/checks/spares_overlap.tsv,FAIL spare_g000_inv1 overlaps u_near,check_spares overlap)
	@echo "test-checks: every check failed on its bad input"

# The patched engine with the new stages term of the root gate stuck at 1
# (the surviving mutant 16 of its draw), synthesized, for the idle-power
# check's negative test. A synthesis netlist has no clock tree, so only the
# TT figure judges it.
GATE_STUCK := build/checks/idle_gate_stuck
.PHONY: idle-gate-stuck
idle-gate-stuck: eco-rtl
	rm -rf $(GATE_STUCK)
	mkdir -p $(GATE_STUCK)/rtl
	cp $(ECO_RTL)/*.sv $(GATE_STUCK)/rtl/
	patch -p1 -d $(GATE_STUCK)/rtl < tests/cases/idle_gate_stages_stuck.patch
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fcg_engine/config.mk WORK_HOME=$(PROJECT_ROOT)/$(GATE_STUCK)/work \
	  NUM_CORES=$(ENGINE_NUM_CORES) \
	  ENGINE_VERILOG_FILES="$(subst /$(ECO_RTL)/,/$(GATE_STUCK)/rtl/,$(call rtl_files,build/eco/fcg_engine.json))" synth

# OWN CHECKS
# They judge release 1.1's final databases, or with FINAL_VARIANT = idle
# those of the functional ECO (make eco), with their results in a folder of
# their own.
FINAL_VARIANT ?= eco
FINAL_ENGINE = $(ENGINE_WORK)/results/asap7/fcg_engine/$(FINAL_VARIANT)
FINAL_TOP = $(TOP_WORK)/results/asap7/ebino_fcg/$(FINAL_VARIANT)
FINAL_VIEWS = $(if $(filter idle,$(FINAL_VARIANT)),$(ENGINE_IDLE_VIEWS),$(if $(filter leak,$(FINAL_VARIANT)),$(ENGINE_LEAK_VIEWS),$(if $(filter spare,$(FINAL_VARIANT)),$(ENGINE_SPARE_VIEWS),$(ENGINE_VIEWS))))
CHECKS = build/checks$(if $(filter idle leak spare,$(FINAL_VARIANT)),/$(FINAL_VARIANT))
check-slvt:
	$(PYTHON) scripts/check_slvt_share.py $(FINAL_ENGINE)/6_final.v $(FINAL_TOP)/6_final.v

# Flat timing of both levels' hand-off netlists with each level's SPEF, and
# the clock figures, at SS and FF in both modes.
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --level fcg_engine --variant $(FINAL_VARIANT) --out $(CHECKS)/flat_timing/fcg_engine
	$(PYTHON) scripts/flat_timing.py --level ebino_fcg --variant $(FINAL_VARIANT) --out $(CHECKS)/flat_timing/ebino_fcg

check-clock-figures:
	$(PYTHON) scripts/clock_figures.py --level fcg_engine --variant $(FINAL_VARIANT) --out $(CHECKS)/clock_figures/fcg_engine
	$(PYTHON) scripts/clock_figures.py --level ebino_fcg --variant $(FINAL_VARIANT) --engine-views $(FINAL_VIEWS) \
	  --out $(CHECKS)/clock_figures/ebino_fcg

# Idle power against full load at SS and TT in every frozen state, of the
# routed engine after its ECO, and of the whole chip: the top's own cells with
# eight engines. The chip runs even when the engine misses, since it reads
# the engine's figures of every state.
IDLE_ENGINE_STATES := idle epoch stall stall_early stall_released
IDLE_TOP_STATES := idle epoch stall_all stall_one stall_early_all stall_early_one stall_released_all
IDLE_ARGS = $(if $(filter idle leak spare,$(FINAL_VARIANT)),--states $(IDLE_ENGINE_STATES))
IDLE_TOP_ARGS = $(if $(filter idle leak spare,$(FINAL_VARIANT)),--states $(IDLE_TOP_STATES) --engine-design build/eco/fcg_engine.json)
check-idle-power:
	status=0; \
	$(PYTHON) scripts/idle_power.py --netlist $(FINAL_ENGINE)/6_final.v --spef $(FINAL_ENGINE)/6_final.spef \
	  $(IDLE_ARGS) --build $(CHECKS)/idle_power || status=1; \
	$(PYTHON) scripts/idle_power.py --level ebino_fcg --netlist $(FINAL_TOP)/6_final.v --spef $(FINAL_TOP)/6_final.spef \
	  $(IDLE_TOP_ARGS) --engine-views $(FINAL_VIEWS) --engine-summary $(CHECKS)/idle_power/summary.txt \
	  --build $(CHECKS)/idle_power_top || status=1; \
	exit $$status

# Power by threshold class and cell kind at SS and TT, at full load and idle,
# from the idle check's own netlists, extraction and activity, so
# check-idle-power runs first.
.PHONY: power-classes
power-classes:
	$(PYTHON) scripts/power_classes.py --level fcg_engine --netlist $(FINAL_ENGINE)/6_final.v \
	  --spef $(FINAL_ENGINE)/6_final.spef --saif-dir $(CHECKS)/idle_power --workloads full idle --corners ss tt \
	  --threads 4 --build $(CHECKS)/power_classes/fcg_engine
	$(PYTHON) scripts/power_classes.py --level ebino_fcg --netlist $(FINAL_TOP)/6_final.v \
	  --spef $(FINAL_TOP)/6_final.spef --saif-dir $(CHECKS)/idle_power_top --engine-views $(FINAL_VIEWS) \
	  --workloads full idle --corners ss tt --threads 4 --build $(CHECKS)/power_classes/ebino_fcg

# The patched root-gate enable stops no gated register that release 1.1's
# shut gate does not stop, the update stages hold while stalled, and the
# patched crossbar matches release 1.1's.
.PHONY: check-gate-hold
check-gate-hold: $(ECO_RTL)/applied
	$(PYTHON) scripts/check_gate_hold.py --rtl $(ECO_RTL) --build build/checks/gate_hold

ECO_CHANGED_RTL := fcg_engine.sv fcg_update.sv fcg_crossbar.sv
check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --build $(CHECKS)/reset_x \
	  $(if $(filter idle leak spare,$(FINAL_VARIANT)),$(foreach file,$(ECO_CHANGED_RTL),--replace $(ECO_RTL)/$(file)))

# Every chain of the final engine, then all 35 of the final top simulated flat
# with the final engine, with the lengths that the stitching logged (the
# reorder after the tree keeps them). The top takes about 14 minutes.
# The engine's stitching lines come from its global placement log. Where that
# log was lost, ENGINE_STITCH_LOG and ENGINE_STITCH_DB name the log and the
# global placement database of another run; the check takes them only if
# that database is byte for byte the engine's own.
ENGINE_STITCH_LOG ?= $(ENGINE_WORK)/logs/asap7/fcg_engine/base/3_3_place_gp.log
ENGINE_STITCH_DB ?=
check-scan-shift:
	$(PYTHON) scripts/check_scan_shift.py --netlist $(FINAL_ENGINE)/6_final.v --build $(CHECKS)/scan_shift_final \
	  --log $(ENGINE_STITCH_LOG) $(if $(ENGINE_STITCH_DB),--log-db $(ENGINE_STITCH_DB))
	$(PYTHON) scripts/check_scan_shift.py --level ebino_fcg --netlist $(FINAL_TOP)/6_final.v \
	  --log $(TOP_WORK)/logs/asap7/ebino_fcg/base/3_3_place_gp.log --engine-netlist $(FINAL_ENGINE)/6_final.v \
	  --engine-log $(ENGINE_STITCH_LOG) $(if $(ENGINE_STITCH_DB),--engine-log-db $(ENGINE_STITCH_DB)) \
	  --build $(CHECKS)/scan_shift_top

# Every scan_in of the final top, through the engines, reaches only SI pins of
# scan flops whose SE follows scan_en. This backs the false path from scan_in
# in functional mode.
.PHONY: check-scan-inputs
check-scan-inputs:
	$(PYTHON) scripts/check_scan_inputs.py --top $(FINAL_TOP)/6_final.v --engine $(FINAL_ENGINE)/6_final.v

# FUNCTIONAL ECO RUN
# The patch, both ECO stages, their sign-off and the own checks on the ECO
# databases, with the same rule as make signoff: every step runs, and the
# target fails at the end if any of them failed.
ECO_SIGNOFF_CHECKS = check-final check-slvt check-flat-timing check-clock-figures check-idle-power check-gate-hold \
                     check-reset-x check-scan-shift check-scan-inputs
eco: eco-rtl eco-synth eco-idle-top
	status=0; \
	signoff run signoff/fcg_engine_eco.toml --out $(SIGNOFF_OUT)/fcg_engine_eco || status=1; \
	signoff run signoff/ebino_fcg_eco.toml --out $(SIGNOFF_OUT)/ebino_fcg_eco || status=1; \
	for check in $(ECO_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check FINAL_VARIANT=idle || status=1; done; \
	exit $$status

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. Each step runs whatever the one before gave, and the
# target fails at the end if any of them failed.
SIGNOFF_CHECKS = check-final check-slvt check-flat-timing check-clock-figures check-idle-power \
                 check-reset-x check-scan-shift check-scan-inputs

signoff: eco-engine views-engine eco-top
	$(MAKE) --no-print-directory bump-sources
	status=0; \
	signoff run signoff/fcg_engine.toml --out $(SIGNOFF_OUT)/fcg_engine || status=1; \
	signoff run signoff/ebino_fcg.toml --out $(SIGNOFF_OUT)/ebino_fcg || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory leak || status=1; \
	$(MAKE) --no-print-directory spare || status=1; \
	exit $$status

# PICTURES
# CONTINUOUS INTEGRATION
# Function at both levels, the engine through placement with its holding
# checks, and the early sign-off of each level.
SIGNOFF_OUT := build/signoff
ci: ci-function ci-eco ci-engine
	$(MAKE) --no-print-directory ci-early ENGINE_VIEWS_FROM=place

# The ECO configurations on the patched copy: its sources, the release
# benches and, through coverage, the ECO benches.
.PHONY: ci-eco
ci-eco: eco-rtl
	signoff run signoff/fcg_engine_eco.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_fcg_engine_eco
	signoff run signoff/ebino_fcg_eco.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_ebino_fcg_eco

ci-function:
	signoff run signoff/fcg_engine.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_fcg_engine
	signoff run signoff/ebino_fcg.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_ebino_fcg

ci-early: synth-top
	signoff run signoff/fcg_engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early_fcg_engine
	signoff run signoff/ebino_fcg.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/early_ebino_fcg

# Sign-off's IR analysis feeds each bump at points on the M9 strap under its
# pad, read from the routed top.
bump-sources:
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources \
	  BUMP_DATABASE=$(TOP_ECO)/6_final.odb BUMP_FILE=$(PROJECT_ROOT)/signoff/ebino_fcg.bumps.toml

model-check:
	$(PYTHON) model/fcg_model.py check

# Both levels' final layouts of release 1.4, spare cells drawn as a class of
# their own.
pictures:
	$(ORFS_ENGINE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DATABASE=$(ENGINE_SPARE)/6_final.odb PICTURE_FILE=$(PROJECT_ROOT)/doc/fcg_engine_routed.png
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DATABASE=$(TOP_SPARE)/6_final.odb PICTURE_FILE=$(PROJECT_ROOT)/doc/ebino_fcg_routed.png

clean-engine:
	rm -rf $(ENGINE_WORK)

clean-top:
	rm -rf $(TOP_WORK)

# ENGINE LAYOUT
# The stages after placement, outside CI.
ENGINE_LAYOUT_STAGES = \
	4_1_cts:flow/fcg_engine/config.mk,flow/common/asap7.mk,flow/common/pre_cts.tcl,flow/common/post_cts.tcl,flow/common/tree_trim.tcl,flow/common/scan_reorder.tcl,flow/common/scan_check.tcl

.PHONY: route-engine final-engine eco-engine route-top final-top eco-top

route-engine: place-engine
	@$(RESTART) $(ENGINE_RESULTS) $(ENGINE_LAYOUT_STAGES)
	$(ORFS_ENGINE) route

final-engine: route-engine
	$(ORFS_ENGINE) finish

# ECO on the routed database, written as the fill stage of the variant eco,
# whose final report and GDS ORFS then makes. With ECO_ROUTE = 1, where the
# threshold steps leave a miss, it also buffers bare output ports, repairs
# slew, setup and hold (to a margin of 4 ps in the engine, since a block's
# hold reads a few ps worse in flat timing) and routes every net again from
# its guide. Both levels need it: a clean engine build missed hold by 24 ps
# at SS after detailed routing on its first scan input, after global route
# had repaired it.
ECO_HOLD_MARGIN ?= 4
# The top's hold read 3.3 ps worse in sign-off than in its flow on the fifth
# pass, and a full route after the ECO moves slack by a few ps more.
TOP_ECO_HOLD_MARGIN ?= 10
ECO_ROUTE ?= 1
ECO_SCRIPTS = flow/common/eco.tcl flow/common/channel_repeaters.tcl flow/common/vt_recover.tcl flow/common/vt_speed.tcl flow/common/vt_hold.tcl
# The ECO results, like the stages, redo when their scripts change in content,
# not in date (flow/common/restart_stages.sh). channel_repeaters.tcl only
# defines the procedures of the channel and long-net steps, which the engine
# never calls (it sets neither threshold), so the engine's ECO leaves it out.
comma := ,
ECO_SCRIPTS_LIST = $(subst $(eval) ,$(comma),$(ECO_SCRIPTS))
ENGINE_ECO_SCRIPTS_LIST = $(subst $(eval) ,$(comma),$(filter-out %/channel_repeaters.tcl,$(ECO_SCRIPTS)))
eco-engine: final-engine
	@$(RESTART) $(ENGINE_ECO) 6_final.odb:$(ENGINE_ECO_SCRIPTS_LIST)
	$(MAKE) --no-print-directory $(ENGINE_ECO)/6_final.odb

$(ENGINE_ECO)/6_final.odb: $(ENGINE_RESULTS)/6_1_fill.odb
	$(ORFS_ENGINE) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco ECO_DIR=$(ENGINE_ECO) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE=$(ECO_ROUTE)
	$(ORFS_ENGINE) FLOW_VARIANT=eco do-6_report do-gds
	$(CHECK_WITHDRAWN) $(ENGINE_ECO)/6_final.v $(ENGINE_ECO)/6_final.gds

# TOP LAYOUT
TOP_LAYOUT_STAGES = \
	4_1_cts:flow/ebino_fcg/config.mk,flow/common/asap7.mk,flow/ebino_fcg/pre_cts.tcl,flow/ebino_fcg/post_cts.tcl,flow/ebino_fcg/clock_trunk.tcl,flow/common/pre_cts.tcl,flow/common/post_cts.tcl,flow/common/tree_trim.tcl,flow/common/scan_reorder.tcl,flow/common/scan_check.tcl,flow/common/leaf_split.tcl \
	5_1_grt:flow/ebino_fcg/grt_layers.tcl

route-top: place-top
	@$(RESTART) $(TOP_RESULTS) $(TOP_LAYOUT_STAGES)
	$(ORFS_TOP) route

final-top: route-top
	$(ORFS_TOP) finish

# The top takes two rounds: the first (variant eco1) works on the router's
# result, the second (variant eco) on the first's routing and extraction,
# where only the nets that it changes are timed from placement. Setup repair
# aims at TOP_ECO_SETUP_MARGIN, since a net that an edit makes is timed from
# its placement estimate and the lane outputs' nets take a detour through the
# channels once routed. On the seventh pass one round read +1.3 ps after its
# repairs and -36.2 ps at sign-off (12 ps of it from the SDC's port
# reference, which the ECO now chooses again on the extracted routing). The
# scan-enable hold margin covers flat timing's earlier port reference, and
# nets that pass an engine row through a channel with over 150 ps of slew at
# a load get a repeater at the channel's mouth where the wires on both sides
# run 50 um or more (run records "Top, eighth pass" and "Top, ninth pass":
# gain_ready[5] reached lane 5 with 217.7 ps of slew and missed setup).
# Any other net whose load sees more than 240 ps of slew in the extraction
# (the repair's own threshold, which it reads from placement there) gets a
# repeater halfway to its farthest load (run record "Top, ninth pass": the
# core reset's band net kept 371.5 ps through two rounds of slew repair),
# an engine's input pin counted as a load and the repeater kept outside the
# engines (flat timing missed by 0.1 ps into engine 7 behind 361 ps of slew).
TOP_ECO1 := $(TOP_WORK)/results/asap7/ebino_fcg/eco1
TOP_ECO_SETUP_MARGIN ?= 45
TOP_ECO_SCAN_EN_HOLD_MARGIN ?= 25
TOP_ECO_CHANNEL_SLEW ?= 150
TOP_ECO_LONG_NET_SLEW ?= 240
TOP_ECO_ARGS = ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_ROUTE=$(ECO_ROUTE) \
               ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SCAN_EN_HOLD_MARGIN=$(TOP_ECO_SCAN_EN_HOLD_MARGIN) \
               ECO_CHANNEL_SLEW=$(TOP_ECO_CHANNEL_SLEW) ECO_LONG_NET_SLEW=$(TOP_ECO_LONG_NET_SLEW)
eco-top: final-top
	@$(RESTART) $(TOP_ECO1) 6_final.odb:$(ECO_SCRIPTS_LIST)
	@$(RESTART) $(TOP_ECO) 6_final.odb:$(ECO_SCRIPTS_LIST)
	$(MAKE) --no-print-directory $(TOP_ECO)/6_final.odb

$(TOP_ECO1)/6_final.odb: $(TOP_RESULTS)/6_1_fill.odb
	$(ORFS_TOP) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco1 ECO_DIR=$(TOP_ECO1) $(TOP_ECO_ARGS)
	$(ORFS_TOP) FLOW_VARIANT=eco1 do-6_report

$(TOP_ECO)/6_final.odb: $(TOP_ECO1)/6_final.odb
	$(ORFS_TOP) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_DIR=$(TOP_ECO) $(TOP_ECO_ARGS)
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report do-gds
	$(CHECK_WITHDRAWN) $(TOP_ECO)/6_final.v $(TOP_ECO)/6_final.gds

# FUNCTIONAL ECO
# The ECO's RTL is release 1.1's with the patch in eco/ applied, in a copy
# under build/eco/rtl. Each level's design description is copied there too,
# naming the patched sources, so that the ECO configurations judge them.

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL)/applied

$(ECO_RTL)/applied: $(ECO_PATCH) $(wildcard rtl/*.sv) design.json designs/fcg_engine.json
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp rtl/*.sv $(ECO_RTL)/
	patch -p2 --no-backup-if-mismatch -d $(ECO_RTL) < $(ECO_PATCH)
	for design in design.json designs/fcg_engine.json; do \
	  $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); d["files"]=[f.replace("rtl/","$(ECO_RTL)/",1) for f in d["files"]]; json.dump(d,open(sys.argv[2],"w"),indent=2)' \
	    $$design build/eco/$$(basename $$design .json | sed 's/^design$$/ebino_fcg/').json || exit 1; \
	done
	touch $@

# The equivalence reference of each level: the patched copy synthesized by
# the release's synthesis script, in a work folder of its own. The top reads
# the engine as a black box from the views it was built on.
ECO_SYNTH_ENGINE := $(PROJECT_ROOT)/build/eco/fcg_engine/results/asap7/fcg_engine/base/1_2_yosys.v
ECO_SYNTH_TOP := $(PROJECT_ROOT)/build/eco/ebino_fcg/results/asap7/ebino_fcg/base/1_2_yosys.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_ENGINE) $(ECO_SYNTH_TOP)

$(ECO_SYNTH_ENGINE): $(ECO_RTL)/applied flow/common/synthesis.mk flow/common/synth.tcl flow/common/clock_gates.tcl
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/fcg_engine/config.mk WORK_HOME=$(PROJECT_ROOT)/build/eco/fcg_engine \
	  NUM_CORES=$(ENGINE_NUM_CORES) ENGINE_VERILOG_FILES="$(call rtl_files,build/eco/fcg_engine.json)" synth
	$(CHECK_WITHDRAWN) $@

$(ECO_SYNTH_TOP): $(ECO_RTL)/applied flow/common/synthesis.mk flow/common/synth.tcl flow/common/clock_gates.tcl
	$(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ebino_fcg/config.mk WORK_HOME=$(PROJECT_ROOT)/build/eco/ebino_fcg \
	  NUM_CORES=$(NUM_CORES) TOP_VERILOG_FILES="$(call rtl_files,build/eco/ebino_fcg.json)" ENGINE_VIEWS=$(ENGINE_VIEWS) \
	  ENGINE_GDS=$(ENGINE_ECO)/6_final.gds synth
	$(CHECK_WITHDRAWN) $@

# Each level's ECO stage works on the released routed database (variant
# eco) and writes the fill stage of the variant idle, whose final report and
# GDS ORFS then makes. The top's stage reads the engine's views and GDS of
# the same ECO.
ECO_IDLE_SCRIPTS := flow/common/eco_idle.tcl,flow/common/eco_idle_edit.tcl
ENGINE_IDLE := $(ENGINE_WORK)/results/asap7/fcg_engine/idle
ENGINE_IDLE_VIEWS := $(ENGINE_WORK)/views_idle
TOP_IDLE := $(TOP_WORK)/results/asap7/ebino_fcg/idle
ORFS_TOP_IDLE = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ebino_fcg/config.mk WORK_HOME=$(TOP_WORK) \
                NUM_CORES=$(NUM_CORES) TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" ENGINE_VIEWS=$(ENGINE_IDLE_VIEWS) \
                ENGINE_GDS=$(ENGINE_IDLE)/6_final.gds

.PHONY: eco eco-idle-engine eco-idle-views eco-idle-top
eco-idle-engine: eco-engine
	@$(RESTART) $(ENGINE_IDLE) 6_final.odb:$(ECO_IDLE_SCRIPTS)
	$(MAKE) --no-print-directory $(ENGINE_IDLE)/6_final.odb

# The stage runs again, at most twice, while its check finds spacing faults
# between a routed net and a held one, with those nets routed too.
eco_idle_rounds = rm -f $(1)/eco_reroute.txt; \
	for round in 1 2 3; do \
	  $(2) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_idle.tcl RUN_LOG_NAME_STEM=eco_idle_$$round \
	    ECO_DIR=$(1) ECO_LEVEL=$(3) || exit 1; \
	  if [ ! -s $(1)/eco_faults.txt ]; then exit 0; fi; \
	  cat $(1)/eco_faults.txt >> $(1)/eco_reroute.txt; \
	done; \
	echo "eco: spacing faults left after three runs: $$(cat $(1)/eco_faults.txt)"; exit 1

$(ENGINE_IDLE)/6_final.odb: $(ENGINE_ECO)/6_final.odb
	$(call eco_idle_rounds,$(ENGINE_IDLE),$(ORFS_ENGINE),engine)
	$(ORFS_ENGINE) FLOW_VARIANT=idle do-6_report do-gds
	$(CHECK_WITHDRAWN) $(ENGINE_IDLE)/6_final.v $(ENGINE_IDLE)/6_final.gds

# The engine's views of a variant, one corner a session.
engine_views = mkdir -p $(2); \
	for corner in typ fast slow; do \
	  $(ORFS_ENGINE) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_DIR=$(2) VIEW_SOURCE=6_final \
	    VIEW_LEF_CORNER=slow || exit 1; \
	done

eco-idle-views: eco-idle-engine
	@$(RESTART) $(ENGINE_IDLE_VIEWS) fcg_engine.lef:flow/common/abstract.tcl
	$(MAKE) --no-print-directory $(ENGINE_IDLE_VIEWS)/fcg_engine.lef

$(ENGINE_IDLE_VIEWS)/fcg_engine.lef: $(ENGINE_IDLE)/6_final.odb
	$(call engine_views,idle,$(ENGINE_IDLE_VIEWS))

eco-idle-top: eco-top eco-idle-views
	@$(RESTART) $(TOP_IDLE) 6_final.odb:$(ECO_IDLE_SCRIPTS)
	$(MAKE) --no-print-directory $(TOP_IDLE)/6_final.odb

$(TOP_IDLE)/6_final.odb: $(TOP_ECO)/6_final.odb $(ENGINE_IDLE_VIEWS)/fcg_engine.lef
	$(call eco_idle_rounds,$(TOP_IDLE),$(ORFS_TOP_IDLE),top)
	$(ORFS_TOP_IDLE) FLOW_VARIANT=idle do-6_report do-gds
	$(CHECK_WITHDRAWN) $(TOP_IDLE)/6_final.v $(TOP_IDLE)/6_final.gds

# LEAKAGE RECOVERY
# Release 1.3 swaps cells to a higher threshold on release 1.2's final
# databases and writes the variant leak. Each level is timed on the
# extraction that release 1.2's sign-off makes of it (a run of its
# parasitics check alone), and the top on the recovered engine's views. The
# guards are derived in the recovery note: the setup guard is the level's
# release 1.2 worst setup slack at SS with about 5 ps added, and a swap may
# not bring a cell's hold slack under the hold guard unless it was there
# before.
LEAK_SCRIPTS := flow/common/leak_recover.tcl
ENGINE_LEAK := $(ENGINE_WORK)/results/asap7/fcg_engine/leak
ENGINE_LEAK_VIEWS := $(ENGINE_WORK)/views_leak
TOP_LEAK := $(TOP_WORK)/results/asap7/ebino_fcg/leak
LEAK_START_OUT := build/signoff/leak_start
ENGINE_LEAK_SETUP_GUARD ?= 35
TOP_LEAK_SETUP_GUARD ?= 19
LEAK_HOLD_GUARD ?= 15
ORFS_TOP_LEAK = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ebino_fcg/config.mk WORK_HOME=$(TOP_WORK) \
                NUM_CORES=$(NUM_CORES) TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" ENGINE_VIEWS=$(ENGINE_LEAK_VIEWS) \
                ENGINE_GDS=$(ENGINE_LEAK)/6_final.gds
leak_run = FLOW_VARIANT=leak run RUN_SCRIPT=$(PROJECT_ROOT)/$(LEAK_SCRIPTS) RUN_LOG_NAME_STEM=leak \
           LEAK_START=$(1) LEAK_DIR=$(2) LEAK_SPEF=$(PROJECT_ROOT)/$(LEAK_START_OUT)/$(3)/parasitics/SS.spef \
           LEAK_SETUP_GUARD=$(4) LEAK_HOLD_GUARD=$(LEAK_HOLD_GUARD) LEAK_KEEP_PORT_PATHS=$(5) LEAK_KEEP_BLOCK_PATHS=$(6)

.PHONY: leak leak-engine leak-views leak-top
leak-engine: eco-idle-engine
	@$(RESTART) $(ENGINE_LEAK) 6_final.odb:$(LEAK_SCRIPTS),flow/fcg_engine/func.sdc
	$(MAKE) --no-print-directory $(ENGINE_LEAK)/6_final.odb

$(PROJECT_ROOT)/$(LEAK_START_OUT)/fcg_engine/parasitics/SS.spef: $(ENGINE_IDLE)/6_final.odb
	signoff run signoff/fcg_engine_eco.toml --only parasitics --out $(LEAK_START_OUT)/fcg_engine

$(ENGINE_LEAK)/6_final.odb: $(ENGINE_IDLE)/6_final.odb $(PROJECT_ROOT)/$(LEAK_START_OUT)/fcg_engine/parasitics/SS.spef
	$(ORFS_ENGINE) $(call leak_run,$(ENGINE_IDLE),$(ENGINE_LEAK),fcg_engine,$(ENGINE_LEAK_SETUP_GUARD),1,0)
	$(ORFS_ENGINE) FLOW_VARIANT=leak do-6_report do-gds
	$(CHECK_WITHDRAWN) $(ENGINE_LEAK)/6_final.v $(ENGINE_LEAK)/6_final.gds

leak-views: leak-engine
	@$(RESTART) $(ENGINE_LEAK_VIEWS) fcg_engine.lef:flow/common/abstract.tcl
	$(MAKE) --no-print-directory $(ENGINE_LEAK_VIEWS)/fcg_engine.lef

$(ENGINE_LEAK_VIEWS)/fcg_engine.lef: $(ENGINE_LEAK)/6_final.odb
	$(call engine_views,leak,$(ENGINE_LEAK_VIEWS))

leak-top: eco-idle-top leak-views
	@$(RESTART) $(TOP_LEAK) 6_final.odb:$(LEAK_SCRIPTS),flow/ebino_fcg/func.sdc
	$(MAKE) --no-print-directory $(TOP_LEAK)/6_final.odb

$(PROJECT_ROOT)/$(LEAK_START_OUT)/ebino_fcg/parasitics/SS.spef: $(TOP_IDLE)/6_final.odb
	signoff run signoff/ebino_fcg_eco.toml --only parasitics --out $(LEAK_START_OUT)/ebino_fcg

$(TOP_LEAK)/6_final.odb: $(TOP_IDLE)/6_final.odb $(ENGINE_LEAK_VIEWS)/fcg_engine.lef \
                         $(PROJECT_ROOT)/$(LEAK_START_OUT)/ebino_fcg/parasitics/SS.spef
	$(ORFS_TOP_LEAK) $(call leak_run,$(TOP_IDLE),$(TOP_LEAK),ebino_fcg,$(TOP_LEAK_SETUP_GUARD),1,1)
	$(ORFS_TOP_LEAK) FLOW_VARIANT=leak do-6_report do-gds
	$(CHECK_WITHDRAWN) $(TOP_LEAK)/6_final.v $(TOP_LEAK)/6_final.gds

# The recovery, its sign-off and the own checks on its databases, with the
# same rule as make signoff. check-gate-hold judges RTL only and stays with
# make eco.
LEAK_SIGNOFF_CHECKS = check-final check-slvt check-flat-timing check-clock-figures check-idle-power \
                      power-classes check-reset-x check-scan-shift check-scan-inputs
leak: eco-rtl eco-synth leak-top
	status=0; \
	signoff run signoff/fcg_engine_leakage.toml --out $(SIGNOFF_OUT)/fcg_engine_leakage || status=1; \
	signoff run signoff/ebino_fcg_leakage.toml --out $(SIGNOFF_OUT)/ebino_fcg_leakage || status=1; \
	for check in $(LEAK_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check FINAL_VARIANT=leak || status=1; done; \
	exit $$status

# SPARE CELLS
# Release 1.4 places groups of spare cells into release 1.3's final
# databases (variant leak) and writes the variant spare: the engine first,
# then its views, then the top on them. Each level is timed on the extraction
# that release 1.3's sign-off makes of it (a run of its parasitics check
# alone). The plan's settings are derived in the spare cell note: at least 1%
# of the logic cells, a group within 20 um of every logic cell, every cell
# of a group within 10 um of its centre, and spares kept 1 um clear of the
# cells on paths within 5 ps of the worst setup slack. The stage restarts
# when its scripts or these settings change. It takes two sessions
# (flow/common/spare_cells.tcl places and routes, flow/common/spare_finish.tcl
# checks, fills and writes), and runs again, at most twice, while its check
# finds spacing faults between a tie net and a held net, with those nets
# routed too.
SPARE_SCRIPTS := flow/common/spare_cells.tcl,flow/common/spare_finish.tcl,flow/common/spare_common.tcl,flow/common/eco_route.tcl,scripts/spare_plan.py
ENGINE_SPARE := $(ENGINE_WORK)/results/asap7/fcg_engine/spare
ENGINE_SPARE_VIEWS := $(ENGINE_WORK)/views_spare
TOP_SPARE := $(TOP_WORK)/results/asap7/ebino_fcg/spare
SPARE_START_OUT := build/signoff/spare_start
SPARE_SHARE ?= 0.01
SPARE_RADIUS ?= 20
SPARE_CRITICAL ?= 5
SPARE_KEEP_OUT ?= 1.0
SPARE_GROUP_SPAN ?= 10
SPARE_PLAN_ARGS = --share $(SPARE_SHARE) --radius $(SPARE_RADIUS) --critical $(SPARE_CRITICAL) --keep-out $(SPARE_KEEP_OUT) \
                  --group-span $(SPARE_GROUP_SPAN)
# The detailed router held 26 GB with eight threads on the engine's tie nets
# (every held net is an obstruction in each of its workers), so the top's
# stage runs with eight threads too.
SPARE_TOP_NUM_CORES ?= 8
ORFS_TOP_SPARE = $(ORFS) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ebino_fcg/config.mk WORK_HOME=$(TOP_WORK) \
                 NUM_CORES=$(SPARE_TOP_NUM_CORES) TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" ENGINE_VIEWS=$(ENGINE_SPARE_VIEWS) \
                 ENGINE_GDS=$(ENGINE_SPARE)/6_final.gds
spare_rounds = rm -f $(1)/eco_reroute.txt; \
	for round in 1 2 3; do \
	  for step in cells finish; do \
	    $(2) FLOW_VARIANT=spare run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/spare_$$step.tcl \
	      RUN_LOG_NAME_STEM=spare_$${step}_$$round SPARE_START=$(3) SPARE_DIR=$(1) \
	      SPARE_SPEF=$(PROJECT_ROOT)/$(SPARE_START_OUT)/$(4)/parasitics/SS.spef SPARE_PLAN_ARGS="$(SPARE_PLAN_ARGS)" || exit 1; \
	  done; \
	  if [ ! -s $(1)/eco_faults.txt ]; then exit 0; fi; \
	  cat $(1)/eco_faults.txt >> $(1)/eco_reroute.txt; \
	done; \
	echo "spare: spacing faults left after three runs: $$(cat $(1)/eco_faults.txt)"; exit 1

.PHONY: spare spare-engine spare-views spare-top check-spares
spare-engine: leak-engine
	@STAGE_SETTINGS="$(SPARE_PLAN_ARGS)" $(RESTART) $(ENGINE_SPARE) 6_final.odb:$(SPARE_SCRIPTS),flow/fcg_engine/func.sdc
	$(MAKE) --no-print-directory $(ENGINE_SPARE)/6_final.odb

$(PROJECT_ROOT)/$(SPARE_START_OUT)/fcg_engine/parasitics/SS.spef: $(ENGINE_LEAK)/6_final.odb
	signoff run signoff/fcg_engine_leakage.toml --only parasitics --out $(SPARE_START_OUT)/fcg_engine

$(ENGINE_SPARE)/6_final.odb: $(ENGINE_LEAK)/6_final.odb $(PROJECT_ROOT)/$(SPARE_START_OUT)/fcg_engine/parasitics/SS.spef
	$(call spare_rounds,$(ENGINE_SPARE),$(ORFS_ENGINE),$(ENGINE_LEAK),fcg_engine)
	$(ORFS_ENGINE) FLOW_VARIANT=spare do-6_report do-gds
	$(CHECK_WITHDRAWN) $(ENGINE_SPARE)/6_final.v $(ENGINE_SPARE)/6_final.gds

spare-views: spare-engine
	@$(RESTART) $(ENGINE_SPARE_VIEWS) fcg_engine.lef:flow/common/abstract.tcl
	$(MAKE) --no-print-directory $(ENGINE_SPARE_VIEWS)/fcg_engine.lef

$(ENGINE_SPARE_VIEWS)/fcg_engine.lef: $(ENGINE_SPARE)/6_final.odb
	$(call engine_views,spare,$(ENGINE_SPARE_VIEWS))

spare-top: leak-top spare-views
	@STAGE_SETTINGS="$(SPARE_PLAN_ARGS)" $(RESTART) $(TOP_SPARE) 6_final.odb:$(SPARE_SCRIPTS),flow/ebino_fcg/func.sdc
	$(MAKE) --no-print-directory $(TOP_SPARE)/6_final.odb

$(PROJECT_ROOT)/$(SPARE_START_OUT)/ebino_fcg/parasitics/SS.spef: $(TOP_LEAK)/6_final.odb
	signoff run signoff/ebino_fcg_leakage.toml --only parasitics --out $(SPARE_START_OUT)/ebino_fcg

$(TOP_SPARE)/6_final.odb: $(TOP_LEAK)/6_final.odb $(ENGINE_SPARE_VIEWS)/fcg_engine.lef \
                          $(PROJECT_ROOT)/$(SPARE_START_OUT)/ebino_fcg/parasitics/SS.spef
	$(call spare_rounds,$(TOP_SPARE),$(ORFS_TOP_SPARE),$(TOP_LEAK),ebino_fcg)
	$(ORFS_TOP_SPARE) FLOW_VARIANT=spare do-6_report do-gds
	$(CHECK_WITHDRAWN) $(TOP_SPARE)/6_final.v $(TOP_SPARE)/6_final.gds

# Every logic cell's distance to the nearest spare group, and the list of
# every spare by group, type, place and tie (a hand-off view), of each level's
# final layout of the variant spare.
check-spares:
	$(PYTHON) scripts/check_spares.py --def $(FINAL_ENGINE)/6_final.def --lef-dir build/platform/asap7/lef \
	  --share $(SPARE_SHARE) --radius $(SPARE_RADIUS) --group-span $(SPARE_GROUP_SPAN) --plan $(FINAL_ENGINE)/spare_plan.tsv \
	  --list $(CHECKS)/spares/fcg_engine_spares.tsv
	$(PYTHON) scripts/check_spares.py --def $(FINAL_TOP)/6_final.def --lef-dir build/platform/asap7/lef \
	  --lef $(FINAL_VIEWS)/fcg_engine.lef \
	  --share $(SPARE_SHARE) --radius $(SPARE_RADIUS) --group-span $(SPARE_GROUP_SPAN) --plan $(FINAL_TOP)/spare_plan.tsv \
	  --list $(CHECKS)/spares/ebino_fcg_spares.tsv

# The spare cells, their sign-off and the own checks on their databases, with
# the same rule as make signoff.
SPARE_SIGNOFF_CHECKS = check-final check-slvt check-flat-timing check-clock-figures check-idle-power \
                       power-classes check-reset-x check-scan-shift check-scan-inputs check-spares
spare: eco-rtl eco-synth spare-top
	status=0; \
	signoff run signoff/fcg_engine_spare.toml --out $(SIGNOFF_OUT)/fcg_engine_spare || status=1; \
	signoff run signoff/ebino_fcg_spare.toml --out $(SIGNOFF_OUT)/ebino_fcg_spare || status=1; \
	for check in $(SPARE_SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check FINAL_VARIANT=spare || status=1; done; \
	exit $$status

# HAND-OFF
# Views of both levels for the chip, from the final databases of the spare
# cells (release 1.4) as they stand, with each level's spare list.
# Nothing is rebuilt here, so it follows make signoff. The engine's LEF and
# Liberty are copies of the views that the top read, each level's spare list
# is written by the spare check (scripts/check_spares.py), whose verdict
# belongs to make spare (it writes the list before it judges, and the top
# fails it on its distances), and the last step checks
# them against the top's sign-off record. Logs and scratch files stay beside
# the views.
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
CHECKS_SPARE := build/checks/spare
handoff_run = FLOW_VARIANT=spare run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/$(2) RUN_LOG_NAME_STEM=$(3) \
              LOG_DIR=$(HANDOFF_DIR)/logs/$(1) OBJECTS_DIR=$(HANDOFF_DIR)/logs/$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1)

handoff:
	rm -rf $(HANDOFF_DIR)/fcg_engine $(HANDOFF_DIR)/ebino_fcg $(HANDOFF_DIR)/logs
	mkdir -p $(HANDOFF_DIR)/fcg_engine $(HANDOFF_DIR)/ebino_fcg
	cp $(ENGINE_SPARE_VIEWS)/fcg_engine.lef $(ENGINE_SPARE_VIEWS)/fcg_engine_slow.lib $(ENGINE_SPARE_VIEWS)/fcg_engine_typ.lib \
	  $(ENGINE_SPARE_VIEWS)/fcg_engine_fast.lib $(HANDOFF_DIR)/fcg_engine
	cp $(ENGINE_SPARE)/6_final.gds $(HANDOFF_DIR)/fcg_engine/fcg_engine.gds
	$(ORFS_ENGINE) $(call handoff_run,fcg_engine,handoff.tcl,handoff)
	for mode in func shift; do \
	  $(ORFS_ENGINE) $(call handoff_run,fcg_engine,handoff_sdc.tcl,handoff_$$mode) CORNERS="slow typ fast" \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(PROJECT_ROOT)/flow/fcg_engine/$$mode.sdc || exit 1; \
	done
	cp $(TOP_SPARE)/6_final.gds $(HANDOFF_DIR)/ebino_fcg/ebino_fcg.gds
	for corner in typ fast slow; do \
	  $(ORFS_TOP_SPARE) $(call handoff_run,ebino_fcg,abstract.tcl,views_$$corner) CORNERS=$$corner \
	    VIEW_DIR=$(HANDOFF_DIR)/ebino_fcg VIEW_SOURCE=6_final VIEW_LEF_CORNER=slow || exit 1; \
	done
	$(ORFS_TOP_SPARE) $(call handoff_run,ebino_fcg,handoff.tcl,handoff)
	for mode in func shift; do \
	  $(ORFS_TOP_SPARE) $(call handoff_run,ebino_fcg,handoff_sdc.tcl,handoff_$$mode) CORNERS="slow typ fast" \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(PROJECT_ROOT)/flow/ebino_fcg/$$mode.sdc || exit 1; \
	done
	-$(MAKE) --no-print-directory check-spares FINAL_VARIANT=spare
	cp $(CHECKS_SPARE)/spares/fcg_engine_spares.tsv $(HANDOFF_DIR)/fcg_engine/fcg_engine_spares.tsv
	cp $(CHECKS_SPARE)/spares/ebino_fcg_spares.tsv $(HANDOFF_DIR)/ebino_fcg/ebino_fcg_spares.tsv
	$(CHECK_WITHDRAWN) $(HANDOFF_DIR)/fcg_engine $(HANDOFF_DIR)/ebino_fcg
	$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_DIR) --engine-views $(ENGINE_SPARE_VIEWS) \
	  --engine-eco $(ENGINE_SPARE) --top-eco $(TOP_SPARE) --signoff $(PROJECT_ROOT)/$(SIGNOFF_OUT) --suffix _spare
