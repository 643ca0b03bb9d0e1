# ============================================================================
# route.mk    Routing, GDS, hand-off views and layout checks
# ============================================================================

# Included after flow.mk, whose signatures, folders and tools it shares.

ROUTE_THREADS  ?= 8
ROUTE_MODES    ?= $(FLOW_MODES)
ROUTE_CORNERS  ?= slow fast
ROUTE_PYTHON   ?= $(PYTHON_EXE)
ROUTE_VIEWER   ?= $(FLOW_VIEWER)

ROUTE_ENV      = $(FLOW_ENV) FLOW_MODES="$(ROUTE_MODES)" FLOW_CORNERS="$(ROUTE_CORNERS)"
ROUTE_CTS      = $(FLOW_BUILD)/4_cts.odb
ROUTE_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# ----------------------------------------------------------------------------
# Global route and antennas
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/route_global.sig: $(ROUTE_CTS) flow-force
	$(call flow_signature,$(ROUTE_CTS) $(FLOW_SCRIPTS) flow/route.tcl $(FLOW_SDC),$(FLOW_THREADS) $(ROUTE_MODES) $(ROUTE_CORNERS))

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/route_global.sig
	$(ROUTE_ENV) ROUTE_STEP=global FLOW_START=$(ROUTE_CTS) \
	  $(FLOW_PNR) -exit flow/route.tcl > $(FLOW_BUILD)/5_1_global_route.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/5_1_global_route.log; exit 1; }
	@grep -A9 'Final congestion report' $(FLOW_BUILD)/5_1_global_route.log | tail -8

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/route_detail.sig: $(FLOW_BUILD)/5_1_global_route.odb flow-force
	$(call flow_signature,$(FLOW_BUILD)/5_1_global_route.odb $(FLOW_SCRIPTS) flow/route.tcl $(if $(FLOW_DECAP),flow/decap.tcl) $(FLOW_SDC),$(ROUTE_THREADS)$(if $(FLOW_DECAP), decap))

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/route_detail.sig
	$(ROUTE_ENV) ROUTE_STEP=detail ROUTE_THREADS=$(ROUTE_THREADS) FLOW_START=$(FLOW_BUILD)/5_1_global_route.odb \
	  $(FLOW_PNR) -exit flow/route.tcl > $(FLOW_BUILD)/5_2_route.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/5_2_route.log; exit 1; }
	@grep 'DRT-0199\|Violations left' $(FLOW_BUILD)/5_2_route.log | tail -2

# ----------------------------------------------------------------------------
# Clock insertion trim
# ----------------------------------------------------------------------------

# The trees are sized on estimated wires, and the routed ones are faster.
# Inverter pairs are added behind the delay chains and routed, measured with
# extracted wires at the slow corner in every mode.
$(FLOW_BUILD)/clock_eco.sig: $(FLOW_BUILD)/5_2_route.odb flow-force
	$(call flow_signature,$(FLOW_BUILD)/5_2_route.odb $(FLOW_SCRIPTS) flow/eco_clock.tcl $(if $(FLOW_DECAP),flow/decap.tcl) $(FLOW_SDC),$(ROUTE_THREADS) $(ROUTE_MODES)$(if $(FLOW_DECAP), decap)$(if $(FLOW_CLOCK_ROUNDS), rounds $(FLOW_CLOCK_ROUNDS)))

$(FLOW_BUILD)/5_3_clock_eco.odb: $(FLOW_BUILD)/clock_eco.sig
	$(FLOW_ENV) FLOW_MODES="$(ROUTE_MODES)" FLOW_CORNERS=slow ROUTE_THREADS=$(ROUTE_THREADS) \
	  FLOW_START=$(FLOW_BUILD)/5_2_route.odb \
	  $(FLOW_PNR) -exit flow/eco_clock.tcl > $(FLOW_BUILD)/5_3_clock_eco.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/5_3_clock_eco.log; exit 1; }
	@grep '^clock eco:' $(FLOW_BUILD)/5_3_clock_eco.log | tail -10

# ----------------------------------------------------------------------------
# Slew and load repair on extracted wires
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/repair_eco.sig: $(FLOW_BUILD)/5_3_clock_eco.odb flow-force
	$(call flow_signature,$(FLOW_BUILD)/5_3_clock_eco.odb $(FLOW_SCRIPTS) flow/eco_repair.tcl $(if $(FLOW_DECAP),flow/decap.tcl) $(FLOW_SDC),$(ROUTE_THREADS)$(if $(FLOW_DECAP), decap)$(if $(FLOW_ECO_SETUP), setup $(FLOW_ECO_SETUP))$(if $(FLOW_ECO_HOLD), hold $(FLOW_ECO_HOLD)))

