# ============================================================================
# Makefile    Build, test and sign-off of pelister_ctm
# ============================================================================

SHELL          := /bin/bash
TOP            := pelister_ctm
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT    := build/signoff

# build/ is a link to a cache folder on a work machine and a plain folder in
# a fresh clone.
$(shell mkdir -p build)

include tools/flow.mk
include tools/route.mk

.PHONY: all ci bench early model mux xreset long scan-flush integration clock-report-routed signoff signoff-run signoff-record signoff-scripts clean

all: flow-place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench eco-bench g125-bench g125-inside lp125-bench lp125-inside lp125-ci rv125-ci flow-ci early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

early: $(FLOW_BUILD)/3_2_detail_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Models and project tests
# ----------------------------------------------------------------------------

model:
	model/run.sh

mux:
	tests/mux/run.sh

xreset:
	tools/fourstate.sh

long:
	tests/long/run.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole layout to GDS and the hand-off views, the sign-off command in
# every mode, then the project's own scripts. Every script runs even when an
# earlier one fails, and the target fails at the end if any did.
SIGNOFF_SCRIPTS := flow-check-cts flow-check-routed clock-report-routed scan-flush xreset mux long integration

# The six releases in service are built with their views first. The
# sign-off runs then go in two lanes, so that at most two run at a time,
# since four design rule checks side by side took more than the 47 GB of
# memory and one run was killed. The longest start first: 1.3 (95 minutes
# in run 80), then 1.2 and 1.1 in one lane; 1.6, then 1.4 and 1.0 in the
# other, so that the new release's sign-off and scripts end first. Each
# release's project scripts start when its own sign-off has ended, some of
# them reading its parasitics, beside the running sign-offs.
# Release 1.2's steady-window report is made once, before any comparison
# reads it. A failed run or script does not hold up the others: each
# writes its status, and the target fails at the end if any failed.
SIGNOFF_RELEASES := lp125 rv125 sp125 g125 eco full
SIGNOFF_STATUS   := $(SIGNOFF_OUT)/status
signoff_target    = $(if $(filter full,$(1)),signoff-$(2),$(1)-signoff-$(2))

signoff: route views
	@status=0; rm -rf $(SIGNOFF_STATUS); \
	$(MAKE) --no-print-directory rv125-src sp125-src lp125-src g125-src eco-src || status=1; \
	$(MAKE) -k -j 10 SIGNOFF_SOURCES_READY=1 signoff-all || status=1; \
	for release in $(SIGNOFF_RELEASES); do for step in run scripts; do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$release.$$step 2>/dev/null || echo missing); \
	  echo "$$release $$step: $$code"; [ "$$code" = 0 ] || status=1; \
	done; done; \
	exit $$status

.PHONY: signoff-all $(addprefix signoff-run-,$(SIGNOFF_RELEASES)) $(addprefix signoff-scripts-,$(SIGNOFF_RELEASES))
signoff-all: $(addprefix signoff-scripts-,$(SIGNOFF_RELEASES))

$(addprefix signoff-run-,$(SIGNOFF_RELEASES)): signoff-run-%:
	@mkdir -p $(SIGNOFF_STATUS); echo "$* sign-off starts $$(date -u +%FT%TZ)"; \
	code=0; $(MAKE) --no-print-directory $(call signoff_target,$*,run) || code=$$?; \
	echo $$code > $(SIGNOFF_STATUS)/$*.run; echo "$* sign-off ends $$(date -u +%FT%TZ), status $$code"

signoff-run-g125:  | signoff-run-lp125
signoff-run-eco:   | signoff-run-g125
signoff-run-sp125: | signoff-run-rv125
signoff-run-full:  | signoff-run-sp125

# One release's scripts run at a time, under a lock, so that the memory stays
# that of two sign-offs and one set of scripts, and each set runs one script
# at a time (-j 1). A set that waits for the lock holds a job slot, so
# signoff-all has a slot for each lane, the window report and each release's
# scripts (ten), and a lane never waits for a slot. At -j 4, in run 89,
# release 1.0's sign-off started 3.6 minutes after release 1.4's had ended,
# while two sets of scripts waited for the lock.
$(addprefix signoff-scripts-,$(SIGNOFF_RELEASES)): signoff-scripts-%: signoff-run-%
	@mkdir -p $(SIGNOFF_STATUS); flock $(SIGNOFF_STATUS)/scripts.lock sh -c '\
	  echo "$* scripts start $$(date -u +%FT%TZ)"; \
	  code=0; $(MAKE) -j 1 --no-print-directory $(call signoff_target,$*,scripts) || code=$$?; \
	  echo $$code > $(SIGNOFF_STATUS)/$*.scripts; echo "$* scripts end $$(date -u +%FT%TZ), status $$code"'

# The comparisons of 1.3, 1.4 and 1.6 read release 1.2's window report.
signoff-scripts-lp125 signoff-scripts-sp125 signoff-scripts-rv125: signoff-window

.PHONY: signoff-window
signoff-window:
	@$(MAKE) --no-print-directory $(G125_WINDOW_REPORT) || true

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j 5 --out $(SIGNOFF_OUT)/full

# Renews the figures in runs/signoff.csv after a change that moves them.
signoff-record:
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/full

signoff-scripts:
	@failed=""; for script in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$script"; $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "scripts failed:$$failed"; exit 1; fi; echo "scripts passed"

scan-flush: views
	tests/scan/run.sh $(VIEWS)/$(FLOW_TOP).v

# The hand-off SDCs against the project's, and a small top that reads the
# hand-off views, with the sign-off command's parasitics where a run left them.
integration: views
	tests/integration/run.sh $(VIEWS) $(SIGNOFF_OUT)/full/parasitics

# The clock targets on the routed layout, with extracted wires at each corner.
clock-report-routed: $(FLOW_BUILD)/6_final.def $(foreach corner,slow typ fast,$(VIEWS)/$(FLOW_TOP)_$(corner).spef)
	$(MAKE) --no-print-directory clock-report CLOCK_DB= CLOCK_DEF=$(FLOW_BUILD)/6_final.def \
	  CLOCK_SPEF=$(VIEWS)/$(FLOW_TOP)_@CORNER@.spef CLOCK_OUT=$(FLOW_BUILD)/clock_routed

# ----------------------------------------------------------------------------
# Release 1.1 sources
# ----------------------------------------------------------------------------

# Release 1.1 is the frozen 1.0 tree with the patches of eco/ applied to a
# copy. The copy is made again whenever a source or a patch changes.
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_TREES   := rtl tb model tests
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src: $(ECO_BUILD)/src.done

$(ECO_BUILD)/src.sig: flow-force
	$(call flow_signature,$(shell find $(ECO_TREES) -type f | sort) $(ECO_PATCHES),$(ECO_TREES))

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.sig
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

include tools/eco.mk

# ----------------------------------------------------------------------------
# Release 1.1 views, sign-off and scripts
# ----------------------------------------------------------------------------

ECO_CONFIG   := signoff/$(TOP)_eco.toml
G125_CONFIG  := signoff/$(TOP)_125.toml
ECO_VIEWS    := $(ECO_BUILD)/views
ECO_HANDOFF  := handoff/1.1
ECO_MODELS   := $(foreach mode,$(VIEWS_MODELS),$(foreach corner,$(VIEWS_CORNERS),$(FLOW_TOP)_$(mode)_$(corner).lib))
ECO_SCRIPTS  := eco-check-routed eco-clock-report eco-scan-flush eco-xreset eco-mux eco-long eco-integration

.PHONY: eco-bench eco-views eco-handoff eco-signoff-run eco-signoff-record eco-signoff-release eco-signoff-scripts $(ECO_SCRIPTS)

# The patched bench and the faults of the change. Coverage and mutants of
# 1.1 run in the whole sign-off.
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,faults -j 8 --out $(SIGNOFF_OUT)/eco-bench

# The 1.1 views keep the released SDCs' reference pins while they stay
# near the mean clock arrival.
eco-views: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory views-only VIEWS=$(ECO_VIEWS) VIEWS_FINAL=$(ECO_BUILD)/6_final.odb VIEWS_RELEASED=$(HANDOFF)

views: eco-views

# Only the timing models change in 1.1. Sign-off holds the other views of
# 1.1 to the committed 1.0 files.
eco-handoff: eco-views
	@mkdir -p $(ECO_HANDOFF)
	cp $(addprefix $(ECO_VIEWS)/,$(ECO_MODELS)) $(ECO_HANDOFF)/
	@cd $(ECO_HANDOFF) && sha256sum $(ECO_MODELS)

eco-signoff-run: $(if $(SIGNOFF_SOURCES_READY),,eco-src)
	signoff run $(ECO_CONFIG) -j 5 --out $(SIGNOFF_OUT)/eco

