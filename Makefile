# cpcal layout flow

include tools/tools.mk

BUILD ?= build
LAGS ?= 2
export BUILD

# Revision: the base, or the final drop (its sources patched from eco/ and
# its floorplan taken from the base's)
REVISION ?= base
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
GRADE_SETTINGS :=
ifeq ($(REVISION),drop)
DESIGN := eco/design.json
FLOORPLAN_SCRIPT := flow/drop_start.tcl
FLOORPLAN_BASE := build/floorplan/cpcal.def
SIGNOFF_CONFIG := signoff/cpcal_drop.toml
CHECK_FLAGS := --band 52 57 --base build/floorplan/cpcal.def
else ifeq ($(REVISION),eco)
# Revision 3: the drop's sources with eco/metal/'s patches, laid out from
# synthesis in the base's floorplan as the drop is
DESIGN := eco/metal/design.json
FLOORPLAN_SCRIPT := flow/drop_start.tcl
FLOORPLAN_BASE := build/floorplan/cpcal.def
SIGNOFF_CONFIG := signoff/cpcal_drop_eco.toml
CHECK_FLAGS := --band 52 57 --base build/floorplan/cpcal.def
else ifeq ($(REVISION),fast)
# The 160 MHz speed grade: revision 3's sources, laid out anew from
# synthesis in the base's floorplan, with the grade's constraints and
# settings file (flow/config.tcl reads GRADE_SETTINGS)
DESIGN := eco/fast/design.json
FLOORPLAN_SCRIPT := flow/drop_start.tcl
FLOORPLAN_BASE := build/floorplan/cpcal.def
SIGNOFF_CONFIG := signoff/cpcal_fast.toml
CHECK_FLAGS := --band 52 60 --base build/floorplan/cpcal.def
FUNC_SDC := constraints/fast/func.sdc
SHIFT_SDC := constraints/fast/shift.sdc
GRADE_SETTINGS := flow/fast.tcl
else
DESIGN := design.json
FLOORPLAN_SCRIPT := flow/floorplan.tcl
FLOORPLAN_BASE :=
SIGNOFF_CONFIG := signoff/cpcal.toml
CHECK_FLAGS :=
endif
export GRADE_SETTINGS

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
STAGES := floorplan scan pdn gpl stitch place cts route eco final

.PHONY: synth $(STAGES) gds views flow-ci picture check FORCE

synth: $(BUILD)/synth/cpcal.v
floorplan: $(BUILD)/floorplan/cpcal.odb
scan: $(BUILD)/scan/cpcal.odb
pdn: $(BUILD)/pdn/cpcal.odb
gpl: $(BUILD)/gpl/cpcal.odb
stitch: $(BUILD)/stitch/cpcal.odb
place: $(BUILD)/place/cpcal.odb
cts: $(BUILD)/cts/cpcal.odb
route: $(BUILD)/route/cpcal.odb
eco: $(BUILD)/eco/cpcal.odb
final: $(BUILD)/final/cpcal.odb
gds: $(BUILD)/final/cpcal.gds
flow-ci: gpl

# A stage reruns only when the hash of its inputs changes; the stamp is
# rewritten only then, so its date follows content, not file times.
define stamp
	@mkdir -p $(@D)
	@{ echo "LAGS=$(LAGS)"; sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

$(BUILD)/synth/inputs: $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(BUILD)/synth/cpcal.v: $(BUILD)/synth/inputs
	$(SYNTH) $(BUILD)/synth $(LAGS) $(FUNC_SDC) $(THREADS) $(RTL) > $(BUILD)/synth/synth.log 2>&1

$(BUILD)/floorplan/inputs: $(BUILD)/synth/cpcal.v $(FLOORPLAN_SCRIPT) flow/config.tcl $(GRADE_SETTINGS) tools/tools.mk $(FLOORPLAN_BASE) FORCE
	$(stamp)
$(BUILD)/scan/inputs: $(BUILD)/floorplan/cpcal.odb flow/scan_swap.tcl flow/config.tcl $(GRADE_SETTINGS) tools/tools.mk FORCE
	$(stamp)
$(BUILD)/pdn/inputs: $(BUILD)/scan/cpcal.odb flow/pdn.tcl flow/config.tcl $(GRADE_SETTINGS) tools/tools.mk FORCE
	$(stamp)
$(BUILD)/gpl/inputs: $(BUILD)/pdn/cpcal.odb flow/gpl.tcl flow/spares.tcl flow/config.tcl $(GRADE_SETTINGS) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)
$(BUILD)/stitch/inputs: $(BUILD)/gpl/cpcal.odb flow/scan_stitch.tcl flow/config.tcl $(GRADE_SETTINGS) tools/tools.mk FORCE
	$(stamp)
