# ============================================================================
# backend.mk
# Physical flow of pnc_top from placement to GDS
# ============================================================================

# Shared with flow.mk, which includes this file. The defaults let it run
# alone on a placed database too.
ifndef FLOW_DIR
FLOW_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
endif
FLOW_BUILD     ?= build/flow
FLOW_CORES     ?= 8
FLOW_SDC       ?= $(FLOW_DIR)/flow.sdc
FLOW_ENV       ?= FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_CORES=$(FLOW_CORES)
OPENROAD_STAGE ?= $(FLOW_ENV) openroad -no_splash -exit -threads $(FLOW_CORES)
STAMP          ?= $(FLOW_DIR)/stamp.sh
STAGE_COMMON   ?= $(FLOW_DIR)/setup.tcl $(FLOW_SDC) constraints/func.sdc

.PHONY: cts route eco final cts-checks clock-corners route-image
.PHONY: FORCE
FORCE:

cts:   $(FLOW_BUILD)/4_2_cts_repair.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco:   $(FLOW_BUILD)/5_3_eco.odb
final: $(FLOW_BUILD)/6_final.gds

# ============================================================================
# Content stamps
# ============================================================================

$(FLOW_BUILD)/stamps/4_1_cts.md5: $(FLOW_BUILD)/3_3_repair.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/3_3_repair.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_reorder.tcl $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/4_2_cts_repair.md5: $(FLOW_BUILD)/4_1_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/4_1_cts.odb $(FLOW_DIR)/cts_repair.tcl $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/5_1_grt.md5: $(FLOW_BUILD)/4_2_cts_repair.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/4_2_cts_repair.odb $(FLOW_DIR)/route_global.tcl $(FLOW_DIR)/useful_skew.tcl $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/5_2_route.md5: $(FLOW_BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/5_1_grt.odb $(FLOW_DIR)/route_detail.tcl $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/6_final.md5: $(FLOW_BUILD)/5_3_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/5_3_eco.odb $(FLOW_DIR)/finish.tcl $(STAGE_COMMON)

$(FLOW_BUILD)/stamps/6_final_gds.md5: $(FLOW_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $(FLOW_BUILD)/6_final.def $(FLOW_DIR)/gds.sh

# ============================================================================
# Stages
# ============================================================================

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/stamps/4_1_cts.md5
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/4_1_cts.log $(FLOW_DIR)/cts.tcl

# FLOW_REPAIR_TNS (default 100) passes through the environment
$(FLOW_BUILD)/4_2_cts_repair.odb: $(FLOW_BUILD)/stamps/4_2_cts_repair.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/4_2_cts_repair.log $(FLOW_DIR)/cts_repair.tcl

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/stamps/5_1_grt.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/5_1_grt.log $(FLOW_DIR)/route_global.tcl

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/stamps/5_2_route.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/5_2_route.log $(FLOW_DIR)/route_detail.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/stamps/6_final.md5
	$(OPENROAD_STAGE) -log $(FLOW_BUILD)/logs/6_final.log $(FLOW_DIR)/finish.tcl

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/stamps/6_final_gds.md5
	$(FLOW_DIR)/gds.sh $(FLOW_BUILD)/6_final.def $@

# ============================================================================
# ECO rounds
# ============================================================================

# Round N repairs round N-1's route (round 0 is 5_2_route) on sign-off's
# parasitics and timing of it, and reroutes what it changed. A round whose
# input meets sign-off's slack and electrical rules, or whose repairs change
# nothing, closes the loop, and the later rounds copy its database.
# ECO_REPAIR passes through the environment.
ECO_ROUNDS        ?= 3
ECO_SIGNOFF_CORES ?= 3
ECO_COMMON         = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/useful_skew.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_round.sh $(STAGE_COMMON) \
                     constraints/shift.sdc signoff/pnc_top.toml signoff/pnc_top.limits.toml
ECO_STAGES         = 5_2_route $(foreach round,$(shell seq $(ECO_ROUNDS)),5_3_eco_$(round))

define eco_round
$$(FLOW_BUILD)/stamps/$(2).md5: $$(FLOW_BUILD)/$(1).odb FORCE
	@$$(STAMP) $$@ $$(FLOW_BUILD)/$(1).odb $$(ECO_COMMON)

$$(FLOW_BUILD)/$(2).odb: $$(FLOW_BUILD)/stamps/$(2).md5
	$$(FLOW_ENV) ECO_SIGNOFF_CORES=$$(ECO_SIGNOFF_CORES) $$(FLOW_DIR)/eco_round.sh $(1) $(2)
endef
$(foreach round,$(shell seq $(ECO_ROUNDS)),$(eval $(call eco_round,$(word $(round),$(ECO_STAGES)),5_3_eco_$(round))))

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_3_eco_$(ECO_ROUNDS).odb
	cp $< $@.tmp
	mv $@.tmp $@

# ============================================================================
# Clock checks
# ============================================================================

# Skew and latency by mode and corner, and clock-tree slew against the
# SDC's limit, on placement estimates after the tree
CLOCK_DB = $(FLOW_BUILD)/4_2_cts_repair.odb
cts-checks: $(CLOCK_DB)
	$(FLOW_ENV) CLOCK_ODB=$(CLOCK_DB) CLOCK_REPORT=$(FLOW_BUILD)/reports/clock_report.rpt \
	  openroad -no_splash -exit -threads $(FLOW_CORES) \
	  -log $(FLOW_BUILD)/logs/clock_report.log scripts/clock_report.tcl
	$(FLOW_ENV) CLOCK_ODB=$(CLOCK_DB) openroad -no_splash -exit -threads $(FLOW_CORES) \
	  -log $(FLOW_BUILD)/logs/clock_slew.log scripts/clock_slew.tcl

# Insertion delay and skew of the final layout at SS, TT and FF on sign-off's
# parasitics, for the integration datasheet. Each corner gets a session of
# its own, so only one SPEF is loaded at a time. The target names no
# prerequisite and writes only to CLOCK_WORK, so that it can read a finished
# build that must not be touched. The worst slack that each session prints is
# not sign-off's: there the port budgets count from the bare clock edge, so an
# output path shows about -444 ps at SS on real_route_4.
CLOCK_FINAL_DB ?= $(FLOW_BUILD)/6_final.odb
CLOCK_SPEF_DIR ?= build/signoff/pnc_top/parasitics
CLOCK_WORK     ?= build/checks/clock_corners
clock-corners:
	mkdir -p $(CLOCK_WORK)
	set -e; for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%:*}; process=$${pair#*:}; \
	  env CLOCK_ODB=$(CLOCK_FINAL_DB) CLOCK_CORNERS="$$corner $$process" \
	    CLOCK_SPEF_$$(echo $$corner | tr a-z A-Z)=$(CLOCK_SPEF_DIR)/$$process.spef \
	    CLOCK_REPORT=$(CLOCK_WORK)/clock_$$process.rpt \
	    openroad -no_splash -exit -threads 1 -log $(CLOCK_WORK)/clock_$$process.log \
	    scripts/clock_report.tcl; \
	done

# ============================================================================
# Routed-layout picture
# ============================================================================

route-image: $(FLOW_BUILD)/6_final.odb
	klayout -zz -r $(FLOW_DIR)/image.py -rd picture=route -rd def_file=$(FLOW_BUILD)/6_final.def \
	  -rd png_file=$(FLOW_BUILD)/reports/routed.png
