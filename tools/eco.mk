# ============================================================================
# eco.mk    Release 1.1 synthesis and functional ECO on the 1.0 layout
# ============================================================================

# Included after flow.mk and route.mk, and after the Makefile has set
# ECO_BUILD and ECO_SRC.

ECO_THREADS ?= 8
ECO_NETLIST := $(ECO_BUILD)/synth/$(FLOW_TOP).v
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(FLOW_RTL))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(ECO_BUILD)/synth/inputs.sig: $(ECO_BUILD)/src.done flow-force
	$(call flow_signature,$(ECO_RTL) tools/synthesize.tcl $(FLOW_SDC),$(ECO_RTL))

$(ECO_NETLIST): $(ECO_BUILD)/synth/inputs.sig
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL) > $(@D)/files.f
	printf '%s\n' $(FLOW_INCLUDE) > $(@D)/include.f
	gatesyn tools/synthesize.tcl $(@D) $(@D)/files.f $(@D)/include.f constraints/func_s.sdc $(FLOW_THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Functional ECO on the routed 1.0 layout
# ----------------------------------------------------------------------------

ECO_START    := $(FLOW_BUILD)/6_final.odb
ECO_REGISTERS = u_read_path\.(ecc_corrected_count|ecc_uncorrectable_count|stray_beat_count)\[
ECO_CELL_LEF  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
ECO_CELL_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The cones are cut at nets of the 1.0 layout's own netlist, which the 1.0
# views write.
ECO_LAYOUT_NETLIST := $(FLOW_BUILD)/views/$(FLOW_TOP).v

$(ECO_BUILD)/patch.tcl: $(ECO_NETLIST) $(ECO_LAYOUT_NETLIST) eco/cone_patch.py
	python3 eco/cone_patch.py $(ECO_NETLIST) $(ECO_LAYOUT_NETLIST) $(ECO_CELL_LEF) $(ECO_CELL_LIB) \
	  '$(ECO_REGISTERS)' $@.new > $(ECO_BUILD)/patch.log || { cat $(ECO_BUILD)/patch.log; exit 1; }
	@mv $@.new $@
	@head -1 $(ECO_BUILD)/patch.log

$(ECO_BUILD)/eco.sig: $(ECO_START) $(ECO_BUILD)/patch.tcl flow-force
	$(call flow_signature,$(ECO_START) $(ECO_BUILD)/patch.tcl $(FLOW_SCRIPTS) eco/counters.tcl $(FLOW_SDC),$(ROUTE_THREADS) $(ROUTE_MODES))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/eco.sig
	FLOW_OUT=$(ECO_BUILD) FLOW_THREADS=$(FLOW_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) FLOW_START=$(ECO_START) \
	  FLOW_MODES="$(ROUTE_MODES)" FLOW_CORNERS="slow fast" \
	  ECO_PATCH=$(ECO_BUILD)/patch.tcl \
	  $(FLOW_PNR) -exit eco/counters.tcl > $(ECO_BUILD)/6_eco.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/6_eco.log; exit 1; }
	@grep '^eco:' $(ECO_BUILD)/6_eco.log

$(ECO_BUILD)/6_final.def: $(ECO_BUILD)/6_final.odb ;

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def flow/gds.py
	$(ROUTE_PYTHON) flow/gds.py $< $@ > $(ECO_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/6_final_gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/6_final_gds.log

.PHONY: eco-route eco-gds
eco-route: $(ECO_BUILD)/6_final.odb
eco-gds:   $(ECO_BUILD)/6_final.gds
