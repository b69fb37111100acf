# ============================================================================
# flow.mk
# Physical flow of pnc_top through placement
# ============================================================================

FLOW_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD ?= build/flow
FLOW_RTL   ?= $(sort $(wildcard rtl/*.sv))
FLOW_CORES ?= 8
FLOW_SDC   ?= $(FLOW_DIR)/flow.sdc
FLOW_PINS  ?= $(FLOW_DIR)/pin_order.cfg

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
            WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
            VERILOG_FILES="$(abspath $(FLOW_RTL))" \
            SDC_FILE=$(abspath constraints/func.sdc) \
            NUM_CORES=$(FLOW_CORES) \
            DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/pnc_top/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/asap7/pnc_top/base

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_PINS=$(FLOW_PINS) \
           FLOW_CORES=$(FLOW_CORES)
OPENROAD_STAGE = $(FLOW_ENV) openroad -no_splash -exit -threads $(FLOW_CORES)

STAMP = $(FLOW_DIR)/stamp.sh
STAGE_COMMON = $(FLOW_DIR)/setup.tcl $(FLOW_SDC) constraints/func.sdc

.PHONY: synth floorplan place flow-ci place-checks place-image
.PHONY: FORCE
FORCE:

synth:     $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_3_pdn.odb
place:     $(FLOW_BUILD)/3_3_repair.odb

# CI: through global placement, then the gate and the floorplan targets
flow-ci: $(FLOW_BUILD)/3_1_global.odb
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/flow_gate.log scripts/flow_gate.tcl
	$(FLOW_ENV) CHECK_ODB=$(FLOW_BUILD)/3_1_global.odb openroad -no_splash -exit \
	  -log $(FLOW_BUILD)/logs/check_floorplan_global.log scripts/check_floorplan.tcl

# Targets that hold after placement
PLACED = $(FLOW_BUILD)/3_3_repair.odb
place-checks: $(PLACED)
	$(FLOW_ENV) CHECK_ODB=$(PLACED) openroad -no_splash -exit \
	  -log $(FLOW_BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl
	$(FLOW_ENV) CHECK_ODB=$(PLACED) openroad -no_splash -exit \
	  -log $(FLOW_BUILD)/logs/check_utilization.log scripts/check_utilization.tcl
	$(FLOW_ENV) CHECK_ODB=$(PLACED) openroad -no_splash -exit \
	  -log $(FLOW_BUILD)/logs/check_slvt.log scripts/check_slvt.tcl
	$(FLOW_ENV) CHECK_ODB=$(PLACED) openroad -no_splash -exit \
	  -log $(FLOW_BUILD)/logs/check_fanout.log scripts/check_fanout.tcl
	$(FLOW_ENV) CHECK_STAGE=3_3_repair openroad -no_splash -exit \
	  -log $(FLOW_BUILD)/logs/check_reset_paths.log scripts/check_reset_paths.tcl

# ============================================================================
# Content stamps
# ============================================================================

$(FLOW_BUILD)/stamps/synth.md5: FORCE
	@$(STAMP) $@ $(FLOW_RTL) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth.tcl constraints/func.sdc

$(FLOW_BUILD)/stamps/2_1_floorplan.md5: $(FLOW_BUILD)/1_synth.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/1_synth.odb $(FLOW_DIR)/floorplan.tcl $(FLOW_PINS) $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/2_2_scan.md5: $(FLOW_BUILD)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/2_1_floorplan.odb $(FLOW_DIR)/scan_swap.tcl $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/2_3_pdn.md5: $(FLOW_BUILD)/2_2_scan.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/2_2_scan.odb $(FLOW_DIR)/pdn.tcl $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/3_1_global.md5: $(FLOW_BUILD)/2_3_pdn.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/2_3_pdn.odb $(FLOW_DIR)/place_global.tcl $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/3_1_stitch.md5: $(FLOW_BUILD)/3_1_global.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/3_1_global.odb $(FLOW_DIR)/scan_stitch.tcl $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/3_2_detail.md5: $(FLOW_BUILD)/3_1_stitch.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/3_1_stitch.odb $(FLOW_DIR)/place_detail.tcl $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/3_3_repair.md5: $(FLOW_BUILD)/3_2_detail.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/3_2_detail.odb $(FLOW_DIR)/place_repair.tcl $(STAGE_COMMON)

# ============================================================================
# Synthesis by ORFS
# ============================================================================

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/stamps/synth.md5
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# ============================================================================
# Own stages
# ============================================================================

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/stamps/2_1_floorplan.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/2_1_floorplan.log $(FLOW_DIR)/floorplan.tcl

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/stamps/2_2_scan.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/2_2_scan.log $(FLOW_DIR)/scan_swap.tcl

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/stamps/2_3_pdn.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/2_3_pdn.log $(FLOW_DIR)/pdn.tcl

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/stamps/3_1_global.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/3_1_global.log $(FLOW_DIR)/place_global.tcl

$(FLOW_BUILD)/3_1_stitch.odb: $(FLOW_BUILD)/stamps/3_1_stitch.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/3_1_stitch.log $(FLOW_DIR)/scan_stitch.tcl

$(FLOW_BUILD)/3_2_detail.odb: $(FLOW_BUILD)/stamps/3_2_detail.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/3_2_detail.log $(FLOW_DIR)/place_detail.tcl

$(FLOW_BUILD)/3_3_repair.odb: $(FLOW_BUILD)/stamps/3_3_repair.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/3_3_repair.log $(FLOW_DIR)/place_repair.tcl

# ============================================================================
# Clock tree, routing and GDS
# ============================================================================

include $(FLOW_DIR)/backend.mk

# ============================================================================
# Hand-off views
# ============================================================================

include $(FLOW_DIR)/views.mk

# ============================================================================
# Placement picture
# ============================================================================

place-image: $(PLACED)
	$(FLOW_ENV) IMAGE_ODB=$(PLACED) IMAGE_DEF=$(FLOW_BUILD)/3_3_repair.def \
	  openroad -no_splash -exit -log $(FLOW_BUILD)/logs/image.log $(FLOW_DIR)/image.tcl
	klayout -zz -r $(FLOW_DIR)/image.py -rd def_file=$(FLOW_BUILD)/3_3_repair.def \
	  -rd png_file=$(FLOW_BUILD)/reports/placement.png
