# ============================================================================
# release.mk    Release 1.5 and the metal-only trial, out of the build
# ============================================================================

# Release 1.6 is laid out anew and needs neither the metal-only stage nor
# release 1.5's layout, so this part left the Makefile. It runs as part of
# the Makefile of commit fdc3e84, where release 1.5 was built and signed off.
# ----------------------------------------------------------------------------
# Metal-only change trial on release 1.4
# ----------------------------------------------------------------------------

# A trial change in sp125/trial/, made on a copy of the routed 1.4 layout in
# the metal and via layers alone and never released. Its sign-off keeps the
# base layers of 1.4 and runs every check that does not rest on the bench,
# and the bench. The run with drc and lvs must never go beside another
# sign-off's design rule check.
METAL_CONFIG := signoff/$(TOP)_125_lp_spare_trial.toml
METAL_CHECKS := lock,design,bench,equiv,rtl,structure,crossings,constrained,slack,electrical,clocks,antenna,routing,frozen

include tools/metal.mk

.PHONY: metal-bench metal-check metal-signoff-run
metal-bench: metal-src
	signoff run $(METAL_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/sp125-trial-bench

metal-check: metal-gds
	signoff run $(METAL_CONFIG) --only $(METAL_CHECKS) -j 4 --out $(SIGNOFF_OUT)/sp125-trial

metal-signoff-run: metal-gds
	signoff run $(METAL_CONFIG) --only $(METAL_CHECKS),drc,lvs -j 4 --out $(SIGNOFF_OUT)/sp125-trial

# ----------------------------------------------------------------------------
# Release 1.5: the first metal-only revision of the grade
# ----------------------------------------------------------------------------

# Release 1.5 is the patches of mf125/ on release 1.3's source, made on a copy
# of the routed 1.4 layout in the metal and via layers alone by the stage of
# the trial, in build/mf125.
MF125          := mf125
MF125_BUILD    := build/mf125
MF125_SRC      := $(MF125_BUILD)/src
MF125_CONFIG   := signoff/$(TOP)_125_lp_mf.toml
MF125_VIEWS    := $(MF125_BUILD)/views
MF125_HANDOFF  := handoff/1.5
MF125_MAKE      = $(MAKE) --no-print-directory METAL=$(MF125) METAL_BUILD=$(MF125_BUILD)

.PHONY: mf125-src mf125-synth mf125-patch mf125-equiv mf125-route mf125-gds mf125-fault
mf125-src mf125-synth mf125-patch mf125-equiv mf125-route mf125-gds mf125-fault: mf125-%:
	$(MF125_MAKE) metal-$*

# The stage starts from 1.4's routed layout, made once in this make's graph
# before 1.4's views and 1.5's stage, which may run side by side.
mf125-patch mf125-equiv mf125-route mf125-gds mf125-fault: sp125-layout


# The estimate of the change: the cone step with the trial's rules (changed
# registers by random words, no moves), and with every counter bit named
ifneq ($(wildcard scripts/metal_patch.py),)
MF125_ESTIMATE := $(MF125_BUILD)/estimate
.PHONY: mf125-estimate
mf125-estimate: mf125-synth
	$(MF125_MAKE) $(MF125_BUILD)/start/$(FLOW_TOP).v
	@mkdir -p $(MF125_ESTIMATE)
	python3 scripts/metal_patch.py cones $(MF125_BUILD)/synth/$(FLOW_TOP).v $(MF125_BUILD)/start/$(FLOW_TOP).v \
	  $(METAL_CELL_LIB) $(MF125_ESTIMATE)/random $(METAL_LEFS) > $(MF125_ESTIMATE)/random.log
	python3 scripts/metal_patch.py cones $(MF125_BUILD)/synth/$(FLOW_TOP).v $(MF125_BUILD)/start/$(FLOW_TOP).v \
	  $(METAL_CELL_LIB) $(MF125_ESTIMATE)/named $(METAL_LEFS) \
	  --registers 'u_read_path\.(ecc_corrected|ecc_uncorrectable|stray_beat)_count|u_regfile\.axi_rdata\[(29|30|31)\]' \
	  > $(MF125_ESTIMATE)/named.log
	@grep -h 'metal_patch: [0-9]' $(MF125_ESTIMATE)/random.log $(MF125_ESTIMATE)/named.log
endif

# ----------------------------------------------------------------------------
# Release 1.5 views, sign-off and scripts
# ----------------------------------------------------------------------------

# The views are those of the metal-only database, made as 1.4's are. The
# hand-off SDCs keep 1.4's reference pins.
MF125_VIEWS_MAKE = $(MAKE) --no-print-directory FLOW_SDC_DIR=$(G125_SDC_DIR) VIEWS=$(MF125_VIEWS) \
                     VIEWS_FINAL=$(MF125_BUILD)/6_final.odb VIEWS_RELEASED=$(SP125_HANDOFF)

.PHONY: mf125-views mf125-handoff mf125-bench mf125-signoff-run mf125-signoff-record mf125-signoff-release
mf125-views: mf125-gds
	$(MF125_VIEWS_MAKE) views-only
	$(MAKE) --no-print-directory $(MF125_VIEWS)/spares.tsv $(MF125_VIEWS)/base_layers.txt

views: mf125-views

# The spare table of 1.5 shows each spare's use.
$(MF125_VIEWS)/spares.tsv: $(MF125_BUILD)/6_final.def scripts/spare_table.tcl
	SPARE_USE=1 SPARE_DEF=$< SPARE_TABLE=$@ $(FLOW_VIEWER) -exit scripts/spare_table.tcl > $(MF125_BUILD)/spare_table.log 2>&1 \
	  || { tail -5 $(MF125_BUILD)/spare_table.log; exit 1; }

# Base-layer records: each GDS layer's digest, and every cell's master, place
# and orientation
$(MF125_VIEWS)/base_layers.txt: $(MF125_BUILD)/6_final.gds $(MF125_BUILD)/6_final.def scripts/base_record.py
	@mkdir -p $(@D)
	$(ROUTE_PYTHON) scripts/base_record.py $(MF125_BUILD)/6_final.gds $(MF125_BUILD)/6_final.def $@

# The masks that a chip with the 1.4 base masks orders for 1.5
.PHONY: mf125-masks mf125-masks-fault
mf125-masks: $(MF125_VIEWS)/base_layers.txt
	$(ROUTE_PYTHON) scripts/base_compare.py $(SP125_HANDOFF)/base_layers.txt $(MF125_VIEWS)/base_layers.txt \
	  | tee $(MF125_BUILD)/masks.txt; exit $${PIPESTATUS[0]}

mf125-handoff: mf125-views
	@mkdir -p $(MF125_HANDOFF)
	cp $(addprefix $(MF125_VIEWS)/,$(G125_FILES) spares.tsv base_layers.txt) $(MF125_HANDOFF)/
	@cd $(MF125_HANDOFF) && sha256sum $(G125_FILES) spares.tsv base_layers.txt

mf125-bench: mf125-src
	signoff run $(MF125_CONFIG) --only lock,design,bench,faults -j 8 --out $(SIGNOFF_OUT)/mf125-bench

# The revision's bench, for continuous integration. Its faults and the
# metal-only stage, which starts from the routed 1.4 layout, run in the
# whole sign-off.
.PHONY: mf125-ci
mf125-ci: mf125-src
	signoff run $(MF125_CONFIG) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/mf125-ci

mf125-signoff-run: $(if $(SIGNOFF_SOURCES_READY),,mf125-views)
	signoff run $(MF125_CONFIG) -j 5 --out $(SIGNOFF_OUT)/mf125

mf125-signoff-record: mf125-views
	signoff run $(MF125_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/mf125

mf125-signoff-release: mf125-views
	signoff run $(MF125_CONFIG) -j 8 --release --out $(SIGNOFF_OUT)/mf125-release

# Every script of release 1.4 runs on 1.5, with the spare check of 1.5's own
# rules in place of 1.4's.
MF125_SCRIPTS  := mf125-check-routed mf125-check-spares mf125-check-spare-faults mf125-check-chain-end-fault \
                  mf125-check-gate-faults mf125-clock-report mf125-scan-flush mf125-xreset mf125-mux mf125-long \
                  mf125-inside mf125-integration mf125-lef-compare mf125-lef-compare-fault mf125-max-delay \
                  mf125-max-delay-fault mf125-power-compare mf125-power-compare-fault mf125-decap-tiles mf125-masks \
                  mf125-masks-fault

.PHONY: mf125-signoff-scripts $(MF125_SCRIPTS)

mf125-signoff-scripts:
	@failed=""; for script in $(MF125_SCRIPTS); do \
	  echo "=== $$script"; $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "1.5 scripts failed:$$failed"; exit 1; fi; echo "1.5 scripts passed"

mf125-check-routed: mf125-route
	CHECK_DEF=$(MF125_BUILD)/6_final.def CHECK_FLOW=flow CHECK_STAGE=routed CHECK_CHAIN_ENDS=1 \
	  $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' \
	  | tee $(MF125_BUILD)/check_floorplan_routed.txt
	@grep -q '^floorplan: [0-9]* passed, 0 failed' $(MF125_BUILD)/check_floorplan_routed.txt

# The spare check of 1.5: a taken spare drives a load, a free one none and
# sits on its ties, and the taken ones are those of the change list.
MF125_SPARE_ENV = CHECK_DEF=$(MF125_BUILD)/6_final.def SPARE_MIX=$(SP125)/spares.txt \
                  SPARE_TAKEN=$(MF125_BUILD)/metal_spares.txt

mf125-check-spares: mf125-route
	$(MF125_SPARE_ENV) $(FLOW_VIEWER) -exit scripts/check_spare_use.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' | tee $(MF125_BUILD)/check_spares.txt
	@grep -q '^spare use: [0-9]* passed, 0 failed' $(MF125_BUILD)/check_spares.txt

# The same check must fail on a free spare wired off its tie and on a taken spare
# whose load is taken away.
mf125-check-spare-faults: mf125-route
	@for fault in free_wired:free-spares taken_unloaded:taken-spares; do \
	  move=$${fault%%:*}; item=$${fault#*:}; \
	  $(MF125_SPARE_ENV) CHECK_MOVE=$$move $(FLOW_VIEWER) -exit scripts/check_spare_use.tcl \
	    > $(MF125_BUILD)/check_spares_$$move.txt 2>&1; \
	  grep "^FAIL $$item" $(MF125_BUILD)/check_spares_$$move.txt || exit 1; \
	  ! grep -q '^spare use: [0-9]* passed, 0 failed' $(MF125_BUILD)/check_spares_$$move.txt || exit 1; \
	done; echo "spare use check failed on each fault, as it must"

mf125-check-chain-end-fault: mf125-route
	CHECK_DEF=$(MF125_BUILD)/6_final.def CHECK_FLOW=flow CHECK_STAGE=routed CHECK_CHAIN_ENDS=1 CHECK_MOVE=chain_end_sample \
	  $(FLOW_VIEWER) -exit scripts/check_floorplan.tcl > $(MF125_BUILD)/check_chain_end_fault.txt 2>&1; \
	  grep '^FAIL chain-ends' $(MF125_BUILD)/check_chain_end_fault.txt
	@! grep -q '^floorplan: [0-9]* passed, 0 failed' $(MF125_BUILD)/check_chain_end_fault.txt
	@echo "chain-end check failed on a chain begun on a sample clock flop, as it must"

mf125-check-gate-faults: mf125-route
	$(MAKE) --no-print-directory lp125-check-gate-faults LP125_GATE_DEF=$(MF125_BUILD)/6_final.def LP125_GATE_STAGE=routed

mf125-clock-report: mf125-views
	$(MAKE) --no-print-directory clock-report CLOCK_DB= CLOCK_DEF=$(MF125_BUILD)/6_final.def \
	  CLOCK_SPEF=$(MF125_VIEWS)/$(FLOW_TOP)_@CORNER@.spef CLOCK_OUT=$(MF125_BUILD)/clock_routed

mf125-scan-flush: mf125-views
	SCAN_BUILD=$(CURDIR)/$(MF125_BUILD)/scan tests/scan/run.sh $(MF125_VIEWS)/$(FLOW_TOP).v

mf125-xreset: mf125-src
	XRESET_BUILD=$(CURDIR)/$(MF125_BUILD)/tb/xreset tools/fourstate.sh $(CURDIR)/$(MF125_SRC)/rtl

mf125-mux: mf125-src
	MUX_SOURCE=$(CURDIR)/$(MF125_SRC) MUX_BUILD=$(CURDIR)/$(MF125_BUILD)/tb/mux $(MF125_SRC)/tests/mux/run.sh

mf125-long: mf125-src
	LONG_BUILD=$(CURDIR)/$(MF125_BUILD)/tb/long $(MF125_SRC)/tests/long/run.sh

mf125-inside: mf125-src
	INSIDE_BUILD=$(CURDIR)/$(MF125_BUILD)/tb/inside $(MF125_SRC)/tests/inside/run.sh

# The trial integration compares with the sign-off's parasitics, which must
# be there.
mf125-integration: mf125-views
	@test -d $(SIGNOFF_OUT)/mf125/parasitics || { echo "integration: no sign-off parasitics in $(SIGNOFF_OUT)/mf125"; exit 1; }
	INTEGRATION_BUILD=$(CURDIR)/$(MF125_BUILD)/integration INTEGRATION_DEF=$(CURDIR)/$(MF125_BUILD)/6_final.def \
	  INTEGRATION_SDC_DIR=$(G125_SDC_DIR) tests/integration/run.sh $(MF125_VIEWS) $(SIGNOFF_OUT)/mf125/parasitics

mf125-lef-compare: mf125-views
	$(ROUTE_PYTHON) scripts/lef_compare.py $(HANDOFF)/$(FLOW_TOP).lef $(MF125_VIEWS)/$(FLOW_TOP).lef

mf125-lef-compare-fault: mf125-views
	perl -pe 'if (!$$moved && $$in_pin && /^\s+RECT\s+[-0-9.]+/) { s/RECT\s+[-0-9.]+/RECT 1.000/; $$moved = 1 } $$in_pin = 1 if /^  PIN /' \
	  $(MF125_VIEWS)/$(FLOW_TOP).lef > $(MF125_BUILD)/moved_pin.lef
	@! $(ROUTE_PYTHON) scripts/lef_compare.py $(HANDOFF)/$(FLOW_TOP).lef $(MF125_BUILD)/moved_pin.lef > $(MF125_BUILD)/lef_fault.txt
	@grep '^lef compare' $(MF125_BUILD)/lef_fault.txt
	@grep -q 'FAIL, 1 lines differ' $(MF125_BUILD)/lef_fault.txt
	@echo "abstract comparison failed on the moved pin, as it must"

MF125_MAXDELAY_ENV = MAXDELAY_DB=$(MF125_BUILD)/6_final.odb MAXDELAY_SPEF=$(MF125_VIEWS)/$(FLOW_TOP)_slow.spef

mf125-max-delay: mf125-views
	@for mode in func_s func_w; do \
	  $(MF125_MAXDELAY_ENV) MAXDELAY_SDC=$(G125_SDC_DIR)/$$mode.sdc MAXDELAY_OUT=$(MF125_BUILD)/max_delay_$$mode.txt \
	    $(FLOW_PNR) -exit scripts/max_delay_report.tcl > $(MF125_BUILD)/max_delay_$$mode.log 2>&1; status=$$?; \
	  echo "$$mode"; cat $(MF125_BUILD)/max_delay_$$mode.txt; tail -1 $(MF125_BUILD)/max_delay_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

mf125-max-delay-fault: mf125-views
	@! $(MF125_MAXDELAY_ENV) MAXDELAY_BOUND=0.5 MAXDELAY_SDC=$(G125_SDC_DIR)/func_s.sdc MAXDELAY_OUT=$(MF125_BUILD)/max_delay_fault.txt \
	  $(FLOW_PNR) -exit scripts/max_delay_report.tcl > $(MF125_BUILD)/max_delay_fault.log 2>&1
	@grep -q 'max delay report: FAIL' $(MF125_BUILD)/max_delay_fault.log
	@echo "max delay report failed on bounds of 0.5 ns, as it must"

# Power over the steady window, found by 1.5's own bench
.PHONY: mf125-power-window
mf125-power-window: mf125-views
	WINDOW_SOURCE=$(CURDIR)/$(MF125_SRC) WINDOW_BUILD=$(CURDIR)/$(MF125_BUILD)/tb/window tests/window/run.sh \
	  | tee $(MF125_BUILD)/window.txt; [ $${PIPESTATUS[0]} -eq 0 ] || exit 1
	from=$$(sed -n 's/^window: first egress sample at \([0-9]*\).*/\1/p' $(MF125_BUILD)/window.txt); \
	  scripts/power_window.sh $(MF125_CONFIG) $$from $(SIGNOFF_OUT)/mf125-power-window 3 && \
	  python3 scripts/power_split.py $(SIGNOFF_OUT)/mf125-power-window --output $(MF125_BUILD)/power_split_window.rst

mf125-power-compare: $(G125_WINDOW_REPORT) mf125-power-window
	python3 scripts/power_compare.py $(SIGNOFF_OUT)/g125-power-window/report.json \
	  $(SIGNOFF_OUT)/mf125-power-window/report.json $(LP125_WINDOW_SHARE)

mf125-power-compare-fault:
	@! python3 scripts/power_compare.py $(SIGNOFF_OUT)/g125-power-window/report.json \
	  $(SIGNOFF_OUT)/mf125-power-window/report.json 0.5 > $(MF125_BUILD)/power_compare_fault.txt
	@grep -q 'POWER COMPARE FAIL' $(MF125_BUILD)/power_compare_fault.txt
	@echo "power comparison failed against half of release 1.2's power, as it must"

mf125-decap-tiles: mf125-views
	python3 scripts/decap_capacitance.py $(CURDIR)/$(MF125_BUILD)/decap
	python3 scripts/decap_tiles.py --def $(MF125_BUILD)/6_final.def \
	  --power $(SIGNOFF_OUT)/mf125-power-window/power/instances.tsv \
	  --decap $(MF125_BUILD)/decap/decap_capacitance.tsv --out $(MF125_BUILD)/decap_tiles.txt

# The mask list must fail against a 1.4 record whose Activ digest differs.
mf125-masks-fault: $(MF125_VIEWS)/base_layers.txt
	sed -E 's/^(layer +1\/0 .* )[0-9a-f]{64}$$/\1'"$$(printf '0%.0s' $$(seq 64))"'/' $(SP125_HANDOFF)/base_layers.txt \
	  > $(MF125_BUILD)/base_layers_fault.txt
	@! cmp -s $(SP125_HANDOFF)/base_layers.txt $(MF125_BUILD)/base_layers_fault.txt
	@! $(ROUTE_PYTHON) scripts/base_compare.py $(MF125_BUILD)/base_layers_fault.txt $(MF125_VIEWS)/base_layers.txt \
	  > $(MF125_BUILD)/masks_fault.txt
	@grep 'Activ' $(MF125_BUILD)/masks_fault.txt
	@grep -q 'base_compare: FAIL' $(MF125_BUILD)/masks_fault.txt
	@echo "mask list failed on a changed Activ digest, as it must"

# Release 1.5's picture spans the die, with each spare cluster boxed and each
# spare that the revision takes marked.
doc/images/layout_15.png: mf125-views
	PICTURE_DEF=$(MF125_BUILD)/6_final.def PICTURE_PNG=$(MF125_BUILD)/6_final_die.png PICTURE_DIE=1 QT_QPA_PLATFORM=offscreen \
	  $(FLOW_VIEWER) -exit flow/picture.tcl > $(MF125_BUILD)/6_final_die.log 2>&1
	python3 scripts/spare_picture.py $(MF125_BUILD)/6_final.def $(MF125_BUILD)/6_final_die.png $(MF125_BUILD)/6_final_spares.png \
	  $(MF125_VIEWS)/spares.tsv
	convert $(MF125_BUILD)/6_final_spares.png -colors 64 $@
