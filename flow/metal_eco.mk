# Revision 3's metal change of release 1.2's drop, and its checks
#
# Up to release 1.4 revision 3 was the drop's final layout with spare cells
# rewired on Metal1 to Metal3. Revision 3 is now laid out from synthesis, so
# the Makefile no longer includes this file. These rules, the scripts they
# call (flow/metal_eco*.tcl, flow/metal_eco.py, flow/layout_digest.py,
# flow/gds_xor.py, tools/eco.tcl) and eco/metal/release_1_2_drop.digest run
# at commit ca8a0f9, where the Makefile includes them.

ECO_DIGEST := eco/metal/release_1_2_drop.digest
ECO_THREADS := 4

# Check the drop's final layout against release 1.2's digest
# Run this before the metal change starts from the drop's database, so that
# a rebuilt drop that differs from the release is caught there.
.PHONY: eco-digest-check eco-xor
eco-digest-check:
	klayout -zz -r flow/layout_digest.py -rd design=$(DROP_BUILD)/final/cpcal.def \
		-rd gds=$(DROP_BUILD)/final/cpcal.gds -rd check=$(ECO_DIGEST)

# Compare revision 3's filled GDS with the drop's, layer by layer
eco-xor:
	@mkdir -p $(ECO_BUILD)/xor
	@{ klayout -zz -r flow/gds_xor.py -rd new=$(ECO_BUILD)/final/cpcal.gds -rd old=$(DROP_BUILD)/final/cpcal.gds \
		-rd threads=$(ECO_THREADS) -rd summary=$(ECO_BUILD)/xor/layers.csv; echo $$? > $(ECO_BUILD)/xor/status; } \
		2>&1 | tee $(ECO_BUILD)/xor/xor.log; exit $$(cat $(ECO_BUILD)/xor/status)