$(BUILD)/place/inputs: $(BUILD)/stitch/cpcal.odb flow/place.tcl flow/reset_tree.tcl flow/config.tcl $(GRADE_SETTINGS) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)
$(BUILD)/cts/inputs: $(BUILD)/place/cpcal.odb flow/cts.tcl flow/config.tcl $(GRADE_SETTINGS) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)
$(BUILD)/route/inputs: $(BUILD)/cts/cpcal.odb flow/route.tcl flow/decap.tcl flow/config.tcl $(GRADE_SETTINGS) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)
$(BUILD)/eco/inputs: $(BUILD)/route/cpcal.odb flow/eco.tcl flow/config.tcl $(GRADE_SETTINGS) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)
$(BUILD)/final/inputs: $(BUILD)/eco/cpcal.odb flow/fill.tcl flow/config.tcl $(GRADE_SETTINGS) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/floorplan/cpcal.odb: $(BUILD)/floorplan/inputs
	$(LAYOUT) $(FLOORPLAN_SCRIPT) > $(BUILD)/floorplan/floorplan.log 2>&1
$(BUILD)/scan/cpcal.odb: $(BUILD)/scan/inputs
	$(LAYOUT) flow/scan_swap.tcl > $(BUILD)/scan/scan.log 2>&1
$(BUILD)/pdn/cpcal.odb: $(BUILD)/pdn/inputs
	$(LAYOUT) flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1
$(BUILD)/gpl/cpcal.odb: $(BUILD)/gpl/inputs
	$(LAYOUT) flow/gpl.tcl > $(BUILD)/gpl/gpl.log 2>&1
$(BUILD)/stitch/cpcal.odb: $(BUILD)/stitch/inputs
	$(LAYOUT) flow/scan_stitch.tcl > $(BUILD)/stitch/stitch.log 2>&1
