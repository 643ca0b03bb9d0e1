# ============================================================================
# flow.mk    Synthesis to placement, checks and equivalence
# ============================================================================

FLOW_BUILD    ?= build/flow
FLOW_THREADS  ?= 4
FLOW_TOP      := pelister_ctm
FLOW_PNR      ?= laypnr
FLOW_VIEWER   ?= openroad

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The file list is design.json's once it exists, else every file in rtl/.
FLOW_DESIGN_KEY = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]] or []))' $(1) 2>/dev/null)

ifneq ($(wildcard design.json),)
FLOW_RTL      := $(call FLOW_DESIGN_KEY,files)
FLOW_INCLUDE  := $(call FLOW_DESIGN_KEY,inc)
else
FLOW_RTL      := $(sort $(wildcard rtl/*.sv))
FLOW_INCLUDE  :=
endif

# The constraints folder is the block's unless a grade names its own.
FLOW_SDC_DIR  ?= constraints
FLOW_SDC      := $(sort $(wildcard $(FLOW_SDC_DIR)/*.sdc))
FLOW_SCRIPTS  := flow/setup.tcl
FLOW_MODES    := func_s func_w shift

# ----------------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------------

# A stage depends on a signature of its inputs, which is rewritten only when
# their content changes, so that a touched but unchanged file redoes nothing.
# Each make writes its own temporary file, so that two makes that check one
# signature side by side cannot remove each other's.
define flow_signature
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# A level may gate register banks (FLOW_CLOCK_GATES, a file of register
# names), place decap cells ahead of detailed routing (FLOW_DECAP=1) and
# repair setup and hold on the extracted wires after routing
# (FLOW_ECO_SETUP and FLOW_ECO_HOLD, margins in ns). Each is unset for the
# block and enters every signature that it changes.
FLOW_CLOCK_GATES ?=
FLOW_DECAP       ?=
FLOW_ECO_SETUP   ?=
FLOW_ECO_HOLD    ?=
FLOW_GATED        = $(if $(FLOW_CLOCK_GATES), gated)

# A level may set spare cell clusters after the first global placement
# (FLOW_SPARES, their mix) and begin and end every scan chain on a sys_clk
# flop beside its ports (FLOW_CHAIN_ENDS=1). Both enter the placement's
# signature.
FLOW_SPARES      ?=
FLOW_CHAIN_ENDS  ?=

# A level may allow the clock insertion trim after routing more rounds
# than four (FLOW_CLOCK_ROUNDS), which enters that stage's signature.
FLOW_CLOCK_ROUNDS ?=
FLOW_PLACE_EXTRA  = $(if $(FLOW_SPARES), spares)$(if $(FLOW_CHAIN_ENDS), ends)

FLOW_ENV = FLOW_OUT=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC_DIR=$(FLOW_SDC_DIR) \
           $(if $(FLOW_CLOCK_GATES),FLOW_CLOCK_GATES=$(FLOW_CLOCK_GATES)) $(if $(FLOW_DECAP),FLOW_DECAP=$(FLOW_DECAP)) \
           $(if $(FLOW_ECO_SETUP),FLOW_ECO_SETUP=$(FLOW_ECO_SETUP)) $(if $(FLOW_ECO_HOLD),FLOW_ECO_HOLD=$(FLOW_ECO_HOLD)) \
           $(if $(FLOW_SPARES),FLOW_SPARES=$(FLOW_SPARES)) $(if $(FLOW_CHAIN_ENDS),FLOW_CHAIN_ENDS=$(FLOW_CHAIN_ENDS)) \
           $(if $(FLOW_CLOCK_ROUNDS),FLOW_CLOCK_ROUNDS=$(FLOW_CLOCK_ROUNDS))

.PHONY: flow-force
flow-force:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

FLOW_NETLIST := $(FLOW_BUILD)/synth/$(FLOW_TOP).v

$(FLOW_BUILD)/synth/inputs.sig: flow-force
	$(call flow_signature,$(FLOW_RTL) tools/synthesize.tcl $(FLOW_SDC) $(FLOW_CLOCK_GATES),$(FLOW_RTL) | $(FLOW_INCLUDE)$(if $(FLOW_CLOCK_GATES), | $(FLOW_CLOCK_GATES)))

$(FLOW_NETLIST): $(FLOW_BUILD)/synth/inputs.sig
	@mkdir -p $(@D)
	printf '%s\n' $(FLOW_RTL) > $(@D)/files.f
	printf '%s\n' $(FLOW_INCLUDE) > $(@D)/include.f
	$(if $(FLOW_CLOCK_GATES),FLOW_CLOCK_GATES=$(FLOW_CLOCK_GATES)) gatesyn tools/synthesize.tcl $(@D) $(@D)/files.f $(@D)/include.f $(FLOW_SDC_DIR)/func_s.sdc $(FLOW_THREADS) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/cells.txt

.PHONY: flow-synth
flow-synth: $(FLOW_NETLIST)

# ----------------------------------------------------------------------------
# Floorplan, supply grid and placement
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/floorplan.sig: $(FLOW_NETLIST) flow-force
	$(call flow_signature,$(FLOW_NETLIST) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_replace.tcl $(FLOW_SDC),$(FLOW_THREADS)$(FLOW_GATED))

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/floorplan.sig
	$(FLOW_ENV) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_START= \
	  $(FLOW_PNR) -exit flow/floorplan.tcl > $(FLOW_BUILD)/1_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/1_floorplan.log; exit 1; }

$(FLOW_BUILD)/power.sig: $(FLOW_BUILD)/1_floorplan.odb flow-force
	$(call flow_signature,$(FLOW_BUILD)/1_floorplan.odb $(FLOW_SCRIPTS) flow/power.tcl,$(FLOW_THREADS))

$(FLOW_BUILD)/2_power.odb: $(FLOW_BUILD)/power.sig
	$(FLOW_ENV) FLOW_START=$(FLOW_BUILD)/1_floorplan.odb \
	  $(FLOW_PNR) -exit flow/power.tcl > $(FLOW_BUILD)/2_power.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/2_power.log; exit 1; }

$(FLOW_BUILD)/place.sig: $(FLOW_BUILD)/2_power.odb flow-force
	$(call flow_signature,$(FLOW_BUILD)/2_power.odb $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl $(if $(FLOW_SPARES),flow/spares.tcl $(FLOW_SPARES)) $(FLOW_SDC),$(FLOW_THREADS)$(FLOW_GATED)$(FLOW_PLACE_EXTRA))

$(FLOW_BUILD)/3_2_detail_place.odb: $(FLOW_BUILD)/place.sig
	$(FLOW_ENV) FLOW_START=$(FLOW_BUILD)/2_power.odb \
	  $(FLOW_PNR) -exit flow/place.tcl > $(FLOW_BUILD)/3_place.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/3_place.log; exit 1; }

# The tree builder spends skew on timing unless its own -max_skew bounds it.
FLOW_CTS_ARGS ?= -max_skew 0.15

# A grade may give the leaves that take SRAM clock pins a stronger driver
# (FLOW_MACRO_LEAF_DRIVE=8).
FLOW_MACRO_LEAF_DRIVE ?=

$(FLOW_BUILD)/cts.sig: $(FLOW_BUILD)/3_2_detail_place.odb flow-force
	$(call flow_signature,$(FLOW_BUILD)/3_2_detail_place.odb $(FLOW_SCRIPTS) flow/cts.tcl $(FLOW_SDC),$(FLOW_THREADS) $(FLOW_CTS_ARGS)$(if $(FLOW_MACRO_LEAF_DRIVE), drive $(FLOW_MACRO_LEAF_DRIVE))$(FLOW_GATED))

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/cts.sig
	$(FLOW_ENV) FLOW_START=$(FLOW_BUILD)/3_2_detail_place.odb FLOW_CTS_ARGS="$(FLOW_CTS_ARGS)" \
	  FLOW_MACRO_LEAF_DRIVE=$(FLOW_MACRO_LEAF_DRIVE) \
	  $(FLOW_PNR) -exit flow/cts.tcl > $(FLOW_BUILD)/4_1_cts.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/4_1_cts.log; exit 1; }

# Repair behind the tree times every mode at the slow and fast corners.
# A grade may hold its port buffers through repair (FLOW_KEEP_PORT_BUFFERS=1).
FLOW_KEEP_PORT_BUFFERS ?=

# A level may keep the repairs from the tree on off the nets between
# synchroniser stages (FLOW_SYNC_DIRECT=1), which enters this signature.
FLOW_SYNC_DIRECT ?=

$(FLOW_BUILD)/cts_repair.sig: $(FLOW_BUILD)/4_1_cts.odb flow-force
	$(call flow_signature,$(FLOW_BUILD)/4_1_cts.odb $(FLOW_SCRIPTS) flow/cts_repair.tcl $(if $(FLOW_SYNC_DIRECT),flow/sync_direct.tcl) $(FLOW_SDC),$(strip $(FLOW_THREADS) $(FLOW_KEEP_PORT_BUFFERS) $(if $(FLOW_SYNC_DIRECT),direct)))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts_repair.sig
	$(FLOW_ENV) FLOW_START=$(FLOW_BUILD)/4_1_cts.odb FLOW_MODES="$(FLOW_MODES)" FLOW_CORNERS="slow fast" \
	  FLOW_KEEP_PORT_BUFFERS=$(FLOW_KEEP_PORT_BUFFERS) $(if $(FLOW_SYNC_DIRECT),FLOW_SYNC_DIRECT=$(FLOW_SYNC_DIRECT)) \
	  $(FLOW_PNR) -exit flow/cts_repair.tcl > $(FLOW_BUILD)/4_2_cts_repair.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/4_2_cts_repair.log; exit 1; }
	@grep '^cts repair:' $(FLOW_BUILD)/4_2_cts_repair.log

.PHONY: flow-floorplan flow-power flow-place flow-cts
flow-floorplan: $(FLOW_BUILD)/1_floorplan.odb
flow-power: $(FLOW_BUILD)/2_power.odb
flow-place: $(FLOW_BUILD)/3_2_detail_place.odb
flow-cts: $(FLOW_BUILD)/4_cts.odb

# ----------------------------------------------------------------------------
# Gates: constraints, macros and supplies, in every mode
# ----------------------------------------------------------------------------

FLOW_PLACED := $(FLOW_BUILD)/3_2_detail_place.odb

$(FLOW_BUILD)/gate_%.txt: $(FLOW_PLACED) flow/gate.tcl $(FLOW_SDC)
	$(FLOW_ENV) FLOW_START=$(FLOW_PLACED) FLOW_SDC=$(FLOW_SDC_DIR)/$*.sdc \
	  $(FLOW_PNR) -exit flow/gate.tcl > $(FLOW_BUILD)/gate_$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/gate_$*.log; exit 1; }
	@if grep -E 'WARNING STA-[0-9]+.*not found' $(FLOW_BUILD)/gate_$*.log; then \
	  echo "FAIL $*: a constraint matches nothing"; exit 1; fi
	@cat $@

$(FLOW_BUILD)/timing_%.rpt: $(FLOW_PLACED) flow/timing.tcl $(FLOW_SDC)
	$(FLOW_ENV) FLOW_START=$(FLOW_PLACED) FLOW_SDC=$(FLOW_SDC_DIR)/$*.sdc \
	  $(FLOW_PNR) -exit flow/timing.tcl > $(FLOW_BUILD)/timing_$*.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/timing_$*.log; exit 1; }
	@cat $(FLOW_BUILD)/wns_$*.rpt

.PHONY: flow-gates flow-timing
flow-gates: $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/gate_$(mode).txt)
flow-timing: $(FLOW_BUILD)/timing_func_s.rpt $(FLOW_BUILD)/timing_func_w.rpt

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# A level whose trees add more area after placement than the block's
# gives its growth by stage (FLOW_CHECK_GROWTH, pairs of stage and points).
FLOW_CHECK_GROWTH ?=
FLOW_CHECK_ENV = CHECK_DEF=$(FLOW_BUILD)/3_2_detail_place.def CHECK_FLOW=flow CHECK_STAGE=placed \
                 $(if $(FLOW_CHECK_GROWTH),CHECK_GROWTH="$(FLOW_CHECK_GROWTH)")

.PHONY: flow-check flow-check-cts flow-check-routed flow-check-fault flow-check-pin-fault flow-check-scan-fault
flow-check: $(FLOW_PLACED)
	$(FLOW_CHECK_ENV) $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' \
	  | tee $(FLOW_BUILD)/check_floorplan.txt
	@grep -q '^floorplan: [0-9]* passed, 0 failed' $(FLOW_BUILD)/check_floorplan.txt

# The same check on a copy with a FIFO macro moved into the notch must fail.
flow-check-fault: $(FLOW_PLACED)
	$(FLOW_CHECK_ENV) CHECK_MOVE="macro_in_notch" $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(FLOW_BUILD)/check_fault.txt
	@grep -q '^FAIL keep-out' $(FLOW_BUILD)/check_fault.txt
	@! grep -q '^floorplan: [0-9]* passed, 0 failed' $(FLOW_BUILD)/check_fault.txt
	@echo "floorplan check failed on the moved macro, as it must"

# The same check on the database after the tree and repair.
flow-check-cts: $(FLOW_BUILD)/4_cts.odb
	CHECK_DEF=$(FLOW_BUILD)/4_cts.def CHECK_FLOW=flow CHECK_STAGE=cts $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(FLOW_BUILD)/check_floorplan_cts.txt
	@grep -q '^floorplan: [0-9]* passed, 0 failed' $(FLOW_BUILD)/check_floorplan_cts.txt

# The same check on the final routed DEF, where the utilisation target binds.
flow-check-routed: $(FLOW_BUILD)/6_final.def
	CHECK_DEF=$(FLOW_BUILD)/6_final.def CHECK_FLOW=flow CHECK_STAGE=routed $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(FLOW_BUILD)/check_floorplan_routed.txt
	@grep -q '^floorplan: [0-9]* passed, 0 failed' $(FLOW_BUILD)/check_floorplan_routed.txt

# The same check with two pins swapped must fail.
flow-check-pin-fault: $(FLOW_PLACED)
	$(FLOW_CHECK_ENV) CHECK_MOVE="pin_swap" $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(FLOW_BUILD)/check_pin_fault.txt
	@grep -q '^FAIL pin-order' $(FLOW_BUILD)/check_pin_fault.txt
	@! grep -q '^floorplan: [0-9]* passed, 0 failed' $(FLOW_BUILD)/check_pin_fault.txt
	@echo "floorplan check failed on the swapped pins, as it must"

# The same check with one scan flop cut out of its chain must fail.
flow-check-scan-fault: $(FLOW_PLACED)
	$(FLOW_CHECK_ENV) CHECK_MOVE="scan_break" $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(FLOW_BUILD)/check_scan_fault.txt
	@grep -q '^FAIL scan-chains' $(FLOW_BUILD)/check_scan_fault.txt
	@! grep -q '^floorplan: [0-9]* passed, 0 failed' $(FLOW_BUILD)/check_scan_fault.txt
	@echo "floorplan check failed on the broken chain, as it must"

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Each mode and corner is measured in a session of its own, then judged
# against the targets at the slow corner. A placed tree is measured from the
# database, a routed one from its DEF and SPEF (CLOCK_DB= CLOCK_DEF=...
# CLOCK_SPEF=..., with @CORNER@ in the SPEF's name).
CLOCK_DB      ?= $(FLOW_BUILD)/4_cts.odb
CLOCK_DEF     ?=
CLOCK_SPEF    ?=
CLOCK_OUT     ?= $(FLOW_BUILD)/clock
CLOCK_CORNERS := slow typ fast
CLOCK_FIGURES := $(foreach mode,$(FLOW_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_OUT)/$(mode)_$(corner).txt))

clock_corner = $(lastword $(subst _, ,$(1)))
clock_mode   = $(patsubst %_$(call clock_corner,$(1)),%,$(1))

$(CLOCK_OUT)/%.txt: $(CLOCK_DB) $(CLOCK_DEF) scripts/clock_report.tcl $(FLOW_SDC)
	@mkdir -p $(@D)
	CLOCK_DB=$(CLOCK_DB) CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC_DIR=$(FLOW_SDC_DIR) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MODE=$(call clock_mode,$*) \
	  CLOCK_CORNER=$(call clock_corner,$*) CLOCK_FIGURES=$@.new \
	  $(FLOW_PNR) -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl > $(@:.txt=.log) 2>&1 \
	  || { tail -20 $(@:.txt=.log); exit 1; }
	@mv $@.new $@

.PHONY: clock-report clock-report-fault
clock-report: $(CLOCK_FIGURES)
	tclsh scripts/clock_report.tcl $(CLOCK_FIGURES) | tee $(CLOCK_OUT)/report.txt; exit $${PIPESTATUS[0]}

# The same figures judged against a skew limit of 50 ps must fail.
clock-report-fault: $(CLOCK_FIGURES)
	@! CLOCK_SKEW_LIMIT=0.05 tclsh scripts/clock_report.tcl $(CLOCK_FIGURES) > $(CLOCK_OUT)/fault.txt
	@grep '^MISS' $(CLOCK_OUT)/fault.txt | head -3
	@echo "clock report failed on a skew limit of 50 ps, as it must"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -exit flow/image.tcl > $(@:.png=_image.log) 2>&1

.PHONY: flow-images
flow-images: $(FLOW_BUILD)/4_cts.png $(FLOW_BUILD)/3_2_detail_place.png $(FLOW_BUILD)/2_power.png

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level down. The chains end
# on scan_out, which the RTL ties low, so that port leaves both designs and
# is checked by the scan flush simulation instead.
FLOW_EQUIV      = $(realpath $(FLOW_BUILD))/equiv
FLOW_SRAM_LIBS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
FLOW_CELL_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: flow-equiv
flow-equiv: $(FLOW_BUILD)/3_2_detail_place.v
	rm -rf $(FLOW_EQUIV) && mkdir -p $(FLOW_EQUIV)/in
	gatesyn ref --top $(FLOW_TOP) --lib $(FLOW_CELL_LIB) $(addprefix --lib ,$(FLOW_SRAM_LIBS)) \
	  $(addprefix -I ,$(FLOW_INCLUDE)) -o $(FLOW_EQUIV)/in/reference.v --findings $(FLOW_EQUIV)/in/findings.txt \
	  --remove-port scan_out $(FLOW_RTL) > $(FLOW_EQUIV)/reference.log 2>&1 || { tail -20 $(FLOW_EQUIV)/reference.log; exit 1; }
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' $< > $(FLOW_EQUIV)/in/netlist.v
	cp -r $(FLOW_BUILD)/synth/hints $(FLOW_EQUIV)/in/hints
	libraries=$$(printf "'%s', " $(FLOW_CELL_LIB) $(FLOW_SRAM_LIBS)); \
	  sed -e "s|@LIBRARIES@|$${libraries%, }|" -e 's|@THREADS@|$(FLOW_THREADS)|' tools/equivalence.yaml > $(FLOW_EQUIV)/job.yaml
	sed -n 's/^# the job needs //p' $(FLOW_EQUIV)/in/hints/hints.lec >> $(FLOW_EQUIV)/job.yaml
	cd $(FLOW_EQUIV) && eqcheck --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

$(FLOW_BUILD)/3_2_detail_place.v: $(FLOW_PLACED)
	$(FLOW_ENV) FLOW_START=$(FLOW_PLACED) $(FLOW_PNR) -exit flow/netlist.tcl > $(FLOW_BUILD)/netlist.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/netlist.log; exit 1; }

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

.PHONY: flow-ci
flow-ci: flow-gates flow-timing flow-check flow-check-fault flow-check-pin-fault flow-check-scan-fault flow-equiv