$(FLOW_BUILD)/5_4_repair.odb: $(FLOW_BUILD)/repair_eco.sig
	$(FLOW_ENV) ROUTE_THREADS=$(ROUTE_THREADS) FLOW_START=$(FLOW_BUILD)/5_3_clock_eco.odb \
	  $(if $(FLOW_ECO_HOLD),FLOW_MODES="$(ROUTE_MODES)" FLOW_CORNERS="slow fast") \
	  $(FLOW_PNR) -exit flow/eco_repair.tcl > $(FLOW_BUILD)/5_4_repair.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/5_4_repair.log; exit 1; }
	@grep '^repair eco:' $(FLOW_BUILD)/5_4_repair.log

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/finish.sig: $(FLOW_BUILD)/5_4_repair.odb flow-force
	$(call flow_signature,$(FLOW_BUILD)/5_4_repair.odb $(FLOW_SCRIPTS) flow/finish.tcl,$(FLOW_THREADS))

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/finish.sig
	$(FLOW_ENV) FLOW_START=$(FLOW_BUILD)/5_4_repair.odb \
	  $(FLOW_PNR) -exit flow/finish.tcl > $(FLOW_BUILD)/6_final.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/6_final.log; exit 1; }

$(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def flow/gds.py
	$(ROUTE_PYTHON) flow/gds.py $< $@ > $(FLOW_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/6_final_gds.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/6_final_gds.log

.PHONY: route-global route-detail route-clock route-repair route-final route-gds route
route-global: $(FLOW_BUILD)/5_1_global_route.odb
route-detail: $(FLOW_BUILD)/5_2_route.odb
route-clock:  $(FLOW_BUILD)/5_3_clock_eco.odb
route-repair: $(FLOW_BUILD)/5_4_repair.odb
route-final:  $(FLOW_BUILD)/6_final.odb
route-gds:    $(FLOW_BUILD)/6_final.gds
route:        route-gds

# ----------------------------------------------------------------------------
# Routed timing and hand-off views
# ----------------------------------------------------------------------------

# Each corner, and each mode at a corner, is a session of its own. VIEWS and
# VIEWS_FINAL may be set on the command line to build the views of another
# database into another folder.
VIEWS          ?= $(FLOW_BUILD)/views
VIEWS_FINAL    ?= $(FLOW_BUILD)/6_final.odb
VIEWS_ENV       = VIEW_DIR=$(VIEWS) FLOW_THREADS=$(FLOW_THREADS) FLOW_START=$(VIEWS_FINAL) \
                  VIEW_SDC_DIR=$(FLOW_SDC_DIR) HANDOFF_SDC_DIR=$(FLOW_SDC_DIR)
VIEWS_CORNERS  := slow typ fast
VIEWS_TIMED    := slow fast
VIEWS_MODELS   := func_s func_w
VIEWS_SPEFS     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(FLOW_TOP)_$(corner).spef)

$(VIEWS)/$(FLOW_TOP)_%.spef: $(VIEWS_FINAL) flow/views.tcl
	@mkdir -p $(@D)
	$(VIEWS_ENV) VIEW_KIND=spef VIEW_CORNER=$* \
	  $(FLOW_PNR) -exit flow/views.tcl > $(VIEWS)/spef_$*.log 2>&1 || { tail -20 $(VIEWS)/spef_$*.log; exit 1; }

# Slack and timing models of one mode at one corner, from that corner's SPEF
define views_scene
$(VIEWS)/slack_$(1)_$(2).txt: $(VIEWS_FINAL) flow/views.tcl $(FLOW_SDC) $(VIEWS)/$(FLOW_TOP)_$(2).spef
	$$(VIEWS_ENV) VIEW_KIND=timing VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  $$(FLOW_PNR) -exit flow/views.tcl > $(VIEWS)/timing_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/timing_$(1)_$(2).log; exit 1; }
	@cat $$@

$(VIEWS)/$(FLOW_TOP)_$(1)_$(2).lib: $(VIEWS_FINAL) flow/views.tcl $(FLOW_SDC) $(VIEWS)/$(FLOW_TOP)_$(2).spef
	$$(VIEWS_ENV) VIEW_KIND=model VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  $$(FLOW_PNR) -exit flow/views.tcl > $(VIEWS)/model_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS)/model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(FLOW_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_scene,$(mode),$(corner)))))

# The hand-off SDC of a mode stands alone. Its port budgets take the
# reference pin that the sign-off helper chooses with every corner loaded.
# VIEWS_RELEASED names the folder of a released set whose reference pins a
# later release keeps.
VIEWS_RELEASED ?=

$(VIEWS)/$(FLOW_TOP)_%.sdc: $(VIEWS_FINAL) scripts/handoff_sdc.tcl $(FLOW_SDC) $(VIEWS_SPEFS)
	$(VIEWS_ENV) HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_SPEF_DIR=$(VIEWS) \
	  HANDOFF_RELEASED=$(if $(VIEWS_RELEASED),$(VIEWS_RELEASED)/$(FLOW_TOP)_$*.sdc) \
	  $(FLOW_PNR) -exit scripts/handoff_sdc.tcl > $(VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS)/sdc_$*.log; exit 1; }
	@tail -1 $(VIEWS)/sdc_$*.log