$(BUILD)/place/cpcal.odb: $(BUILD)/place/inputs
	$(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1
$(BUILD)/cts/cpcal.odb: $(BUILD)/cts/inputs
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1
$(BUILD)/route/cpcal.odb: $(BUILD)/route/inputs
	$(LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1
$(BUILD)/eco/cpcal.odb: $(BUILD)/eco/inputs
	$(LAYOUT) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1
$(BUILD)/final/cpcal.odb: $(BUILD)/final/inputs
	$(LAYOUT) flow/fill.tcl > $(BUILD)/final/fill.log 2>&1

# Stream the final DEF with the cells' own layouts
$(BUILD)/final/stream.gds: $(BUILD)/final/cpcal.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(BUILD)/final/cpcal.def -rd views=$(BUILD)/final/stream.txt \
		-rd out=$@ > $(BUILD)/final/gds.log 2>&1

# Add Activ and metal fill for the density rules
$(BUILD)/final/cpcal.gds: $(BUILD)/final/stream.gds flow/density_fill.py
	klayout -zz -r flow/density_fill.py -rd input=$< -rd output=$@ -rd threads=$(THREADS) \
		> $(BUILD)/final/fill_density.log 2>&1 || { tail -n 5 $(BUILD)/final/fill_density.log; false; }

# Hand-off views: each corner's timing model in a session of its own
VIEWS := $(BUILD)/views
CORNERS := slow typ fast
.PHONY: revision-views
revision-views: $(VIEWS)/cpcal.gds $(VIEWS)/cpcal.lef $(foreach corner,$(CORNERS),$(VIEWS)/cpcal_$(corner).lib)

# Both revisions' views, with the drop's pins held to the base's
ifeq ($(REVISION),drop)
views: revision-views
else ifneq ($(filter eco fast,$(REVISION)),)
views: revision-views
	python3 flow/compare_pins.py build/views/cpcal.lef $(VIEWS)/cpcal.lef
else
views: revision-views drop-revision-views eco-views
	python3 flow/compare_pins.py $(VIEWS)/cpcal.lef build/drop/views/cpcal.lef
	$(MAKE) --no-print-directory fast-views
endif

$(VIEWS)/cpcal.gds: $(BUILD)/final/cpcal.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/cpcal.lef: $(BUILD)/final/cpcal.odb flow/abstract.tcl flow/lef_cutouts.py flow/config.tcl $(GRADE_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(@D)
	$(LAYOUT) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1
	klayout -zz -r flow/lef_cutouts.py -rd lef=$@
$(VIEWS)/cpcal_%.lib: $(BUILD)/final/cpcal.odb flow/views.tcl flow/config.tcl $(GRADE_SETTINGS) $(FUNC_SDC)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1

picture: place
	$(PICTURE) flow/picture.tcl

check: place
	python3 flow/check_floorplan.py $(BUILD)/place/cpcal.def flow/config.tcl $(CHECK_FLAGS)

# ---------------------------------------------------------------------------
# Checks: landing check, equivalence, scan and X simulations, sign-off

include tools/checks.mk

.PHONY: ci equiv scan-sim xcheck xcheck-rtl xcheck-netlist signoff early

# Rerun the checked stages when the checks change
$(BUILD)/gpl/inputs $(BUILD)/place/inputs: flow/checks.tcl

# Write a stage's netlist from its database, whole and without scan outputs
$(BUILD)/netlist/place.v $(BUILD)/netlist/place_functional.v &: $(BUILD)/place/cpcal.odb flow/netlist.tcl
	@mkdir -p $(BUILD)/netlist
	STAGE=place $(LAYOUT) flow/netlist.tcl > $(BUILD)/netlist/place.log 2>&1
$(BUILD)/netlist/final.v $(BUILD)/netlist/final_functional.v &: $(BUILD)/final/cpcal.odb flow/netlist.tcl
	@mkdir -p $(BUILD)/netlist
	STAGE=final $(LAYOUT) flow/netlist.tcl > $(BUILD)/netlist/final.log 2>&1

equiv: $(BUILD)/equiv/pass

# Shift a pattern through every chain of a stage's netlist
SCAN_STAGE ?= place
SIM_JOBS ?= 4
scan-sim: $(BUILD)/netlist/$(SCAN_STAGE).v $(BUILD)/stitch/cpcal.odb
	python3 tb/scan_flush.py $< $(BUILD)/stitch/chains.txt $(BUILD)/scan-sim/$(SCAN_STAGE) --jobs $(SIM_JOBS)

# Watch the control outputs after both resets, from an unknown start
xcheck: xcheck-rtl xcheck-netlist
xcheck-rtl:
	@mkdir -p $(BUILD)/xcheck
	@echo "xcheck: RTL"
	@$(XSIM) --top xcheck_tb tb/xcheck_tb.sv $(RTL) $(XSIM_MODELS) > $(BUILD)/xcheck/rtl.log 2>&1; \
		status=$$?; grep -i '^xcheck:\|^BENCH\|error' $(BUILD)/xcheck/rtl.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/xcheck/rtl.log
xcheck-netlist: $(BUILD)/synth/cpcal.v
	@mkdir -p $(BUILD)/xcheck
	@echo "xcheck: synthesized netlist"
	@$(XSIM_NETLIST) --top xcheck_tb tb/xcheck_tb.sv $< $(XSIM_MODELS) > $(BUILD)/xcheck/netlist.log 2>&1; \
		status=$$?; grep -i '^xcheck:\|^BENCH\|error' $(BUILD)/xcheck/netlist.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/xcheck/netlist.log

# Proofs that the two surviving mutants change no output, run outside CI
.PHONY: formal
formal:
	@mkdir -p $(BUILD)/formal
	cd formal && sby -f --prefix $(CURDIR)/$(BUILD)/formal/avg_issue avg_issue.sby
	cd formal && sby -f --prefix $(CURDIR)/$(BUILD)/formal/divider_quotient divider_quotient.sby

# Proofs that each module changed for power behaves as release 1.0's at its
# outputs; each job also has a task with a wrong gate enable that must fail
GATING_PROOFS := $(filter-out %_drop,$(basename $(notdir $(wildcard formal/gating_*.sby))))
.PHONY: gating-formal
gating-formal:
	@mkdir -p $(BUILD)/formal
	@for job in $(GATING_PROOFS); do \
		echo "gating-formal: $$job"; \
		(cd formal && sby -f --prefix $(CURDIR)/$(BUILD)/formal/$$job $$job.sby > /dev/null) || \
			{ echo "gating-formal: $$job FAILED, see $(BUILD)/formal/$$job*"; exit 1; }; \
	done
	@echo "gating-formal: $(words $(GATING_PROOFS)) jobs passed"

# The same proof for the final drop's average unit, whose surviving mutant
# (line 115) moves only the lag step off the issue cycles. The mutated copy is
# made from the drop's file, so the proof follows any change of eco/. The
# added line overrides both lag assignments of the issue branch.
DROP_FORMAL := build/drop/formal
DROP_LAG_STEP := lag <= issue ? lag : (lag == LAST_LAG) ? 2'd0 : lag + 2'd1;
.PHONY: drop-formal
drop-formal: build/drop/src/applied
	@mkdir -p $(DROP_FORMAL)
	sed -n '115p;123p' build/drop/src/rtl/avg_unit.v | tr -d ' ' | paste -sd' ' | grep -qx 'if(issue)begin end' || \
		{ echo "drop-formal: line 115 of the drop's avg_unit is no longer the issue branch"; false; }
	sed -e 's/^module avg_unit #(/module avg_unit_lag_off #(/' \
		-e "123a\            $(DROP_LAG_STEP)" \
		build/drop/src/rtl/avg_unit.v > $(DROP_FORMAL)/avg_unit_lag_off.v
	test "$$(diff build/drop/src/rtl/avg_unit.v $(DROP_FORMAL)/avg_unit_lag_off.v | grep -c '^[<>]')" = 3
	cd formal && sby -f --prefix $(CURDIR)/$(DROP_FORMAL)/avg_issue_drop avg_issue_drop.sby

# Gating proofs of the final drop's average unit and register bank against
# release 1.0's drop. Every task runs, and the wrong_* tasks must fail.
DROP_GATING_PROOFS := gating_avg_unit_drop gating_reg_bank_drop
.PHONY: drop-gating-formal
drop-gating-formal: build/drop/src/applied
	@mkdir -p $(DROP_FORMAL)
	@for job in $(DROP_GATING_PROOFS); do \
		echo "drop-gating-formal: $$job"; \
		(cd formal && sby -j 4 -f --prefix $(CURDIR)/$(DROP_FORMAL)/$$job $$job.sby > /dev/null) || \
			{ echo "drop-gating-formal: $$job FAILED, see $(DROP_FORMAL)/$$job*"; exit 1; }; \
	done
	@echo "drop-gating-formal: $(words $(DROP_GATING_PROOFS)) jobs passed"

# Proofs that the modules whose gated blocks load without a condition behave
# as release 1.1's at their outputs, in the base and in the drop, and that the
# solver's idle arm needs solve_start; each job also has a task that must fail
COVER_PROOFS := $(filter-out %_drop,$(basename $(notdir $(wildcard formal/cover_*.sby)))) solver_idle
COVER_DROP_PROOFS := $(filter %_drop,$(basename $(notdir $(wildcard formal/cover_*.sby))))
.PHONY: cover-formal
cover-formal: build/drop/src/applied
	@mkdir -p $(BUILD)/formal $(DROP_FORMAL)
	@for job in $(COVER_PROOFS); do \
		echo "cover-formal: $$job"; \
		(cd formal && sby -j 3 -f --prefix $(CURDIR)/$(BUILD)/formal/$$job $$job.sby > /dev/null) || \
			{ echo "cover-formal: $$job FAILED, see $(BUILD)/formal/$$job*"; exit 1; }; \
	done
	@for job in $(COVER_DROP_PROOFS); do \
		echo "cover-formal: $$job"; \
		(cd formal && sby -j 3 -f --prefix $(CURDIR)/$(DROP_FORMAL)/$$job $$job.sby > /dev/null) || \
			{ echo "cover-formal: $$job FAILED, see $(DROP_FORMAL)/$$job*"; exit 1; }; \
	done
	@echo "cover-formal: $(words $(COVER_PROOFS) $(COVER_DROP_PROOFS)) jobs passed"

# ENABLE falling and rising in an average phase: no dump register that the
# phase still reads may change, in either revision; the self-test plants a
# change that the bench must catch
.PHONY: toggle-check
toggle-check: build/drop/src/applied
	bash tests/enable_toggle/run.sh --selftest
	bash tests/enable_toggle/run.sh 3 2
	REVISION=drop bash tests/enable_toggle/run.sh 3

# Landing check
# Each step prints as it runs, is logged and timed in $(BUILD)/ci, and stops
# the check if it fails. The flow runs through placement, since the
# floorplan check traces the stitched chains.
CI_LOG = $(BUILD)/ci
CI_FUNCTION = signoff run signoff/cpcal.toml -j 8 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function
CI_FLOW = $(MAKE) --no-print-directory place || \
	{ tail -n 20 $$(ls -t $(foreach stage,synth $(STAGES),$(BUILD)/$(stage)/*.log) 2>/dev/null | head -n 1); false; }
CI_EARLY = signoff run signoff/cpcal.toml --early $(BUILD)/place/cpcal.def --out $(BUILD)/signoff/ci-early
CI_DROP_FUNCTION = $(MAKE) --no-print-directory drop-src && \
	signoff run signoff/cpcal_drop.toml -j 8 --only lock,design,bench --out $(BUILD)/signoff/ci-drop-function
CI_DROP_EARLY = signoff run signoff/cpcal_drop.toml --early $(DROP_BUILD)/place/cpcal.def --out $(BUILD)/signoff/ci-drop-early
CI_ECO_FUNCTION = $(MAKE) --no-print-directory eco-src && \
	signoff run signoff/cpcal_drop_eco.toml -j 8 --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-eco-function
CI_ECO_EARLY = $(MAKE) --no-print-directory eco-synth && \
	signoff run signoff/cpcal_drop_eco.toml --early $(ECO_BUILD)/synth/cpcal.v --out $(BUILD)/signoff/ci-eco-early
CI_FAST_FLOW = $(MAKE) --no-print-directory fast-gpl || \
	{ tail -n 20 $$(ls -t $(foreach stage,synth floorplan scan pdn gpl,$(FAST_BUILD)/$(stage)/*.log) 2>/dev/null | head -n 1); false; }
CI_FAST_EARLY = signoff run signoff/cpcal_fast.toml --early $(FAST_BUILD)/gpl/cpcal.def --out $(BUILD)/signoff/ci-fast-early
define ci_step
	@echo "ci: $(1) started"; \
	start=$$(date +%s); \
	{ $(2); echo $$? > $(CI_LOG)/$(1).status; } 2>&1 | tee $(CI_LOG)/$(1).log; \
	status=$$(cat $(CI_LOG)/$(1).status); \
	seconds=$$(( $$(date +%s) - start )); \
	if [ "$$status" != 0 ]; then \
		echo "ci: $(1) FAILED (exit $$status) after $$seconds s, log in $(CI_LOG)/$(1).log"; \
		printf '%-10s FAIL %5d s\n' $(1) $$seconds >> $(CI_LOG)/times.txt; \
		cat $(CI_LOG)/times.txt; \
		exit 1; \
	fi; \
	echo "ci: $(1) passed in $$seconds s"; \
	printf '%-10s pass %5d s\n' $(1) $$seconds >> $(CI_LOG)/times.txt
endef

ci:
	@mkdir -p $(BUILD)
	@rm -rf $(CI_LOG)
	@mkdir -p $(CI_LOG)
	$(call ci_step,model,python3 -m unittest discover -s model)
	$(call ci_step,cases,python3 -m unittest discover -s model -k test_cases_current)
	$(call ci_step,function,$(CI_FUNCTION))
	$(call ci_step,flow,$(CI_FLOW))
	$(call ci_step,equiv,$(MAKE) --no-print-directory equiv)
	$(call ci_step,early,$(CI_EARLY))
	$(call ci_step,floorplan,python3 flow/check_floorplan.py $(BUILD)/place/cpcal.def flow/config.tcl)
	$(call ci_step,drop-function,$(CI_DROP_FUNCTION))
	$(call ci_step,drop-flow,$(MAKE) --no-print-directory drop-place)
	$(call ci_step,drop-equiv,$(MAKE) --no-print-directory drop-equiv)
	$(call ci_step,drop-early,$(CI_DROP_EARLY))
	$(call ci_step,drop-floorplan,$(MAKE) --no-print-directory drop-check)
	$(call ci_step,eco-model,$(MAKE) --no-print-directory eco-model-test)
	$(call ci_step,eco-function,$(CI_ECO_FUNCTION))
	$(call ci_step,eco-lags3,$(MAKE) --no-print-directory eco-lags3)
	$(call ci_step,eco-early,$(CI_ECO_EARLY))
	$(call ci_step,fast-flow,$(CI_FAST_FLOW))
	$(call ci_step,fast-early,$(CI_FAST_EARLY))
	$(call ci_step,fast-sweep,$(MAKE) --no-print-directory fast-sweep)
	@echo "ci: every step passed"
	@cat $(CI_LOG)/times.txt

# Supply feed points of the IR-drop analysis, taken from the final DEF
# 'make feeds' rewrites the committed file; sign-off stops if it is stale.
FEEDS := $(if $(filter fast,$(REVISION)),signoff/cpcal_fast_feeds.toml,signoff/cpcal_feeds.toml)
.PHONY: feeds feeds-current
feeds: $(BUILD)/final/cpcal.odb flow/feed_points.py
	python3 flow/feed_points.py $(BUILD)/final/cpcal.def $(FEEDS)
feeds-current: $(BUILD)/final/cpcal.odb flow/feed_points.py
	@python3 flow/feed_points.py $(BUILD)/final/cpcal.def $(BUILD)/final/feeds.toml
	@cmp -s $(BUILD)/final/feeds.toml $(FEEDS) || { echo "feeds: $(FEEDS) differs from the final layout's straps, run make feeds"; false; }

# No shape on TopMetal2 in either revision's filled GDS, since the chip
# routes over the whole block there. The layouts are checked as they stand.
GDS_LAYERS = klayout -zz -r flow/check_gds_layers.py
.PHONY: gds-layers
gds-layers:
	@status=0; \
	for gds in $(BUILD)/final/cpcal.gds $(DROP_BUILD)/final/cpcal.gds; do \
		$(GDS_LAYERS) -rd gds=$$gds || status=1; \
	done; \
	exit $$status

# Sign-off of one revision on its final layout, then the project's own
# checks on it; every part runs, and the target fails if any failed
signoff-revision: $(BUILD)/final/cpcal.odb $(BUILD)/final/cpcal.gds $(BUILD)/synth/cpcal.v
	@status=0; \
	$(MAKE) --no-print-directory feeds-current || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	python3 flow/check_floorplan.py $(BUILD)/final/cpcal.def flow/config.tcl $(CHECK_FLAGS) || status=1; \
	$(GDS_LAYERS) -rd gds=$(BUILD)/final/cpcal.gds || status=1; \
	if [ "$(REVISION)" = eco ] || [ "$(REVISION)" = fast ]; then \
		$(MAKE) --no-print-directory equiv-final || status=1; \
		python3 flow/spare_decap.py $(BUILD)/final/cpcal.def --lef $(STDCELL_LEF) --liberty $(TYPICAL_LIB) \
			--same-as build/final/cpcal.def || status=1; \
	fi; \
	if [ $$status != 0 ]; then echo "signoff: a part of the $(REVISION) revision failed"; fi; \
	exit $$status

# Every revision: build the layouts one after the other, then sign them off
# two at a time. RECORD=1 writes the runs' figures to runs/signoff.csv, and
# RELEASE=1 holds them to the release bars; the sign-off command takes one of
# the two in a run, never both.
#
# Disk and memory: revision 3's sign-off plants each of its ten faults in a
# copy of the project and its build under the temporary folder, ten at a
# time; run 19's first record run filled the disk there. The target first
# checks for SIGNOFF_DISK_GB free (default 60 GB, for the build's growth and
# the copies; the run record gives the measured peak) and for 40 GB of
# memory, then samples both every 20 s into build/signoff-disk.csv, and
# prints the peaks at the end.
SIGNOFF_FLAGS := $(if $(RECORD),--record) $(if $(RELEASE),--release)
SIGNOFF_DISK_GB ?= 60
.PHONY: signoff-revision signoff-base
signoff:
	@bash flow/disk_watch.sh check $(BUILD) $(SIGNOFF_DISK_GB)
	@bash flow/disk_watch.sh watch $(BUILD) $(BUILD)/signoff-disk.csv & watch=$$!; \
	status=0; \
	{ $(MAKE) --no-print-directory gds $(BUILD)/synth/cpcal.v && \
		$(MAKE) --no-print-directory drop-gds && \
		$(MAKE) --no-print-directory eco-gds eco-synth && \
		$(MAKE) --no-print-directory fast-gds fast-synth; } || status=1; \
	if [ $$status = 0 ]; then \
		$(MAKE) --no-print-directory -k -j 2 --output-sync=recurse signoff-base drop-signoff-revision \
			eco-signoff-revision fast-signoff-revision || status=1; \
		$(MAKE) --no-print-directory spares-check || status=1; \
	fi; \
	kill $$watch; \
	bash flow/disk_watch.sh peak $(BUILD)/signoff-disk.csv || status=1; \
	exit $$status
signoff-base:
	$(MAKE) --no-print-directory signoff-revision

# Spare and decoupling cells of both revisions, with the spares held to the
# same places and within reach of every logic cell
STDCELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
TYPICAL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: spares-check
spares-check: $(BUILD)/final/cpcal.odb
	python3 flow/spare_decap.py $(BUILD)/final/cpcal.def --lef $(STDCELL_LEF) --liberty $(TYPICAL_LIB)
	python3 flow/spare_decap.py $(DROP_BUILD)/final/cpcal.def --lef $(STDCELL_LEF) --liberty $(TYPICAL_LIB) \
		--same-as $(BUILD)/final/cpcal.def
	python3 flow/spare_decap.py $(ECO_BUILD)/final/cpcal.def --lef $(STDCELL_LEF) --liberty $(TYPICAL_LIB) \
		--same-as $(BUILD)/final/cpcal.def

# Worst setup path of each mode and worst hold path, from every revision's
# sign-off reports, for the run records
.PHONY: worst-paths
worst-paths:
	python3 flow/worst_paths.py $(BUILD)/signoff/cpcal --group clk_core
	python3 flow/worst_paths.py $(BUILD)/signoff/cpcal_drop --group clk_core
	python3 flow/worst_paths.py $(BUILD)/signoff/cpcal_drop_eco --group clk_core
	python3 flow/worst_paths.py $(BUILD)/signoff/cpcal_fast --group clk_core

# Decap placed after detailed routing, for the Metal1 spacing question; run
# with BUILD set to a routed build without decap
.PHONY: decap-late
decap-late: $(BUILD)/eco/cpcal.odb
	@mkdir -p $(BUILD)/decap_late
	DECAP_LATE_OUT=$(BUILD)/decap_late $(LAYOUT) flow/decap_late.tcl > $(BUILD)/decap_late/fill.log 2>&1
	klayout -zz -r flow/gds.py -rd design=$(BUILD)/decap_late/cpcal.def -rd views=$(BUILD)/final/stream.txt \
		-rd out=$(BUILD)/decap_late/cpcal.gds > $(BUILD)/decap_late/gds.log 2>&1
	signoff run $(SIGNOFF_CONFIG) -D layout=$(BUILD)/decap_late --only drc -j 2 --out $(BUILD)/decap_late/signoff

# Constraints and taps of the placed layout
early: $(BUILD)/place/cpcal.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/cpcal.def

# ---------------------------------------------------------------------------
# Final drop: the base's RTL and testbench with the patches of eco/ applied
# to a copy, laid out from the base's floorplan. 'make drop-TARGET' makes
# TARGET of the drop, for example drop-gds, drop-views or drop-check.

DROP_BUILD := build/drop
DROP_SRC := $(DROP_BUILD)/src
.PHONY: drop-src
drop-src: $(DROP_SRC)/applied

$(DROP_SRC)/inputs: $(wildcard rtl/*.v tb/*.sv tb/*.svh) $(wildcard eco/*.patch) FORCE
	$(stamp)
$(DROP_SRC)/applied: $(DROP_SRC)/inputs
	rm -rf $(DROP_SRC)/rtl $(DROP_SRC)/tb
	cp -r rtl tb $(DROP_SRC)/
	for patch in $(sort $(wildcard eco/*.patch)); do \
		echo "drop: applying $$patch"; \
		patch -p1 -s -d $(DROP_SRC) < $$patch || exit 1; \
	done
	touch $@

drop-%: $(DROP_SRC)/applied floorplan
	$(MAKE) --no-print-directory REVISION=drop BUILD=$(DROP_BUILD) $*

# ---------------------------------------------------------------------------
# Revision 3: the drop's sources with the patches of eco/metal/ applied to a
# copy (RTL, testbench and model), laid out from synthesis in the base's
# floorplan. 'make eco-TARGET' makes TARGET of revision 3, for example
# eco-gds, eco-views or eco-signoff-revision.

ECO_BUILD := build/drop_eco
ECO_SRC := $(ECO_BUILD)/src
.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs: $(DROP_SRC)/inputs $(wildcard model/*.py) $(wildcard eco/metal/*.patch) FORCE
	$(stamp)
$(ECO_SRC)/applied: $(ECO_SRC)/inputs $(DROP_SRC)/applied
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r $(DROP_SRC)/rtl $(DROP_SRC)/tb $(ECO_SRC)/
	cp -r model $(ECO_SRC)/
	for patch in $(sort $(wildcard eco/metal/*.patch)); do \
		echo "drop_eco: applying $$patch"; \
		patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-%: $(ECO_SRC)/applied floorplan
	$(MAKE) --no-print-directory REVISION=eco BUILD=$(ECO_BUILD) $*

include flow/eco_layout.mk
include tests/eco.mk

# ---------------------------------------------------------------------------
# The 160 MHz speed grade of revision 3: revision 3's sources, with timing
# patches from eco/fast/ where a placed or routed report shows that the
# layout cannot close a path, laid out anew from synthesis in the base's
# floorplan. 'make fast-TARGET' makes TARGET of the grade, for example
# fast-place, fast-gds, fast-views or fast-check.

FAST_BUILD := build/fast
FAST_SRC := $(FAST_BUILD)/src
.PHONY: fast-src
fast-src: $(FAST_SRC)/applied

$(FAST_SRC)/inputs: $(ECO_SRC)/inputs $(wildcard eco/fast/*.patch) FORCE
	$(stamp)
$(FAST_SRC)/applied: $(FAST_SRC)/inputs $(ECO_SRC)/applied
	rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/model
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(FAST_SRC)/
	for patch in $(sort $(wildcard eco/fast/*.patch)); do \
		echo "fast: applying $$patch"; \
		patch -p1 -s -d $(FAST_SRC) < $$patch || exit 1; \
	done
	touch $@

fast-%: $(FAST_SRC)/applied floorplan
	$(MAKE) --no-print-directory REVISION=fast BUILD=$(FAST_BUILD) $*

# The grade's T5 and ENABLE sweep runs at its design file's clk_core period
# and at exactly 6.25 ns; the self-test shows that planted logs fail
.PHONY: fast-period-runs
fast-period-runs: $(FAST_SRC)/applied
	bash tests/fast/period_runs.sh --selftest && bash tests/fast/period_runs.sh $(FAST_BUILD)/period_runs

# The grade's ENABLE sweep run, with the landing search of eco/fast/tb.patch,
# in Verilator: at the grade's period (must pass), at exactly 6.25 ns
# (recorded), and with a planted window that no edge reaches (must fail on
# the search's bound); fast-sweep-revision3 runs it on revision 3's RTL at
# 7.2727 ns, and fast-sweep-periods from 6.20 to 7.30 ns in 0.01 ns steps
.PHONY: fast-sweep fast-sweep-revision3 fast-sweep-periods
fast-sweep: $(FAST_SRC)/applied
	bash tests/fast/sweep_runs.sh --selftest $(FAST_BUILD)/sweep && \
		bash tests/fast/sweep_runs.sh grade $(FAST_BUILD)/sweep
fast-sweep-revision3: $(FAST_SRC)/applied
	bash tests/fast/sweep_runs.sh revision3 $(FAST_BUILD)/sweep_revision3
fast-sweep-periods: $(FAST_SRC)/applied
	bash tests/fast/sweep_runs.sh periods $(FAST_BUILD)/sweep_periods

# The grade's reset tree, memory clock leads and read paths, on the routed
# layout's extracted wires; it fails where a memory clock misses its lead
.PHONY: grade-report
grade-report: $(BUILD)/route/cpcal.odb flow/grade_report.tcl flow/reset_tree.tcl
	STAGE=route $(LAYOUT) flow/grade_report.tcl > $(BUILD)/route/grade_report.log 2>&1; \
		status=$$?; grep '^report: \|^reset tree: ' $(BUILD)/route/grade_report.log; exit $$status