eco-signoff-record: eco-src
	signoff run $(ECO_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/eco

eco-signoff-release: eco-src
	signoff run $(ECO_CONFIG) -j 8 --release --out $(SIGNOFF_OUT)/eco-release

eco-signoff-scripts:
	@failed=""; for script in $(ECO_SCRIPTS); do \
	  echo "=== $$script"; $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.1 scripts failed:$$failed"; exit 1; fi; echo "1.1 scripts passed"

# The floorplan and scan check on the ECO's routed DEF
eco-check-routed: $(ECO_BUILD)/6_final.def
	CHECK_DEF=$(ECO_BUILD)/6_final.def CHECK_FLOW=flow CHECK_STAGE=routed $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(ECO_BUILD)/check_floorplan_routed.txt
	@grep -q '^floorplan: [0-9]* passed, 0 failed' $(ECO_BUILD)/check_floorplan_routed.txt

# The clock targets again, since the incremental route may move clock wires
eco-clock-report: $(ECO_BUILD)/6_final.def $(foreach corner,slow typ fast,$(ECO_VIEWS)/$(FLOW_TOP)_$(corner).spef)
	$(MAKE) --no-print-directory clock-report CLOCK_DB= CLOCK_DEF=$(ECO_BUILD)/6_final.def \
	  CLOCK_SPEF=$(ECO_VIEWS)/$(FLOW_TOP)_@CORNER@.spef CLOCK_OUT=$(ECO_BUILD)/clock_routed

eco-scan-flush: eco-views
	SCAN_BUILD=$(CURDIR)/$(ECO_BUILD)/scan tests/scan/run.sh $(ECO_VIEWS)/$(FLOW_TOP).v

eco-xreset: eco-src
	XRESET_BUILD=$(CURDIR)/$(ECO_BUILD)/tb/xreset tools/fourstate.sh $(CURDIR)/$(ECO_SRC)/rtl

eco-mux: eco-src
	MUX_SOURCE=$(CURDIR)/$(ECO_SRC) MUX_BUILD=$(CURDIR)/$(ECO_BUILD)/tb/mux tests/mux/run.sh

eco-long: eco-src
	LONG_BUILD=$(CURDIR)/$(ECO_BUILD)/tb/long $(ECO_SRC)/tests/long/run.sh

eco-integration: eco-views
	INTEGRATION_BUILD=$(CURDIR)/$(ECO_BUILD)/integration INTEGRATION_DEF=$(CURDIR)/$(ECO_BUILD)/6_final.def \
	  tests/integration/run.sh $(ECO_VIEWS) $(SIGNOFF_OUT)/eco/parasitics

# ----------------------------------------------------------------------------
# Release 1.2: the 125 MHz grade
# ----------------------------------------------------------------------------

# The grade is release 1.1's source (the frozen tree with the patches of
# eco/) with the grade's own patches applied on top, re-implemented from
# synthesis on the block's floorplan with the grade's constraints, in a
# build folder of its own. The copy is made again whenever a source or a
# patch changes.
G125          := grade125
G125_BUILD    := build/g125
G125_SRC      := $(G125_BUILD)/src
G125_PATCHES  := $(sort $(wildcard $(G125)/*.patch))
G125_SDC_DIR  := $(G125)/constraints
G125_RTL       = $(addprefix $(G125_SRC)/,$(FLOW_RTL))
G125_MAKE      = $(MAKE) --no-print-directory FLOW_BUILD=$(G125_BUILD) FLOW_SDC_DIR=$(G125_SDC_DIR) FLOW_KEEP_PORT_BUFFERS=1 FLOW_MACRO_LEAF_DRIVE=8 \
                   FLOW_RTL="$(G125_RTL)" VIEWS=$(G125_BUILD)/views VIEWS_FINAL=$(G125_BUILD)/6_final.odb \
                   VIEWS_RELEASED= SIGNOFF_CONFIG=$(G125_CONFIG)

.PHONY: g125-src
g125-src: $(G125_BUILD)/src.done

$(G125_BUILD)/src.sig: flow-force
	$(call flow_signature,$(shell find $(ECO_TREES) -type f | sort) $(ECO_PATCHES) $(G125_PATCHES),$(ECO_TREES))

$(G125_BUILD)/src.done: $(G125_BUILD)/src.sig
	rm -rf $(G125_SRC) && mkdir -p $(G125_SRC)
	cp -r $(ECO_TREES) $(G125_SRC)/
	for patch in $(ECO_PATCHES) $(G125_PATCHES); do patch -s -p1 -d $(G125_SRC) < $$patch || exit 1; done
	@touch $@

# Any stage of the flow on the grade: make g125-flow-place, g125-route,
# g125-views-only and so on.
g125-%: g125-src
	$(G125_MAKE) $*

# ----------------------------------------------------------------------------
# Release 1.2 views, sign-off and scripts
# ----------------------------------------------------------------------------

G125_VIEWS    := $(G125_BUILD)/views
G125_HANDOFF  := handoff/1.2
G125_FILES    := $(FLOW_TOP).lef $(ECO_MODELS) $(foreach mode,$(FLOW_MODES),$(FLOW_TOP)_$(mode).sdc)
G125_SCRIPTS  := g125-check-routed g125-clock-report g125-scan-flush g125-xreset g125-mux g125-long g125-inside \
                 g125-integration g125-lef-compare g125-lef-compare-fault g125-max-delay g125-max-delay-fault

.PHONY: g125-bench g125-inside g125-views g125-handoff g125-signoff-run g125-signoff-record g125-signoff-release \
        g125-signoff-scripts $(G125_SCRIPTS)

# The grade's bench and the faults of its patches
g125-bench: g125-src
	signoff run $(G125_CONFIG) --only lock,design,bench,faults -j 8 --out $(SIGNOFF_OUT)/g125-bench

g125-views: g125-src
	$(G125_MAKE) views-only route-gds

views: g125-views

# The grade's own abstract, timing models and SDCs. Its pin tables are held
# to the block's committed files.
g125-handoff: g125-views
	@mkdir -p $(G125_HANDOFF)
	cp $(addprefix $(G125_VIEWS)/,$(G125_FILES)) $(G125_HANDOFF)/
	@cd $(G125_HANDOFF) && sha256sum $(G125_FILES)

g125-signoff-run: $(if $(SIGNOFF_SOURCES_READY),,g125-src)
	signoff run $(G125_CONFIG) -j 5 --out $(SIGNOFF_OUT)/g125

g125-signoff-record: g125-src
	signoff run $(G125_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/g125

g125-signoff-release: g125-src
	signoff run $(G125_CONFIG) -j 8 --release --out $(SIGNOFF_OUT)/g125-release

g125-signoff-scripts:
	@failed=""; for script in $(G125_SCRIPTS); do \
	  echo "=== $$script"; $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.2 scripts failed:$$failed"; exit 1; fi; echo "1.2 scripts passed"

# The floorplan and scan check on the grade's routed DEF
g125-check-routed: g125-src
	$(G125_MAKE) flow-check-routed

# The clock targets on the grade's routed layout, with extracted wires at
# each corner
g125-clock-report: g125-views
	$(G125_MAKE) clock-report CLOCK_DB= CLOCK_DEF=$(G125_BUILD)/6_final.def \
	  CLOCK_SPEF=$(G125_VIEWS)/$(FLOW_TOP)_@CORNER@.spef CLOCK_OUT=$(G125_BUILD)/clock_routed

g125-scan-flush: g125-views
	SCAN_BUILD=$(CURDIR)/$(G125_BUILD)/scan tests/scan/run.sh $(G125_VIEWS)/$(FLOW_TOP).v

g125-xreset: g125-src
	XRESET_BUILD=$(CURDIR)/$(G125_BUILD)/tb/xreset tools/fourstate.sh $(CURDIR)/$(G125_SRC)/rtl

g125-mux: g125-src
	MUX_SOURCE=$(CURDIR)/$(G125_SRC) MUX_BUILD=$(CURDIR)/$(G125_BUILD)/tb/mux $(G125_SRC)/tests/mux/run.sh

g125-long: g125-src
	LONG_BUILD=$(CURDIR)/$(G125_BUILD)/tb/long $(G125_SRC)/tests/long/run.sh

# Every bench run at 8 ns with the checks inside the block: the FIFO macros'
# read spacing and capture edge, the read pipeline and the working copies of
# the timing after reset.
g125-inside: g125-src
	INSIDE_BUILD=$(CURDIR)/$(G125_BUILD)/tb/inside $(G125_SRC)/tests/inside/run.sh

g125-integration: g125-views
	INTEGRATION_BUILD=$(CURDIR)/$(G125_BUILD)/integration INTEGRATION_DEF=$(CURDIR)/$(G125_BUILD)/6_final.def \
	  INTEGRATION_SDC_DIR=$(G125_SDC_DIR) tests/integration/run.sh $(G125_VIEWS) $(SIGNOFF_OUT)/g125/parasitics

# The longest path of each crossing and reset bound in both functional
# modes, with extracted wires at the slow corner
G125_MAXDELAY_ENV = MAXDELAY_DB=$(G125_BUILD)/6_final.odb MAXDELAY_SPEF=$(G125_VIEWS)/$(FLOW_TOP)_slow.spef

g125-max-delay: g125-views
	@for mode in func_s func_w; do \
	  $(G125_MAXDELAY_ENV) MAXDELAY_SDC=$(G125_SDC_DIR)/$$mode.sdc MAXDELAY_OUT=$(G125_BUILD)/max_delay_$$mode.txt \
	    $(FLOW_PNR) -exit scripts/max_delay_report.tcl > $(G125_BUILD)/max_delay_$$mode.log 2>&1; status=$$?; \
	  echo "$$mode"; cat $(G125_BUILD)/max_delay_$$mode.txt; tail -1 $(G125_BUILD)/max_delay_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The same report with every bound at 0.5 ns must fail.
g125-max-delay-fault: g125-views
	@! $(G125_MAXDELAY_ENV) MAXDELAY_BOUND=0.5 MAXDELAY_SDC=$(G125_SDC_DIR)/func_s.sdc MAXDELAY_OUT=$(G125_BUILD)/max_delay_fault.txt \
	  $(FLOW_PNR) -exit scripts/max_delay_report.tcl > $(G125_BUILD)/max_delay_fault.log 2>&1
	@grep -q 'max delay report: FAIL' $(G125_BUILD)/max_delay_fault.log
	@echo "max delay report failed on bounds of 0.5 ns, as it must"

# The grade's abstract equals the block's once the antenna statements,
# which come from each layout's own routing, are left out.
g125-lef-compare: g125-views
	$(ROUTE_PYTHON) scripts/lef_compare.py $(HANDOFF)/$(FLOW_TOP).lef $(G125_VIEWS)/$(FLOW_TOP).lef

# The same comparison with one pin of the grade's abstract moved must fail.
g125-lef-compare-fault: g125-views
	perl -pe 'if (!$$moved && $$in_pin && /^\s+RECT\s+[-0-9.]+/) { s/RECT\s+[-0-9.]+/RECT 1.000/; $$moved = 1 } $$in_pin = 1 if /^  PIN /' \
	  $(G125_VIEWS)/$(FLOW_TOP).lef > $(G125_BUILD)/moved_pin.lef
	@! $(ROUTE_PYTHON) scripts/lef_compare.py $(HANDOFF)/$(FLOW_TOP).lef $(G125_BUILD)/moved_pin.lef > $(G125_BUILD)/lef_fault.txt
	@grep '^lef compare' $(G125_BUILD)/lef_fault.txt
	@grep -q 'FAIL, 1 lines differ' $(G125_BUILD)/lef_fault.txt
	@echo "abstract comparison failed on the moved pin, as it must"

# ----------------------------------------------------------------------------
# Release 1.3: the grade at lower power
# ----------------------------------------------------------------------------

# Release 1.3 is release 1.2's source with the patches of lp125/, built
# again from synthesis with register clock gates on the banks that
# lp125/clock_gates.txt names and decap cells in the free sites, in a build
# folder of its own, with the grade's constraints.
LP125          := lp125
LP125_BUILD    := build/lp125
LP125_SRC      := $(LP125_BUILD)/src
LP125_PATCHES  := $(sort $(wildcard $(LP125)/*.patch))
LP125_CONFIG   := signoff/$(TOP)_125_lp.toml
LP125_RTL       = $(addprefix $(LP125_SRC)/,$(FLOW_RTL))
LP125_MAKE      = $(MAKE) --no-print-directory FLOW_BUILD=$(LP125_BUILD) FLOW_SDC_DIR=$(G125_SDC_DIR) FLOW_KEEP_PORT_BUFFERS=1 \
                    FLOW_MACRO_LEAF_DRIVE=8 FLOW_CLOCK_GATES=$(LP125)/clock_gates.txt FLOW_DECAP=1 FLOW_ECO_SETUP=0.1 \
                    FLOW_ECO_HOLD=0.02 FLOW_CHECK_GROWTH="placed 1.8" \
                    FLOW_RTL="$(LP125_RTL)" VIEWS=$(LP125_BUILD)/views VIEWS_FINAL=$(LP125_BUILD)/6_final.odb \
                    VIEWS_RELEASED= SIGNOFF_CONFIG=$(LP125_CONFIG)

.PHONY: lp125-src
lp125-src: $(LP125_BUILD)/src.done

$(LP125_BUILD)/src.sig: flow-force
	$(call flow_signature,$(shell find $(ECO_TREES) -type f | sort) $(ECO_PATCHES) $(G125_PATCHES) $(LP125_PATCHES),$(ECO_TREES))

$(LP125_BUILD)/src.done: $(LP125_BUILD)/src.sig
	rm -rf $(LP125_SRC) && mkdir -p $(LP125_SRC)
	cp -r $(ECO_TREES) $(LP125_SRC)/
	for patch in $(ECO_PATCHES) $(G125_PATCHES) $(LP125_PATCHES); do patch -s -p1 -d $(LP125_SRC) < $$patch || exit 1; done
	@touch $@

# Any stage of the flow on release 1.3: make lp125-flow-place and so on.
lp125-%: lp125-src
	$(LP125_MAKE) $*

# ----------------------------------------------------------------------------
# Release 1.3 views, sign-off and scripts
# ----------------------------------------------------------------------------

LP125_VIEWS    := $(LP125_BUILD)/views
LP125_HANDOFF  := handoff/1.3
LP125_SCRIPTS  := lp125-check-routed lp125-check-gate-faults lp125-clock-report lp125-scan-flush lp125-xreset \
                  lp125-mux lp125-long lp125-inside lp125-integration lp125-lef-compare lp125-lef-compare-fault \
                  lp125-max-delay lp125-max-delay-fault lp125-power-compare lp125-power-compare-fault \
                  lp125-decap-tiles

.PHONY: lp125-bench lp125-inside lp125-views lp125-handoff lp125-signoff-run lp125-signoff-record \
        lp125-signoff-release lp125-signoff-scripts $(LP125_SCRIPTS)

# Placement, the floorplan, scan and clock gate checks, and the equivalence
# of the placed netlist with its clock gates, for continuous integration
.PHONY: lp125-ci
lp125-ci: lp125-src
	$(LP125_MAKE) flow-check flow-equiv
	$(MAKE) --no-print-directory lp125-check-gate-faults LP125_GATE_DEF=$(LP125_BUILD)/3_2_detail_place.def LP125_GATE_STAGE=placed

# The level's bench and faults
lp125-bench: lp125-src
	signoff run $(LP125_CONFIG) --only lock,design,bench,faults -j 8 --out $(SIGNOFF_OUT)/lp125-bench

lp125-views: lp125-src
	$(LP125_MAKE) views-only route-gds

views: lp125-views

lp125-handoff: lp125-views
	@mkdir -p $(LP125_HANDOFF)
	cp $(addprefix $(LP125_VIEWS)/,$(G125_FILES)) $(LP125_HANDOFF)/
	@cd $(LP125_HANDOFF) && sha256sum $(G125_FILES)

lp125-signoff-run: $(if $(SIGNOFF_SOURCES_READY),,lp125-src)
	signoff run $(LP125_CONFIG) -j 5 --out $(SIGNOFF_OUT)/lp125

lp125-signoff-record: lp125-src
	signoff run $(LP125_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/lp125

lp125-signoff-release: lp125-src
	signoff run $(LP125_CONFIG) -j 8 --release --out $(SIGNOFF_OUT)/lp125-release

lp125-signoff-scripts:
	@failed=""; for script in $(LP125_SCRIPTS); do \
	  echo "=== $$script"; $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.3 scripts failed:$$failed"; exit 1; fi; echo "1.3 scripts passed"

# The floorplan, scan and clock gate check on the routed DEF
lp125-check-routed: lp125-src
	$(LP125_MAKE) flow-check-routed

# The clock gate check with a third gate in the clock and reset unit, and
# with one gate's test enable cut, must fail.
LP125_GATE_DEF   ?= $(LP125_BUILD)/6_final.def
LP125_GATE_STAGE ?= routed

lp125-check-gate-faults: lp125-src
	@for move in gate_in_clock_unit gate_test_enable; do \
	  CHECK_DEF=$(LP125_GATE_DEF) CHECK_FLOW=flow CHECK_STAGE=$(LP125_GATE_STAGE) CHECK_MOVE=$$move \
	    $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl > $(LP125_BUILD)/check_$$move.txt 2>&1; \
	  grep '^FAIL clock-gates' $(LP125_BUILD)/check_$$move.txt || exit 1; \
	  ! grep -q '^floorplan: [0-9]* passed, 0 failed' $(LP125_BUILD)/check_$$move.txt || exit 1; \
	done
	@echo "clock gate check failed on both faults, as it must"

# The clock targets on the routed layout, gated sinks included, with
# extracted wires at each corner
lp125-clock-report: lp125-views
	$(LP125_MAKE) clock-report CLOCK_DB= CLOCK_DEF=$(LP125_BUILD)/6_final.def \
	  CLOCK_SPEF=$(LP125_VIEWS)/$(FLOW_TOP)_@CORNER@.spef CLOCK_OUT=$(LP125_BUILD)/clock_routed

lp125-scan-flush: lp125-views
	SCAN_BUILD=$(CURDIR)/$(LP125_BUILD)/scan tests/scan/run.sh $(LP125_VIEWS)/$(FLOW_TOP).v

lp125-xreset: lp125-src
	XRESET_BUILD=$(CURDIR)/$(LP125_BUILD)/tb/xreset tools/fourstate.sh $(CURDIR)/$(LP125_SRC)/rtl

lp125-mux: lp125-src
	MUX_SOURCE=$(CURDIR)/$(LP125_SRC) MUX_BUILD=$(CURDIR)/$(LP125_BUILD)/tb/mux $(LP125_SRC)/tests/mux/run.sh

lp125-long: lp125-src
	LONG_BUILD=$(CURDIR)/$(LP125_BUILD)/tb/long $(LP125_SRC)/tests/long/run.sh

lp125-inside: lp125-src
	INSIDE_BUILD=$(CURDIR)/$(LP125_BUILD)/tb/inside $(LP125_SRC)/tests/inside/run.sh

lp125-integration: lp125-views
	INTEGRATION_BUILD=$(CURDIR)/$(LP125_BUILD)/integration INTEGRATION_DEF=$(CURDIR)/$(LP125_BUILD)/6_final.def \
	  INTEGRATION_SDC_DIR=$(G125_SDC_DIR) tests/integration/run.sh $(LP125_VIEWS) $(SIGNOFF_OUT)/lp125/parasitics

LP125_MAXDELAY_ENV = MAXDELAY_DB=$(LP125_BUILD)/6_final.odb MAXDELAY_SPEF=$(LP125_VIEWS)/$(FLOW_TOP)_slow.spef

lp125-max-delay: lp125-views
	@for mode in func_s func_w; do \
	  $(LP125_MAXDELAY_ENV) MAXDELAY_SDC=$(G125_SDC_DIR)/$$mode.sdc MAXDELAY_OUT=$(LP125_BUILD)/max_delay_$$mode.txt \
	    $(FLOW_PNR) -exit scripts/max_delay_report.tcl > $(LP125_BUILD)/max_delay_$$mode.log 2>&1; status=$$?; \
	  echo "$$mode"; cat $(LP125_BUILD)/max_delay_$$mode.txt; tail -1 $(LP125_BUILD)/max_delay_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

lp125-max-delay-fault: lp125-views
	@! $(LP125_MAXDELAY_ENV) MAXDELAY_BOUND=0.5 MAXDELAY_SDC=$(G125_SDC_DIR)/func_s.sdc MAXDELAY_OUT=$(LP125_BUILD)/max_delay_fault.txt \
	  $(FLOW_PNR) -exit scripts/max_delay_report.tcl > $(LP125_BUILD)/max_delay_fault.log 2>&1
	@grep -q 'max delay report: FAIL' $(LP125_BUILD)/max_delay_fault.log
	@echo "max delay report failed on bounds of 0.5 ns, as it must"

# Power over the steady window, from the first egress sample to the end of
# the workload run, by the sign-off's own power check on each release's
# layout. The window starts where that release's bench first hands out a
# sample.
power_window = WINDOW_SOURCE=$(CURDIR)/$(1)/src WINDOW_BUILD=$(CURDIR)/$(1)/tb/window tests/window/run.sh \
	  | tee $(1)/window.txt; [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	from=$$(sed -n 's/^window: first egress sample at \([0-9]*\).*/\1/p' $(1)/window.txt); \
	scripts/power_window.sh $(2) $$from $(SIGNOFF_OUT)/$(3) 3 && \
	python3 scripts/power_split.py $(SIGNOFF_OUT)/$(3) --output $(1)/power_split_window.rst

.PHONY: g125-power-window lp125-power-window
g125-power-window: g125-views
	$(call power_window,$(G125_BUILD),$(G125_CONFIG),g125-power-window)

lp125-power-window: lp125-views
	$(call power_window,$(LP125_BUILD),$(LP125_CONFIG),lp125-power-window)

# Release 1.3 draws at most 85% of release 1.2's power over the window.
LP125_WINDOW_SHARE ?= 0.85

# Release 1.2's window is measured once, into a file that both later
# releases compare against, since two runs into one folder side by side
# stop each other.
G125_WINDOW_REPORT := $(SIGNOFF_OUT)/g125-power-window/report.json

$(G125_WINDOW_REPORT): $(G125_BUILD)/6_final.def
	$(MAKE) --no-print-directory g125-power-window

lp125-power-compare: $(G125_WINDOW_REPORT) lp125-power-window
	python3 scripts/power_compare.py $(SIGNOFF_OUT)/g125-power-window/report.json \
	  $(SIGNOFF_OUT)/lp125-power-window/report.json $(LP125_WINDOW_SHARE)

# The same comparison against half of release 1.2's power must fail.
lp125-power-compare-fault:
	@! python3 scripts/power_compare.py $(SIGNOFF_OUT)/g125-power-window/report.json \
	  $(SIGNOFF_OUT)/lp125-power-window/report.json 0.5 > $(LP125_BUILD)/power_compare_fault.txt
	@grep -q 'POWER COMPARE FAIL' $(LP125_BUILD)/power_compare_fault.txt
	@echo "power comparison failed against half of release 1.2's power, as it must"

# Decap capacitance of each cell in the circuit simulator, and the decap of
# each 100 um tile against the charge that its cells draw in one sys_clk
# period over the steady window, from the instance power that
# lp125-power-window leaves. An estimate with no pass bar.
lp125-decap-tiles: lp125-views
	python3 scripts/decap_capacitance.py $(CURDIR)/$(LP125_BUILD)/decap
	python3 scripts/decap_tiles.py --def $(LP125_BUILD)/6_final.def \
	  --power $(SIGNOFF_OUT)/lp125-power-window/power/instances.tsv \
	  --decap $(LP125_BUILD)/decap/decap_capacitance.tsv --out $(LP125_BUILD)/decap_tiles.txt

lp125-lef-compare: lp125-views
	$(ROUTE_PYTHON) scripts/lef_compare.py $(HANDOFF)/$(FLOW_TOP).lef $(LP125_VIEWS)/$(FLOW_TOP).lef

lp125-lef-compare-fault: lp125-views
	perl -pe 'if (!$$moved && $$in_pin && /^\s+RECT\s+[-0-9.]+/) { s/RECT\s+[-0-9.]+/RECT 1.000/; $$moved = 1 } $$in_pin = 1 if /^  PIN /' \
	  $(LP125_VIEWS)/$(FLOW_TOP).lef > $(LP125_BUILD)/moved_pin.lef
	@! $(ROUTE_PYTHON) scripts/lef_compare.py $(HANDOFF)/$(FLOW_TOP).lef $(LP125_BUILD)/moved_pin.lef > $(LP125_BUILD)/lef_fault.txt
	@grep '^lef compare' $(LP125_BUILD)/lef_fault.txt
	@grep -q 'FAIL, 1 lines differ' $(LP125_BUILD)/lef_fault.txt
	@echo "abstract comparison failed on the moved pin, as it must"

# ----------------------------------------------------------------------------
# Release 1.4: the grade with spare cells
# ----------------------------------------------------------------------------

# Release 1.4 is placed and routed anew from release 1.3's synthesized
# netlist, with clusters of spare cells set after the first global
# placement and every scan chain begun and ended on a sys_clk flop beside
# its ports. Its source is release 1.3's.
SP125          := sp125
SP125_BUILD    := build/sp125
SP125_CONFIG   := signoff/$(TOP)_125_lp_spare.toml
SP125_VIEWS    := $(SP125_BUILD)/views
SP125_HANDOFF  := handoff/1.4
SP125_MAKE      = $(MAKE) --no-print-directory FLOW_BUILD=$(SP125_BUILD) FLOW_SDC_DIR=$(G125_SDC_DIR) FLOW_KEEP_PORT_BUFFERS=1 \
                    FLOW_MACRO_LEAF_DRIVE=8 FLOW_CLOCK_GATES=$(LP125)/clock_gates.txt FLOW_DECAP=1 FLOW_ECO_SETUP=0.1 \
                    FLOW_ECO_HOLD=0.02 FLOW_CHECK_GROWTH="placed 1.8" FLOW_SPARES=$(SP125)/spares.txt FLOW_CHAIN_ENDS=1 \
                    FLOW_CLOCK_ROUNDS=8 \
                    FLOW_RTL="$(LP125_RTL)" VIEWS=$(SP125_VIEWS) VIEWS_FINAL=$(SP125_BUILD)/6_final.odb \
                    VIEWS_RELEASED= SIGNOFF_CONFIG=$(SP125_CONFIG)

# The synthesized netlist is release 1.3's own, copied with its signature,
# so that the level's make finds it current.
.PHONY: sp125-src
sp125-src: lp125-src
	$(LP125_MAKE) flow-synth
	@mkdir -p $(SP125_BUILD)/synth
	rsync -a --exclude '*.new.*' $(LP125_BUILD)/synth/ $(SP125_BUILD)/synth/

# Any stage of the flow on release 1.4: make sp125-flow-place and so on.
sp125-%: sp125-src
	$(SP125_MAKE) $*

.PHONY: sp125-views sp125-handoff sp125-signoff-run sp125-signoff-record sp125-signoff-release

sp125-views: sp125-layout
	$(SP125_MAKE) views-only route-gds
	$(MAKE) --no-print-directory $(SP125_VIEWS)/spares.tsv $(SP125_VIEWS)/base_layers.txt

views: sp125-views

sp125-handoff: sp125-views
	@mkdir -p $(SP125_HANDOFF)
	cp $(addprefix $(SP125_VIEWS)/,$(G125_FILES) spares.tsv base_layers.txt) $(SP125_HANDOFF)/
	@cd $(SP125_HANDOFF) && sha256sum $(G125_FILES) spares.tsv base_layers.txt

sp125-signoff-run: $(if $(SIGNOFF_SOURCES_READY),,sp125-src)
	signoff run $(SP125_CONFIG) -j 5 --out $(SIGNOFF_OUT)/sp125

sp125-signoff-record: sp125-src
	signoff run $(SP125_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/sp125

sp125-signoff-release: sp125-src
	signoff run $(SP125_CONFIG) -j 8 --release --out $(SIGNOFF_OUT)/sp125-release

# ----------------------------------------------------------------------------
# Release 1.4 scripts
# ----------------------------------------------------------------------------

SP125_SCRIPTS  := sp125-check-routed sp125-check-spares sp125-check-spare-faults sp125-check-chain-end-fault sp125-check-gate-faults \
                  sp125-clock-report sp125-scan-flush sp125-xreset sp125-mux sp125-long sp125-inside \
                  sp125-integration sp125-lef-compare sp125-lef-compare-fault sp125-max-delay sp125-max-delay-fault \
                  sp125-power-compare sp125-power-compare-fault sp125-decap-tiles

.PHONY: sp125-signoff-scripts sp125-check-chain-end-fault $(SP125_SCRIPTS)

sp125-signoff-scripts:
	@failed=""; for script in $(SP125_SCRIPTS); do \
	  echo "=== $$script"; $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.4 scripts failed:$$failed"; exit 1; fi; echo "1.4 scripts passed"

# The floorplan, scan and clock gate check on the routed DEF, with the
# chain ends judged
sp125-check-routed: sp125-src
	$(SP125_MAKE) $(SP125_BUILD)/6_final.def
	CHECK_DEF=$(SP125_BUILD)/6_final.def CHECK_FLOW=flow CHECK_STAGE=routed CHECK_CHAIN_ENDS=1 \
	  $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' \
	  | tee $(SP125_BUILD)/check_floorplan_routed.txt
	@grep -q '^floorplan: [0-9]* passed, 0 failed' $(SP125_BUILD)/check_floorplan_routed.txt

# Placement, the floorplan and scan check with the chain ends, the spare
# check and its faults on the placed DEF, and the equivalence of the placed
# netlist, for continuous integration
.PHONY: sp125-ci
sp125-ci: sp125-src
	CHECK_CHAIN_ENDS=1 $(SP125_MAKE) flow-check flow-equiv
	$(MAKE) --no-print-directory sp125-check-spares sp125-check-spare-faults sp125-check-chain-end-fault \
	  SP125_SPARE_DEF=$(SP125_BUILD)/3_2_detail_place.def SP125_SPARE_STAGE=placed

# The spare check on the routed DEF
SP125_SPARE_DEF   ?= $(SP125_BUILD)/6_final.def
SP125_SPARE_STAGE ?= routed
SP125_SPARE_ENV  = CHECK_DEF=$(SP125_SPARE_DEF) SPARE_MIX=$(SP125)/spares.txt

sp125-check-spares: sp125-src
	$(SP125_MAKE) $(SP125_SPARE_DEF)
	$(SP125_SPARE_ENV) $(FLOW_VIEWER) -exit scripts/check_spares.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(SP125_BUILD)/check_spares.txt
	@grep -q '^spares: [0-9]* passed, 0 failed' $(SP125_BUILD)/check_spares.txt

# The same check must fail on a floating spare input, a resized spare
# register and a spare gate given a load, each under its own item.
sp125-check-spare-faults: sp125-src
	$(SP125_MAKE) $(SP125_SPARE_DEF)
	@for fault in floating_input:spare-inputs resized_register:spare-registers loaded_output:spare-outputs; do \
	  move=$${fault%%:*}; item=$${fault#*:}; \
	  $(SP125_SPARE_ENV) CHECK_MOVE=$$move $(FLOW_VIEWER) -exit scripts/check_spares.tcl \
	    > $(SP125_BUILD)/check_spares_$$move.txt 2>&1; \
	  grep "^FAIL $$item" $(SP125_BUILD)/check_spares_$$move.txt || exit 1; \
	  ! grep -q '^spares: [0-9]* passed, 0 failed' $(SP125_BUILD)/check_spares_$$move.txt || exit 1; \
	done; echo "spare check failed on each fault, as it must"

# The chain-end check on a chain begun on a sample clock flop must fail.
sp125-check-chain-end-fault: sp125-src
	$(SP125_MAKE) $(SP125_SPARE_DEF)
	CHECK_DEF=$(SP125_SPARE_DEF) CHECK_FLOW=flow CHECK_STAGE=$(SP125_SPARE_STAGE) CHECK_CHAIN_ENDS=1 CHECK_MOVE=chain_end_sample \
	  $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl > $(SP125_BUILD)/check_chain_end_fault.txt 2>&1; \
	  grep '^FAIL chain-ends' $(SP125_BUILD)/check_chain_end_fault.txt
	@! grep -q '^floorplan: [0-9]* passed, 0 failed' $(SP125_BUILD)/check_chain_end_fault.txt
	@echo "chain-end check failed on a chain begun on a sample clock flop, as it must"

# The spare table, which sign-off holds to handoff/1.4
$(SP125_VIEWS)/spares.tsv: $(SP125_BUILD)/6_final.def scripts/spare_table.tcl
	SPARE_DEF=$< SPARE_TABLE=$@ $(FLOW_VIEWER) -exit scripts/spare_table.tcl > $(SP125_BUILD)/spare_table.log 2>&1 \
	  || { tail -5 $(SP125_BUILD)/spare_table.log; exit 1; }

sp125-check-gate-faults: sp125-src
	$(SP125_MAKE) $(SP125_BUILD)/6_final.def
	$(MAKE) --no-print-directory lp125-check-gate-faults LP125_GATE_DEF=$(SP125_BUILD)/6_final.def LP125_GATE_STAGE=routed

sp125-clock-report: sp125-views
	$(SP125_MAKE) clock-report CLOCK_DB= CLOCK_DEF=$(SP125_BUILD)/6_final.def \
	  CLOCK_SPEF=$(SP125_VIEWS)/$(FLOW_TOP)_@CORNER@.spef CLOCK_OUT=$(SP125_BUILD)/clock_routed

sp125-scan-flush: sp125-views
	SCAN_BUILD=$(CURDIR)/$(SP125_BUILD)/scan tests/scan/run.sh $(SP125_VIEWS)/$(FLOW_TOP).v

# Release 1.4's source is release 1.3's, so the source's tests run on that
# copy, each in a folder of the level.
sp125-xreset: sp125-src
	XRESET_BUILD=$(CURDIR)/$(SP125_BUILD)/tb/xreset tools/fourstate.sh $(CURDIR)/$(LP125_SRC)/rtl

sp125-mux: sp125-src
	MUX_SOURCE=$(CURDIR)/$(LP125_SRC) MUX_BUILD=$(CURDIR)/$(SP125_BUILD)/tb/mux $(LP125_SRC)/tests/mux/run.sh

sp125-long: sp125-src
	LONG_BUILD=$(CURDIR)/$(SP125_BUILD)/tb/long $(LP125_SRC)/tests/long/run.sh

sp125-inside: sp125-src
	INSIDE_BUILD=$(CURDIR)/$(SP125_BUILD)/tb/inside $(LP125_SRC)/tests/inside/run.sh

sp125-integration: sp125-views
	INTEGRATION_BUILD=$(CURDIR)/$(SP125_BUILD)/integration INTEGRATION_DEF=$(CURDIR)/$(SP125_BUILD)/6_final.def \
	  INTEGRATION_SDC_DIR=$(G125_SDC_DIR) tests/integration/run.sh $(SP125_VIEWS) $(SIGNOFF_OUT)/sp125/parasitics

sp125-lef-compare: sp125-views
	$(ROUTE_PYTHON) scripts/lef_compare.py $(HANDOFF)/$(FLOW_TOP).lef $(SP125_VIEWS)/$(FLOW_TOP).lef

sp125-lef-compare-fault: sp125-views
	perl -pe 'if (!$$moved && $$in_pin && /^\s+RECT\s+[-0-9.]+/) { s/RECT\s+[-0-9.]+/RECT 1.000/; $$moved = 1 } $$in_pin = 1 if /^  PIN /' \
	  $(SP125_VIEWS)/$(FLOW_TOP).lef > $(SP125_BUILD)/moved_pin.lef
	@! $(ROUTE_PYTHON) scripts/lef_compare.py $(HANDOFF)/$(FLOW_TOP).lef $(SP125_BUILD)/moved_pin.lef > $(SP125_BUILD)/lef_fault.txt
	@grep '^lef compare' $(SP125_BUILD)/lef_fault.txt
	@grep -q 'FAIL, 1 lines differ' $(SP125_BUILD)/lef_fault.txt
	@echo "abstract comparison failed on the moved pin, as it must"

SP125_MAXDELAY_ENV = MAXDELAY_DB=$(SP125_BUILD)/6_final.odb MAXDELAY_SPEF=$(SP125_VIEWS)/$(FLOW_TOP)_slow.spef

sp125-max-delay: sp125-views
	@for mode in func_s func_w; do \
	  $(SP125_MAXDELAY_ENV) MAXDELAY_SDC=$(G125_SDC_DIR)/$$mode.sdc MAXDELAY_OUT=$(SP125_BUILD)/max_delay_$$mode.txt \
	    $(FLOW_PNR) -exit scripts/max_delay_report.tcl > $(SP125_BUILD)/max_delay_$$mode.log 2>&1; status=$$?; \
	  echo "$$mode"; cat $(SP125_BUILD)/max_delay_$$mode.txt; tail -1 $(SP125_BUILD)/max_delay_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

sp125-max-delay-fault: sp125-views
	@! $(SP125_MAXDELAY_ENV) MAXDELAY_BOUND=0.5 MAXDELAY_SDC=$(G125_SDC_DIR)/func_s.sdc MAXDELAY_OUT=$(SP125_BUILD)/max_delay_fault.txt \
	  $(FLOW_PNR) -exit scripts/max_delay_report.tcl > $(SP125_BUILD)/max_delay_fault.log 2>&1
	@grep -q 'max delay report: FAIL' $(SP125_BUILD)/max_delay_fault.log
	@echo "max delay report failed on bounds of 0.5 ns, as it must"

# Worst setup and hold slack of the scan ports in each mode at the slow and
# fast corners, for a level's routed layout (SCAN_PORTS_LEVEL=lp125 or
# sp125). A report with no pass bar.
SCAN_PORTS_LEVEL ?= sp125

.PHONY: scan-ports
scan-ports:
	@for mode in func_s func_w shift; do for corner in slow fast; do \
	  PORTS_DB=build/$(SCAN_PORTS_LEVEL)/6_final.odb PORTS_SPEF=build/$(SCAN_PORTS_LEVEL)/views/$(FLOW_TOP)_$$corner.spef \
	    PORTS_SDC=$(G125_SDC_DIR)/$$mode.sdc PORTS_CORNER=$$corner PORTS_OUT=build/$(SCAN_PORTS_LEVEL)/scan_ports_$${mode}_$$corner.txt \
	    $(FLOW_PNR) -exit scripts/scan_port_slack.tcl > build/$(SCAN_PORTS_LEVEL)/scan_ports_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 build/$(SCAN_PORTS_LEVEL)/scan_ports_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(foreach mode,func_s func_w shift,$(foreach corner,slow fast,build/$(SCAN_PORTS_LEVEL)/scan_ports_$(mode)_$(corner).txt)) \
	  | tee build/$(SCAN_PORTS_LEVEL)/scan_ports.txt

# Power over the steady window as for release 1.3. The window is found by
# the source's bench, which is release 1.3's, in the level's own folder.
.PHONY: sp125-power-window
sp125-power-window: sp125-views
	WINDOW_SOURCE=$(CURDIR)/$(LP125_SRC) WINDOW_BUILD=$(CURDIR)/$(SP125_BUILD)/tb/window tests/window/run.sh \
	  | tee $(SP125_BUILD)/window.txt; [ $${PIPESTATUS[0]} -eq 0 ] || exit 1
	from=$$(sed -n 's/^window: first egress sample at \([0-9]*\).*/\1/p' $(SP125_BUILD)/window.txt); \
	  scripts/power_window.sh $(SP125_CONFIG) $$from $(SIGNOFF_OUT)/sp125-power-window 3 && \
	  python3 scripts/power_split.py $(SIGNOFF_OUT)/sp125-power-window --output $(SP125_BUILD)/power_split_window.rst

sp125-power-compare: $(G125_WINDOW_REPORT) sp125-power-window
	python3 scripts/power_compare.py $(SIGNOFF_OUT)/g125-power-window/report.json \
	  $(SIGNOFF_OUT)/sp125-power-window/report.json $(LP125_WINDOW_SHARE)

sp125-power-compare-fault:
	@! python3 scripts/power_compare.py $(SIGNOFF_OUT)/g125-power-window/report.json \
	  $(SIGNOFF_OUT)/sp125-power-window/report.json 0.5 > $(SP125_BUILD)/power_compare_fault.txt
	@grep -q 'POWER COMPARE FAIL' $(SP125_BUILD)/power_compare_fault.txt
	@echo "power comparison failed against half of release 1.2's power, as it must"

sp125-decap-tiles: sp125-views
	python3 scripts/decap_capacitance.py $(CURDIR)/$(SP125_BUILD)/decap
	python3 scripts/decap_tiles.py --def $(SP125_BUILD)/6_final.def \
	  --power $(SIGNOFF_OUT)/sp125-power-window/power/instances.tsv \
	  --decap $(SP125_BUILD)/decap/decap_capacitance.tsv --out $(SP125_BUILD)/decap_tiles.txt

# ----------------------------------------------------------------------------
# Release 1.4 layout and base-layer record
# ----------------------------------------------------------------------------

# The routed 1.4 layout alone, without its views
.PHONY: sp125-layout
sp125-layout: sp125-src
	$(SP125_MAKE) $(SP125_BUILD)/6_final.def

# Base-layer records: each GDS layer's digest, and every cell's master, place
# and orientation
$(SP125_VIEWS)/base_layers.txt: $(SP125_BUILD)/6_final.gds $(SP125_BUILD)/6_final.def scripts/base_record.py
	@mkdir -p $(@D)
	$(ROUTE_PYTHON) scripts/base_record.py $(SP125_BUILD)/6_final.gds $(SP125_BUILD)/6_final.def $@




# ----------------------------------------------------------------------------
# Release 1.6: the grade's revision, laid out anew
# ----------------------------------------------------------------------------

# Release 1.6 is release 1.5's source (release 1.3's with the patches of
# mf125/) with the patches of rv125/, synthesized and laid out anew as
# release 1.4 was: spare clusters after the first global placement and every
# scan chain begun and ended on a sys_clk flop beside its ports. The copy is
# made again whenever a source or a patch changes.
RV125          := rv125
RV125_BUILD    := build/rv125
RV125_SRC      := $(RV125_BUILD)/src
RV125_PATCHES  := $(sort $(wildcard mf125/*.patch)) $(sort $(wildcard $(RV125)/*.patch))
RV125_CONFIG   := signoff/$(TOP)_125_lp_rv.toml
RV125_VIEWS    := $(RV125_BUILD)/views
RV125_HANDOFF  := handoff/1.6
RV125_SDC_DIR  := $(RV125)/constraints
RV125_RTL       = $(addprefix $(RV125_SRC)/,$(FLOW_RTL))
RV125_MAKE      = $(MAKE) --no-print-directory FLOW_BUILD=$(RV125_BUILD) FLOW_SDC_DIR=$(RV125_SDC_DIR) FLOW_KEEP_PORT_BUFFERS=1 \
                    FLOW_MACRO_LEAF_DRIVE=8 FLOW_CLOCK_GATES=$(LP125)/clock_gates.txt FLOW_DECAP=1 FLOW_ECO_SETUP=0.1 \
                    FLOW_ECO_HOLD=0.02 FLOW_CHECK_GROWTH="placed 1.8" FLOW_SPARES=$(RV125)/spares.txt FLOW_CHAIN_ENDS=1 \
                    FLOW_CLOCK_ROUNDS=8 FLOW_SYNC_DIRECT=1 \
                    FLOW_RTL="$(RV125_RTL)" VIEWS=$(RV125_VIEWS) VIEWS_FINAL=$(RV125_BUILD)/6_final.odb \
                    VIEWS_RELEASED= SIGNOFF_CONFIG=$(RV125_CONFIG)

.PHONY: rv125-src
rv125-src: $(RV125_BUILD)/src.done

$(RV125_BUILD)/src.sig: $(LP125_BUILD)/src.done flow-force
	$(call flow_signature,$(LP125_BUILD)/src.sig $(RV125_PATCHES),$(RV125_PATCHES))

$(RV125_BUILD)/src.done: $(RV125_BUILD)/src.sig
	rm -rf $(RV125_SRC) && mkdir -p $(RV125_SRC)
	cp -r $(LP125_SRC)/. $(RV125_SRC)/
	for patch in $(RV125_PATCHES); do patch -s -p1 -d $(RV125_SRC) < $$patch || exit 1; done
	@touch $@

# Any stage of the flow on release 1.6: make rv125-flow-place and so on.
rv125-%: rv125-src
	$(RV125_MAKE) $*

.PHONY: rv125-layout
rv125-layout: rv125-src
	$(RV125_MAKE) $(RV125_BUILD)/6_final.def

# The level's bench and faults
rv125-bench: rv125-src
	signoff run $(RV125_CONFIG) --only lock,design,bench,faults -j 8 --out $(SIGNOFF_OUT)/rv125-bench

.PHONY: rv125-views rv125-handoff rv125-signoff-run rv125-signoff-record rv125-signoff-release

rv125-views: rv125-layout
	$(RV125_MAKE) views-only route-gds
	$(MAKE) --no-print-directory $(RV125_VIEWS)/spares.tsv $(RV125_VIEWS)/base_layers.txt

views: rv125-views

rv125-handoff: rv125-views
	@mkdir -p $(RV125_HANDOFF)
	cp $(addprefix $(RV125_VIEWS)/,$(G125_FILES) spares.tsv base_layers.txt) $(RV125_HANDOFF)/
	@cd $(RV125_HANDOFF) && sha256sum $(G125_FILES) spares.tsv base_layers.txt

rv125-signoff-run: $(if $(SIGNOFF_SOURCES_READY),,rv125-src)
	signoff run $(RV125_CONFIG) -j 5 --out $(SIGNOFF_OUT)/rv125

rv125-signoff-record: rv125-src
	signoff run $(RV125_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/rv125

rv125-signoff-release: rv125-src
	signoff run $(RV125_CONFIG) -j 8 --release --out $(SIGNOFF_OUT)/rv125-release

# ----------------------------------------------------------------------------
# Release 1.6 scripts
# ----------------------------------------------------------------------------

RV125_SCRIPTS  := rv125-check-routed rv125-check-spares rv125-check-spare-faults rv125-check-chain-end-fault rv125-check-gate-faults \
                  rv125-clock-report rv125-scan-flush rv125-xreset rv125-mux rv125-long rv125-inside \
                  rv125-integration rv125-lef-compare rv125-lef-compare-fault rv125-max-delay rv125-max-delay-fault \
                  rv125-power-compare rv125-power-compare-fault rv125-decap-tiles

.PHONY: rv125-signoff-scripts rv125-check-chain-end-fault $(RV125_SCRIPTS)

rv125-signoff-scripts:
	@failed=""; for script in $(RV125_SCRIPTS); do \
	  echo "=== $$script"; $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.6 scripts failed:$$failed"; exit 1; fi; echo "1.6 scripts passed"

# The floorplan, scan and clock gate check on the routed DEF, with the
# chain ends judged
rv125-check-routed: rv125-src
	$(RV125_MAKE) $(RV125_BUILD)/6_final.def
	CHECK_DEF=$(RV125_BUILD)/6_final.def CHECK_FLOW=flow CHECK_STAGE=routed CHECK_CHAIN_ENDS=1 \
	  $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' \
	  | tee $(RV125_BUILD)/check_floorplan_routed.txt
	@grep -q '^floorplan: [0-9]* passed, 0 failed' $(RV125_BUILD)/check_floorplan_routed.txt

# The level's bench, placement, the floorplan and scan check with the chain
# ends, the spare check and its faults on the placed DEF, and the
# equivalence of the placed netlist, for continuous integration. The faults
# of the bench run in the whole sign-off.
.PHONY: rv125-ci rv125-bench
rv125-ci: rv125-src
	signoff run $(RV125_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/rv125-ci
	CHECK_CHAIN_ENDS=1 $(RV125_MAKE) flow-check flow-equiv
	$(MAKE) --no-print-directory rv125-check-spares rv125-check-spare-faults rv125-check-chain-end-fault \
	  RV125_SPARE_DEF=$(RV125_BUILD)/3_2_detail_place.def RV125_SPARE_STAGE=placed

# The spare check on the routed DEF
RV125_SPARE_DEF   ?= $(RV125_BUILD)/6_final.def
RV125_SPARE_STAGE ?= routed
RV125_SPARE_ENV  = CHECK_DEF=$(RV125_SPARE_DEF) SPARE_MIX=$(RV125)/spares.txt

rv125-check-spares: rv125-src
	$(RV125_MAKE) $(RV125_SPARE_DEF)
	$(RV125_SPARE_ENV) $(FLOW_VIEWER) -exit scripts/check_spares.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(RV125_BUILD)/check_spares.txt
	@grep -q '^spares: [0-9]* passed, 0 failed' $(RV125_BUILD)/check_spares.txt

# The same check must fail on a floating spare input, a resized spare
# register and a spare gate given a load, each under its own item.
rv125-check-spare-faults: rv125-src
	$(RV125_MAKE) $(RV125_SPARE_DEF)
	@for fault in floating_input:spare-inputs resized_register:spare-registers loaded_output:spare-outputs; do \
	  move=$${fault%%:*}; item=$${fault#*:}; \
	  $(RV125_SPARE_ENV) CHECK_MOVE=$$move $(FLOW_VIEWER) -exit scripts/check_spares.tcl \
	    > $(RV125_BUILD)/check_spares_$$move.txt 2>&1; \
	  grep "^FAIL $$item" $(RV125_BUILD)/check_spares_$$move.txt || exit 1; \
	  ! grep -q '^spares: [0-9]* passed, 0 failed' $(RV125_BUILD)/check_spares_$$move.txt || exit 1; \
	done; echo "spare check failed on each fault, as it must"

# The chain-end check on a chain begun on a sample clock flop must fail.
rv125-check-chain-end-fault: rv125-src
	$(RV125_MAKE) $(RV125_SPARE_DEF)
	CHECK_DEF=$(RV125_SPARE_DEF) CHECK_FLOW=flow CHECK_STAGE=$(RV125_SPARE_STAGE) CHECK_CHAIN_ENDS=1 CHECK_MOVE=chain_end_sample \
	  $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl > $(RV125_BUILD)/check_chain_end_fault.txt 2>&1; \
	  grep '^FAIL chain-ends' $(RV125_BUILD)/check_chain_end_fault.txt
	@! grep -q '^floorplan: [0-9]* passed, 0 failed' $(RV125_BUILD)/check_chain_end_fault.txt
	@echo "chain-end check failed on a chain begun on a sample clock flop, as it must"

# The spare table, which sign-off holds to handoff/1.6
$(RV125_VIEWS)/spares.tsv: $(RV125_BUILD)/6_final.def scripts/spare_table.tcl
	SPARE_DEF=$< SPARE_TABLE=$@ $(FLOW_VIEWER) -exit scripts/spare_table.tcl > $(RV125_BUILD)/spare_table.log 2>&1 \
	  || { tail -5 $(RV125_BUILD)/spare_table.log; exit 1; }

rv125-check-gate-faults: rv125-src
	$(RV125_MAKE) $(RV125_BUILD)/6_final.def
	$(MAKE) --no-print-directory lp125-check-gate-faults LP125_GATE_DEF=$(RV125_BUILD)/6_final.def LP125_GATE_STAGE=routed

rv125-clock-report: rv125-views
	$(RV125_MAKE) clock-report CLOCK_DB= CLOCK_DEF=$(RV125_BUILD)/6_final.def \
	  CLOCK_SPEF=$(RV125_VIEWS)/$(FLOW_TOP)_@CORNER@.spef CLOCK_OUT=$(RV125_BUILD)/clock_routed

rv125-scan-flush: rv125-views
	SCAN_BUILD=$(CURDIR)/$(RV125_BUILD)/scan tests/scan/run.sh $(RV125_VIEWS)/$(FLOW_TOP).v

# The source's own tests, each in a folder of the level
rv125-xreset: rv125-src
	XRESET_BUILD=$(CURDIR)/$(RV125_BUILD)/tb/xreset tools/fourstate.sh $(CURDIR)/$(RV125_SRC)/rtl

rv125-mux: rv125-src
	MUX_SOURCE=$(CURDIR)/$(RV125_SRC) MUX_BUILD=$(CURDIR)/$(RV125_BUILD)/tb/mux $(RV125_SRC)/tests/mux/run.sh

rv125-long: rv125-src
	LONG_BUILD=$(CURDIR)/$(RV125_BUILD)/tb/long $(RV125_SRC)/tests/long/run.sh

rv125-inside: rv125-src
	INSIDE_BUILD=$(CURDIR)/$(RV125_BUILD)/tb/inside $(RV125_SRC)/tests/inside/run.sh

rv125-integration: rv125-views
	INTEGRATION_BUILD=$(CURDIR)/$(RV125_BUILD)/integration INTEGRATION_DEF=$(CURDIR)/$(RV125_BUILD)/6_final.def \
	  INTEGRATION_SDC_DIR=$(RV125_SDC_DIR) tests/integration/run.sh $(RV125_VIEWS) $(SIGNOFF_OUT)/rv125/parasitics

rv125-lef-compare: rv125-views
	$(ROUTE_PYTHON) scripts/lef_compare.py $(HANDOFF)/$(FLOW_TOP).lef $(RV125_VIEWS)/$(FLOW_TOP).lef

rv125-lef-compare-fault: rv125-views
	perl -pe 'if (!$$moved && $$in_pin && /^\s+RECT\s+[-0-9.]+/) { s/RECT\s+[-0-9.]+/RECT 1.000/; $$moved = 1 } $$in_pin = 1 if /^  PIN /' \
	  $(RV125_VIEWS)/$(FLOW_TOP).lef > $(RV125_BUILD)/moved_pin.lef
	@! $(ROUTE_PYTHON) scripts/lef_compare.py $(HANDOFF)/$(FLOW_TOP).lef $(RV125_BUILD)/moved_pin.lef > $(RV125_BUILD)/lef_fault.txt
	@grep '^lef compare' $(RV125_BUILD)/lef_fault.txt
	@grep -q 'FAIL, 1 lines differ' $(RV125_BUILD)/lef_fault.txt
	@echo "abstract comparison failed on the moved pin, as it must"

RV125_MAXDELAY_ENV = MAXDELAY_DB=$(RV125_BUILD)/6_final.odb MAXDELAY_SPEF=$(RV125_VIEWS)/$(FLOW_TOP)_slow.spef

rv125-max-delay: rv125-views
	@for mode in func_s func_w; do \
	  $(RV125_MAXDELAY_ENV) MAXDELAY_SDC=$(RV125_SDC_DIR)/$$mode.sdc MAXDELAY_OUT=$(RV125_BUILD)/max_delay_$$mode.txt \
	    $(FLOW_PNR) -exit scripts/max_delay_report.tcl > $(RV125_BUILD)/max_delay_$$mode.log 2>&1; status=$$?; \
	  echo "$$mode"; cat $(RV125_BUILD)/max_delay_$$mode.txt; tail -1 $(RV125_BUILD)/max_delay_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

rv125-max-delay-fault: rv125-views
	@! $(RV125_MAXDELAY_ENV) MAXDELAY_BOUND=0.5 MAXDELAY_SDC=$(RV125_SDC_DIR)/func_s.sdc MAXDELAY_OUT=$(RV125_BUILD)/max_delay_fault.txt \
	  $(FLOW_PNR) -exit scripts/max_delay_report.tcl > $(RV125_BUILD)/max_delay_fault.log 2>&1
	@grep -q 'max delay report: FAIL' $(RV125_BUILD)/max_delay_fault.log
	@echo "max delay report failed on bounds of 0.5 ns, as it must"

# Power over the steady window as for release 1.3, the window found by the
# level's own bench
.PHONY: rv125-power-window
rv125-power-window: rv125-views
	WINDOW_SOURCE=$(CURDIR)/$(RV125_SRC) WINDOW_BUILD=$(CURDIR)/$(RV125_BUILD)/tb/window tests/window/run.sh \
	  | tee $(RV125_BUILD)/window.txt; [ $${PIPESTATUS[0]} -eq 0 ] || exit 1
	from=$$(sed -n 's/^window: first egress sample at \([0-9]*\).*/\1/p' $(RV125_BUILD)/window.txt); \
	  scripts/power_window.sh $(RV125_CONFIG) $$from $(SIGNOFF_OUT)/rv125-power-window 3 && \
	  python3 scripts/power_split.py $(SIGNOFF_OUT)/rv125-power-window --output $(RV125_BUILD)/power_split_window.rst

rv125-power-compare: $(G125_WINDOW_REPORT) rv125-power-window
	python3 scripts/power_compare.py $(SIGNOFF_OUT)/g125-power-window/report.json \
	  $(SIGNOFF_OUT)/rv125-power-window/report.json $(LP125_WINDOW_SHARE)

rv125-power-compare-fault:
	@! python3 scripts/power_compare.py $(SIGNOFF_OUT)/g125-power-window/report.json \
	  $(SIGNOFF_OUT)/rv125-power-window/report.json 0.5 > $(RV125_BUILD)/power_compare_fault.txt
	@grep -q 'POWER COMPARE FAIL' $(RV125_BUILD)/power_compare_fault.txt
	@echo "power comparison failed against half of release 1.2's power, as it must"

rv125-decap-tiles: rv125-views
	python3 scripts/decap_capacitance.py $(CURDIR)/$(RV125_BUILD)/decap
	python3 scripts/decap_tiles.py --def $(RV125_BUILD)/6_final.def \
	  --power $(SIGNOFF_OUT)/rv125-power-window/power/instances.tsv \
	  --decap $(RV125_BUILD)/decap/decap_capacitance.tsv --out $(RV125_BUILD)/decap_tiles.txt

$(RV125_VIEWS)/base_layers.txt: $(RV125_BUILD)/6_final.gds $(RV125_BUILD)/6_final.def scripts/base_record.py
	@mkdir -p $(@D)
	$(ROUTE_PYTHON) scripts/base_record.py $(RV125_BUILD)/6_final.gds $(RV125_BUILD)/6_final.def $@

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf build/flow build/signoff

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# The README's layout and congestion pictures, generated from the routed
# layout and reduced in colours.
doc/images/layout.png: $(FLOW_BUILD)/6_final_layout.png
	convert $< -colors 64 $@

doc/images/congestion.png: $(FLOW_BUILD)/5_1_congestion.png
	convert $< -colors 16 $@

# Release 1.4's picture spans the die, with each spare cluster boxed.
doc/images/layout_14.png: sp125-src
	$(SP125_MAKE) $(SP125_BUILD)/6_final.def
	PICTURE_DEF=$(SP125_BUILD)/6_final.def PICTURE_PNG=$(SP125_BUILD)/6_final_die.png PICTURE_DIE=1 QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -exit flow/picture.tcl > $(SP125_BUILD)/6_final_die.log 2>&1
	python3 scripts/spare_picture.py $(SP125_BUILD)/6_final.def $(SP125_BUILD)/6_final_die.png $(SP125_BUILD)/6_final_spares.png
	convert $(SP125_BUILD)/6_final_spares.png -colors 64 $@

# Release 1.6's picture spans the die, with each spare cluster boxed.
doc/images/layout_16.png: rv125-layout
	PICTURE_DEF=$(RV125_BUILD)/6_final.def PICTURE_PNG=$(RV125_BUILD)/6_final_die.png PICTURE_DIE=1 QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -exit flow/picture.tcl > $(RV125_BUILD)/6_final_die.log 2>&1
	python3 scripts/spare_picture.py $(RV125_BUILD)/6_final.def $(RV125_BUILD)/6_final_die.png $(RV125_BUILD)/6_final_spares.png
	convert $(RV125_BUILD)/6_final_spares.png -colors 64 $@

doc/images/layout_13.png: lp125-src
	$(LP125_MAKE) $(LP125_BUILD)/6_final_layout.png
	convert $(LP125_BUILD)/6_final_layout.png -colors 64 $@