# Synthesis of the patched RTL, which equivalence compares the layout with
ECO_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('eco/metal/design.json'))['files']))")
.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/cpcal.v
$(ECO_BUILD)/synth/inputs: $(ECO_SRC)/applied constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ echo "LAGS=$(LAGS)"; sha256sum $(ECO_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk | cut -d' ' -f1; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
$(ECO_BUILD)/synth/cpcal.v: $(ECO_BUILD)/synth/inputs
	$(SYNTH) $(ECO_BUILD)/synth $(LAGS) constraints/func.sdc $(THREADS) $(ECO_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1

# The metal change of the drop's final layout
# It starts only from release 1.2's drop: the digest check stops it first if
# the drop just built differs from the release in its DEF or any GDS layer.
# Spares whose pins other wires cross are left out and the edit runs again,
# four rounds at most (metal_eco_route.tcl exits 3 for another round).
ECO_SCRIPTS := flow/metal_eco_edit.tcl flow/metal_eco.py flow/metal_eco_route.tcl flow/metal_eco_check.tcl tools/eco.tcl
.PHONY: eco eco-gds eco-views
eco: $(ECO_BUILD)/final/cpcal.odb
eco-gds: $(ECO_BUILD)/final/cpcal.gds

# At the top level only: in the drop's own make these are its final stages
ifneq ($(REVISION),drop)
$(DROP_BUILD)/final/cpcal.odb $(DROP_BUILD)/final/cpcal.gds:
	$(MAKE) --no-print-directory drop-gds
endif

$(ECO_BUILD)/final/inputs: $(DROP_BUILD)/final/cpcal.odb $(DROP_BUILD)/final/cpcal.gds $(ECO_DIGEST) \
		$(ECO_SCRIPTS) flow/config.tcl tools/tools.mk FORCE
	$(stamp)
$(ECO_BUILD)/final/cpcal.odb: $(ECO_BUILD)/final/inputs
	$(MAKE) --no-print-directory eco-digest-check
	@rm -rf $(ECO_BUILD)/edit $(ECO_BUILD)/avoid.txt
	@mkdir -p $(ECO_BUILD)/edit
	@start=$$(date +%s); \
	for round in 1 2 3 4; do \
		echo "eco: round $$round"; \
		ECO_BUILD=$(ECO_BUILD) ECO_START=$(DROP_BUILD)/final $(LAYOUT) flow/metal_eco_edit.tcl \
			> $(ECO_BUILD)/edit/edit.log 2>&1 || { tail -n 5 $(ECO_BUILD)/edit/edit.log; exit 1; }; \
		python3 flow/metal_eco.py prune $(ECO_BUILD)/edit/plan.txt $(ECO_BUILD)/edit/cpcal.def \
			$(ECO_BUILD)/edit/pruned.def > $(ECO_BUILD)/edit/prune.log 2>&1 || { tail -n 5 $(ECO_BUILD)/edit/prune.log; exit 1; }; \
		status=0; \
		ECO_BUILD=$(ECO_BUILD) $(LAYOUT) flow/metal_eco_route.tcl > $(ECO_BUILD)/edit/route.log 2>&1 || status=$$?; \
		grep '^metal_eco: [0-9]* markers\|^metal_eco: routing' $(ECO_BUILD)/edit/route.log; \
		if [ $$status = 0 ]; then break; fi; \
		if [ $$status != 3 ] || [ $$round = 4 ]; then tail -n 5 $(ECO_BUILD)/edit/route.log; exit 1; fi; \
	done; \
	python3 flow/metal_eco.py merge $(ECO_BUILD)/edit/plan.txt,$(ECO_BUILD)/edit/taps.txt $(ECO_BUILD)/edit/routed.def \
		$(ECO_BUILD)/edit/merged.def > $(ECO_BUILD)/edit/merge.log 2>&1 || { tail -n 5 $(ECO_BUILD)/edit/merge.log; exit 1; }; \
	ECO_BUILD=$(ECO_BUILD) $(LAYOUT) flow/metal_eco_check.tcl > $(ECO_BUILD)/edit/check.log 2>&1 || \
		{ grep '^metal_eco' $(ECO_BUILD)/edit/check.log; exit 1; }; \
	grep '^metal_eco' $(ECO_BUILD)/edit/check.log; \
	echo "eco: metal change done in $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/edit/time.txt

# Stream and fill as for the drop
$(ECO_BUILD)/final/stream.gds: $(ECO_BUILD)/final/cpcal.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(ECO_BUILD)/final/cpcal.def -rd views=$(ECO_BUILD)/final/stream.txt \
		-rd out=$@ > $(ECO_BUILD)/final/gds.log 2>&1
$(ECO_BUILD)/final/cpcal.gds: $(ECO_BUILD)/final/stream.gds flow/density_fill.py
	klayout -zz -r flow/density_fill.py -rd input=$< -rd output=$@ -rd threads=$(THREADS) \
		> $(ECO_BUILD)/final/fill_density.log 2>&1 || { tail -n 5 $(ECO_BUILD)/final/fill_density.log; false; }

# Hand-off views of revision 3: GDS, LEF with the base's pins, Liberty per
# corner (each in a session of its own), netlist, SPEF per corner and SDC
ECO_VIEWS := $(ECO_BUILD)/views
eco-views: $(ECO_VIEWS)/cpcal.gds $(ECO_VIEWS)/cpcal.lef $(foreach corner,$(CORNERS),$(ECO_VIEWS)/cpcal_$(corner).lib)
	python3 flow/compare_pins.py $(VIEWS)/cpcal.lef $(ECO_VIEWS)/cpcal.lef
$(ECO_VIEWS)/cpcal.gds: $(ECO_BUILD)/final/cpcal.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO_VIEWS)/cpcal.lef: $(ECO_BUILD)/final/cpcal.odb flow/abstract.tcl flow/lef_cutouts.py flow/config.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	BUILD=$(ECO_BUILD) $(LAYOUT) flow/abstract.tcl > $(ECO_VIEWS)/abstract.log 2>&1
	klayout -zz -r flow/lef_cutouts.py -rd lef=$@
$(ECO_VIEWS)/cpcal_%.lib: $(ECO_BUILD)/final/cpcal.odb flow/views.tcl flow/config.tcl constraints/func.sdc
	@mkdir -p $(@D)
	BUILD=$(ECO_BUILD) VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(ECO_VIEWS)/views_$*.log 2>&1

# Sign-off of revision 3 and the project's checks on its layout: the scan
# chains (the drop's, since no spare flop is used), the X check on its RTL
# and netlist, the floorplan, no TopMetal2, the spares and the mask comparison
ECO_CONFIG := signoff/cpcal_drop_eco.toml
.PHONY: eco-signoff-revision eco-xcheck eco-equiv
eco-equiv: $(ECO_BUILD)/equiv/pass
$(ECO_BUILD)/netlist/final.v: $(ECO_BUILD)/final/cpcal.odb flow/netlist.tcl
	@mkdir -p $(ECO_BUILD)/netlist
	BUILD=$(ECO_BUILD) STAGE=final $(LAYOUT) flow/netlist.tcl > $(ECO_BUILD)/netlist/final.log 2>&1
eco-xcheck: $(ECO_BUILD)/synth/cpcal.v
	@mkdir -p $(ECO_BUILD)/xcheck
	@echo "xcheck: revision 3 RTL"
	@$(XSIM) --top xcheck_tb tb/xcheck_tb.sv $(ECO_RTL) $(XSIM_MODELS) > $(ECO_BUILD)/xcheck/rtl.log 2>&1; \
		status=$$?; grep -i '^xcheck:\|^BENCH\|error' $(ECO_BUILD)/xcheck/rtl.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(ECO_BUILD)/xcheck/rtl.log
	@echo "xcheck: revision 3 synthesized netlist"
	@$(XSIM_NETLIST) --top xcheck_tb tb/xcheck_tb.sv $< $(XSIM_MODELS) > $(ECO_BUILD)/xcheck/netlist.log 2>&1; \
		status=$$?; grep -i '^xcheck:\|^BENCH\|error' $(ECO_BUILD)/xcheck/netlist.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(ECO_BUILD)/xcheck/netlist.log
eco-signoff-revision: $(ECO_BUILD)/final/cpcal.gds $(ECO_BUILD)/synth/cpcal.v $(ECO_BUILD)/netlist/final.v
	@status=0; \
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	python3 tb/scan_flush.py $(ECO_BUILD)/netlist/final.v $(DROP_BUILD)/stitch/chains.txt $(ECO_BUILD)/scan-sim/final \
		--jobs $(SIM_JOBS) || status=1; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	python3 flow/check_floorplan.py $(ECO_BUILD)/final/cpcal.def flow/config.tcl --band 52 57 \
		--base build/floorplan/cpcal.def || status=1; \
	$(GDS_LAYERS) -rd gds=$(ECO_BUILD)/final/cpcal.gds || status=1; \
	python3 flow/spare_decap.py $(ECO_BUILD)/final/cpcal.def --lef $(STDCELL_LEF) --liberty $(TYPICAL_LIB) \
		--same-as $(BUILD)/final/cpcal.def || status=1; \
	$(MAKE) --no-print-directory eco-xor || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	python3 flow/metal_eco.py compare $(DROP_BUILD)/final/cpcal.def $(ECO_BUILD)/final/cpcal.def || status=1; \
	if [ $$status != 0 ]; then echo "signoff: a part of revision 3 failed"; fi; \
	exit $$status

