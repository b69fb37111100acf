# ============================================================================
# views.mk
# Hand-off views of pnc_top from the final database
# ============================================================================

VIEWS_DIR   ?= build/views
VIEWS_ENV    = FLOW_BUILD=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_DIR) FLOW_CORES=$(FLOW_CORES)
VIEWS_TOOL   = openroad -no_splash -exit -threads $(FLOW_CORES)
VIEWS_FINAL  = $(FLOW_BUILD)/6_final.odb

# Small views, committed under views/ and held equal to the rebuilt ones by
# sign-off's rebuilt check
VIEWS_KEPT   = pnc_top.lef pnc_top_pins.txt pnc_top_ss.lib pnc_top_ff.lib

VIEWS_ALL    = $(VIEWS_DIR)/pnc_top.gds $(VIEWS_DIR)/pnc_top.v \
               $(VIEWS_DIR)/pnc_top_SS.spef $(VIEWS_DIR)/pnc_top_TT.spef $(VIEWS_DIR)/pnc_top_FF.spef \
               $(VIEWS_DIR)/pnc_top_func.sdc $(VIEWS_DIR)/pnc_top_shift.sdc \
               $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT))

.PHONY: views views-update check-views

views: $(VIEWS_ALL)

# Refreshes the committed copies after a new final database
views-update: $(addprefix $(VIEWS_DIR)/,$(VIEWS_KEPT))
	cp $^ views/

# The models against the block's own timing at SS and FF, also run by
# make signoff
VIEWS_CHECK = python3 scripts/check_views.py --views $(VIEWS_DIR) --netlist $(VIEWS_DIR)/pnc_top.v \
              --threads $(FLOW_CORES) --work build/checks/views
check-views: $(VIEWS_ALL)
	$(VIEWS_CHECK)

# ============================================================================
# Layout, netlist and parasitics
# ============================================================================

$(VIEWS_DIR)/pnc_top.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS_DIR)/logs
	cp $< $@

$(VIEWS_DIR)/pnc_top.v: $(VIEWS_FINAL)
	@mkdir -p $(VIEWS_DIR)/logs
	cp $(FLOW_BUILD)/6_final.v $@

# The kit has one RC rule set, so the three corners carry one extraction
$(VIEWS_DIR)/pnc_top_SS.spef: $(VIEWS_FINAL)
	@mkdir -p $(VIEWS_DIR)/logs
	cp $(FLOW_BUILD)/6_final.spef $@

$(VIEWS_DIR)/pnc_top_TT.spef $(VIEWS_DIR)/pnc_top_FF.spef: $(VIEWS_DIR)/pnc_top_SS.spef
	ln -f $< $@

# ============================================================================
# Abstract and pin list
# ============================================================================

$(VIEWS_DIR)/pnc_top.lef $(VIEWS_DIR)/pnc_top_pins.txt &: $(VIEWS_FINAL) $(FLOW_BUILD)/power_sources.toml \
                                                      $(FLOW_DIR)/views_layout.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_ENV) $(VIEWS_TOOL) -log $(VIEWS_DIR)/logs/layout.log $(FLOW_DIR)/views_layout.tcl

# ============================================================================
# Timing models, one corner a session
# ============================================================================

VIEWS_MODEL_INPUTS = $(VIEWS_FINAL) $(FLOW_DIR)/views.sdc $(FLOW_DIR)/views_model.tcl

$(VIEWS_DIR)/pnc_top_ss.lib: $(VIEWS_MODEL_INPUTS) $(VIEWS_DIR)/pnc_top_SS.spef
	$(VIEWS_ENV) VIEW_CORNER=SS $(VIEWS_TOOL) -log $(VIEWS_DIR)/logs/model_SS.log $(FLOW_DIR)/views_model.tcl

$(VIEWS_DIR)/pnc_top_ff.lib: $(VIEWS_MODEL_INPUTS) $(VIEWS_DIR)/pnc_top_FF.spef
	$(VIEWS_ENV) VIEW_CORNER=FF $(VIEWS_TOOL) -log $(VIEWS_DIR)/logs/model_FF.log $(FLOW_DIR)/views_model.tcl

# ============================================================================
# Constraints of each mode
# ============================================================================

$(VIEWS_DIR)/pnc_top_%.sdc: constraints/%.sdc $(VIEWS_FINAL) $(FLOW_DIR)/views_sdc.tcl $(FLOW_DIR)/setup.tcl \
                            $(VIEWS_DIR)/pnc_top_SS.spef $(VIEWS_DIR)/pnc_top_FF.spef
	$(VIEWS_ENV) VIEW_MODE=$* $(VIEWS_TOOL) -log $(VIEWS_DIR)/logs/sdc_$*.log $(FLOW_DIR)/views_sdc.tcl