$(VIEWS)/$(FLOW_TOP).lef: $(VIEWS_FINAL) flow/views.tcl
	@mkdir -p $(@D)
	$(VIEWS_ENV) VIEW_KIND=abstract VIEW_CORNER=slow \
	  $(FLOW_PNR) -exit flow/views.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	@grep -q 'LAYER OVERLAP' $@ || { echo "the abstract has no outline"; exit 1; }

$(VIEWS)/$(FLOW_TOP).v: $(VIEWS)/$(FLOW_TOP).lef ;

# Pin tables by edge, from the routed DEF beside the database
ifneq ($(wildcard scripts/pin_table.py),)
VIEWS_PIN_TABLES = $(foreach edge,south west north notch_south notch_west,$(VIEWS)/pins_$(edge).txt)

$(VIEWS_PIN_TABLES) &: $(VIEWS_FINAL:.odb=.def) scripts/pin_table.py
	@mkdir -p $(VIEWS)
	$(ROUTE_PYTHON) scripts/pin_table.py $< $(VIEWS)
endif

ROUTE_SLACKS = $(foreach mode,$(FLOW_MODES),$(foreach corner,$(VIEWS_TIMED),$(VIEWS)/slack_$(mode)_$(corner).txt))
ROUTE_MODELS = $(foreach mode,$(VIEWS_MODELS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(FLOW_TOP)_$(mode)_$(corner).lib))
ROUTE_SDCS   = $(foreach mode,$(FLOW_MODES),$(VIEWS)/$(FLOW_TOP)_$(mode).sdc)

.PHONY: route-timing views-only views
route-timing: $(ROUTE_SLACKS)

views-only: $(ROUTE_SLACKS) $(ROUTE_MODELS) $(ROUTE_SDCS) $(VIEWS)/$(FLOW_TOP).lef $(VIEWS)/$(FLOW_TOP).v $(VIEWS_PIN_TABLES)

views: views-only $(FLOW_BUILD)/6_final.gds
	@ls $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.v $(VIEWS)/*.spef $(VIEWS)/*.sdc $(VIEWS_PIN_TABLES) $(FLOW_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Committed hand-off
# ----------------------------------------------------------------------------

# Copies of the views that the chip integrates. Sign-off compares each with
# the views folder's file ([[rebuilt]]).
HANDOFF       = handoff
HANDOFF_FILES = $(FLOW_TOP).lef \
                $(foreach mode,$(VIEWS_MODELS),$(foreach corner,$(VIEWS_CORNERS),$(FLOW_TOP)_$(mode)_$(corner).lib)) \
                $(foreach mode,$(FLOW_MODES),$(FLOW_TOP)_$(mode).sdc) \
                $(notdir $(VIEWS_PIN_TABLES))

.PHONY: handoff
handoff: $(addprefix $(VIEWS)/,$(HANDOFF_FILES))
	@mkdir -p $(HANDOFF)
	cp $^ $(HANDOFF)/
	@cd $(HANDOFF) && sha256sum $(HANDOFF_FILES)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Runs on request only, with the edits in ECO_EDITS (a Tcl file).
ECO_EDITS ?=

.PHONY: route-eco
route-eco: $(FLOW_BUILD)/5_2_route.odb
	@test -n "$(ECO_EDITS)" || { echo "ECO_EDITS names no edit script"; exit 1; }
	$(ROUTE_ENV) ECO_EDITS=$(ECO_EDITS) ROUTE_THREADS=$(ROUTE_THREADS) FLOW_START=$(FLOW_BUILD)/5_2_route.odb \
	  $(FLOW_PNR) -exit flow/eco.tcl > $(FLOW_BUILD)/5_3_eco.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/5_3_eco.log; exit 1; }
	@grep 'DRT-0199\|Violations left\|eco:' $(FLOW_BUILD)/5_3_eco.log | tail -3

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/6_final_layout.png: $(FLOW_BUILD)/6_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(ROUTE_VIEWER) -exit flow/picture.tcl > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }

$(FLOW_BUILD)/5_1_congestion.png: $(FLOW_BUILD)/5_1_global_route.odb flow/congestion.py
	$(ROUTE_PYTHON) flow/congestion.py $(FLOW_BUILD)/5_1_global_route.def $(FLOW_BUILD)/5_1_congestion.rpt $@ $(ROUTE_SRAM_LEF)

.PHONY: route-images
route-images: $(FLOW_BUILD)/6_final_layout.png $(FLOW_BUILD)/5_1_congestion.png

# ----------------------------------------------------------------------------
# Layout checks of sign-off
# ----------------------------------------------------------------------------

.PHONY: route-signoff
route-signoff: $(FLOW_BUILD)/6_final.def
	signoff run $(SIGNOFF_CONFIG) --only routing,antenna,macros,grid,placement -j 4 --out $(SIGNOFF_OUT)/layout
