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

.PHONY: all ci bench early model mux xreset long scan-flush integration clock-report-routed signoff signoff-run signoff-scripts clean

all: flow-place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench flow-ci early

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

signoff: route views
	$(MAKE) -k signoff-run signoff-scripts

signoff-run:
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
	tests/integration/run.sh $(VIEWS) $(wildcard $(SIGNOFF_OUT)/full/parasitics)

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
