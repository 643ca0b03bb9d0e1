# ============================================================================
# metal.mk    Metal-only change on the spare cells of release 1.4
# ============================================================================

# Included after flow.mk, route.mk and the release 1.3 part of the
# Makefile, whose source copy and clock gate list it takes.

METAL          ?= sp125/trial
METAL_BUILD    ?= build/sp125/trial
METAL_START    ?= build/sp125/6_final.odb
METAL_SRC      := $(METAL_BUILD)/src
METAL_PATCHES   = $(sort $(wildcard $(METAL)/*.patch))
METAL_RTL       = $(addprefix $(METAL_SRC)/,$(FLOW_RTL))
METAL_NETLIST  := $(METAL_BUILD)/synth/$(FLOW_TOP).v
METAL_PATCH    := $(METAL_BUILD)/patch

# The cones are cut at nets of the layout's own netlist, written here by
# the views script from the start database itself.
METAL_LAYOUT_NETLIST := $(METAL_BUILD)/start/$(FLOW_TOP).v

METAL_CELL_LIB  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
METAL_LEFS      = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(ROUTE_SRAM_LEF)

# Logic types of a spare cluster. Buffers, delay gates and diodes are kept
# for the repair.
METAL_TYPES    ?= sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_2

# ----------------------------------------------------------------------------
# Source and synthesis
# ----------------------------------------------------------------------------

# The change is a patch on a copy of release 1.3's source, never released.
$(METAL_BUILD)/src.sig: $(LP125_BUILD)/src.done flow-force
	$(call flow_signature,$(LP125_BUILD)/src.sig $(METAL_PATCHES),$(METAL_PATCHES))

$(METAL_BUILD)/src.done: $(METAL_BUILD)/src.sig
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(LP125_SRC)/. $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	@touch $@

# Synthesis of the changed source with release 1.3's script, constraints
# and clock gates
$(METAL_BUILD)/synth/inputs.sig: $(METAL_BUILD)/src.done flow-force
	$(call flow_signature,$(METAL_RTL) tools/synthesize.tcl $(G125_SDC_DIR)/func_s.sdc $(LP125)/clock_gates.txt,$(METAL_RTL) | $(LP125)/clock_gates.txt)

$(METAL_NETLIST): $(METAL_BUILD)/synth/inputs.sig
	@mkdir -p $(@D)
	printf '%s\n' $(METAL_RTL) > $(@D)/files.f
	printf '%s\n' $(FLOW_INCLUDE) > $(@D)/include.f
	FLOW_CLOCK_GATES=$(LP125)/clock_gates.txt gatesyn tools/synthesize.tcl $(@D) $(@D)/files.f $(@D)/include.f \
	  $(G125_SDC_DIR)/func_s.sdc $(FLOW_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.txt

# ----------------------------------------------------------------------------
# Cones on the spare types
# ----------------------------------------------------------------------------

$(METAL_LAYOUT_NETLIST): $(METAL_START) flow/views.tcl
	@mkdir -p $(@D)
	VIEW_DIR=$(@D) FLOW_THREADS=$(FLOW_THREADS) FLOW_START=$(METAL_START) VIEW_SDC_DIR=$(G125_SDC_DIR) \
	  HANDOFF_SDC_DIR=$(G125_SDC_DIR) VIEW_KIND=abstract VIEW_CORNER=slow \
	  $(FLOW_PNR) -exit flow/views.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# A change that names its changed registers and moved nets does so in
# change.txt.
METAL_CHANGE    = $(wildcard $(METAL)/change.txt)

$(METAL_PATCH)/cone.v: $(METAL_NETLIST) $(METAL_LAYOUT_NETLIST) scripts/metal_patch.py eco/cone_patch.py $(METAL_CHANGE)
	@mkdir -p $(@D)
	python3 scripts/metal_patch.py cones $(METAL_NETLIST) $(METAL_LAYOUT_NETLIST) $(METAL_CELL_LIB) $(@D) \
	  $(METAL_LEFS) $(if $(METAL_CHANGE),--change $(METAL_CHANGE)) > $(@D)/cones.log || { cat $(@D)/cones.log; exit 1; }
	@grep -v '^metal_patch: input ' $(@D)/cones.log

# The cone is mapped onto every logic type, and again without the types of
# which a cluster holds one, since a mapping rich in those spreads over
# many clusters. The patch takes the mapping that the fewest hold.
METAL_LEAVE_OUT ?= none sg13g2_o21ai_1 sg13g2_a21oi_2 sg13g2_o21ai_1,sg13g2_a21oi_2
METAL_MIX       ?= sp125/spares.txt

$(METAL_PATCH)/mapped.done: $(METAL_PATCH)/cone.v tools/spare_map.tcl
	rm -f $(@D)/cone_mapped_*.v
	@index=0; for leave in $(METAL_LEAVE_OUT); do \
	  types=$$(for type in $(METAL_TYPES); do case ",$$leave," in *,$$type,*) ;; *) echo $$type ;; esac; done); \
	  gatesyn tools/spare_map.tcl $< $(@D)/cone_mapped_$$index.v $$types > $(@D)/map_$$index.log 2>&1 \
	    || { tail -20 $(@D)/map_$$index.log; exit 1; }; \
	  index=$$((index + 1)); \
	done
	@touch $@

$(METAL_PATCH)/patch.tcl: $(METAL_PATCH)/mapped.done $(METAL_MIX) scripts/metal_patch.py
	python3 scripts/metal_patch.py patch $(@D) $(METAL_MIX) $(METAL_LAYOUT_NETLIST) > $(@D)/patch.log \
	  || { cat $(@D)/patch.log; exit 1; }
	@cat $(@D)/patch.log

$(METAL_PATCH)/patched.v: $(METAL_PATCH)/patch.tcl ;

# The layout's netlist with the patch is proved equal to the resynthesized
# netlist before any spare is taken. The chains end on scan_out, which the
# source ties low, so that port leaves both.
METAL_EQUIV     = $(realpath $(METAL_BUILD))/equiv
METAL_SRAM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

$(METAL_BUILD)/equiv.done: $(METAL_PATCH)/patched.v $(METAL_NETLIST) tools/metal_equivalence.yaml
	rm -rf $(METAL_EQUIV) && mkdir -p $(METAL_EQUIV)/in
	for pair in $(METAL_NETLIST):synthesized $(METAL_PATCH)/patched.v:patched; do \
	  perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
	    $${pair%%:*} > $(METAL_EQUIV)/in/$${pair#*:}.v || exit 1; \
	done
	libraries=$$(printf "'%s', " $(METAL_CELL_LIB) $(METAL_SRAM_LIBS)); \
	  sed -e "s|@LIBRARIES@|$${libraries%, }|" -e 's|@THREADS@|$(FLOW_THREADS)|' tools/metal_equivalence.yaml > $(METAL_EQUIV)/job.yaml
	cd $(METAL_EQUIV) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; tail -3 equiv.log; exit $$status
	@touch $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(METAL_BUILD)/metal.sig: $(METAL_START) $(METAL_PATCH)/patch.tcl $(METAL_BUILD)/equiv.done flow-force
	$(call flow_signature,$(METAL_START) $(METAL_PATCH)/patch.tcl $(FLOW_SCRIPTS) flow/metal_change.tcl $(G125_SDC_DIR)/*.sdc,$(ROUTE_THREADS) $(ROUTE_MODES))

$(METAL_BUILD)/6_final.odb: $(METAL_BUILD)/metal.sig
	FLOW_OUT=$(METAL_BUILD) FLOW_THREADS=$(FLOW_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) FLOW_START=$(METAL_START) \
	  FLOW_SDC_DIR=$(G125_SDC_DIR) FLOW_MODES="$(ROUTE_MODES)" FLOW_CORNERS="slow fast" METAL_PATCH=$(METAL_PATCH)/patch.tcl \
	  $(FLOW_PNR) -exit flow/metal_change.tcl > $(METAL_BUILD)/6_metal.log 2>&1 \
	  || { grep '^metal:' $(METAL_BUILD)/6_metal.log | tail -20; tail -5 $(METAL_BUILD)/6_metal.log; exit 1; }
	@grep '^metal:' $(METAL_BUILD)/6_metal.log | tail -1
	@cat $(METAL_BUILD)/metal_spares.txt

$(METAL_BUILD)/6_final.def: $(METAL_BUILD)/6_final.odb ;

$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/6_final.def flow/gds.py
	$(ROUTE_PYTHON) flow/gds.py $< $@ > $(METAL_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/6_final_gds.log; exit 1; }
	@tail -1 $(METAL_BUILD)/6_final_gds.log

.PHONY: metal-src metal-synth metal-patch metal-equiv metal-route metal-gds
metal-src:   $(METAL_BUILD)/src.done
metal-synth: $(METAL_NETLIST)
metal-patch: $(METAL_PATCH)/patch.tcl
metal-equiv: $(METAL_BUILD)/equiv.done
metal-route: $(METAL_BUILD)/6_final.odb
metal-gds:   $(METAL_BUILD)/6_final.gds

# The same stage with one taken spare moved by a site must stop on the
# check of the base layers.
.PHONY: metal-fault
metal-fault: $(METAL_PATCH)/patch.tcl
	@mkdir -p $(METAL_BUILD)/fault
	@! FLOW_OUT=$(METAL_BUILD)/fault FLOW_THREADS=$(FLOW_THREADS) ROUTE_THREADS=$(ROUTE_THREADS) FLOW_START=$(METAL_START) \
	  FLOW_SDC_DIR=$(G125_SDC_DIR) FLOW_MODES="$(ROUTE_MODES)" FLOW_CORNERS="slow fast" METAL_PATCH=$(METAL_PATCH)/patch.tcl \
	  METAL_FAULT=move $(FLOW_PNR) -exit flow/metal_change.tcl > $(METAL_BUILD)/fault/6_metal.log 2>&1
	@grep -q 'base layers changed' $(METAL_BUILD)/fault/6_metal.log
	@grep -o 'metal: the base layers changed.*' $(METAL_BUILD)/fault/6_metal.log | head -1
	@test ! -e $(METAL_BUILD)/fault/6_final.odb
	@echo "metal stage stopped on the moved spare, as it must"
