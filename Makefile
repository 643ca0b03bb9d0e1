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

.PHONY: all ci bench early model mux xreset long signoff clean

all: flow-place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench flow-ci early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bench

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
# Housekeeping
# ----------------------------------------------------------------------------

clean:
	rm -rf build/flow build/signoff

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# The README's picture is generated from the placed layout and reduced.
doc/images/placed.png: $(FLOW_BUILD)/3_2_detail_place.png
	convert $< -resize 700x -colors 64 $@
