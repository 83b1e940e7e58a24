# cpcal layout flow

include tools/tools.mk

BUILD ?= build
LAGS ?= 2
export BUILD

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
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
	@{ echo "LAGS=$(LAGS)"; sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs: $(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(BUILD)/synth/cpcal.v: $(BUILD)/synth/inputs
	$(SYNTH) $(BUILD)/synth $(LAGS) constraints/func.sdc $(THREADS) $(RTL) > $(BUILD)/synth/synth.log 2>&1

$(BUILD)/floorplan/inputs: $(BUILD)/synth/cpcal.v flow/floorplan.tcl flow/config.tcl tools/tools.mk FORCE
	$(stamp)
$(BUILD)/scan/inputs: $(BUILD)/floorplan/cpcal.odb flow/scan_swap.tcl flow/config.tcl tools/tools.mk FORCE
	$(stamp)
$(BUILD)/pdn/inputs: $(BUILD)/scan/cpcal.odb flow/pdn.tcl flow/config.tcl tools/tools.mk FORCE
	$(stamp)
$(BUILD)/gpl/inputs: $(BUILD)/pdn/cpcal.odb flow/gpl.tcl flow/config.tcl constraints/func.sdc tools/tools.mk FORCE
	$(stamp)
$(BUILD)/stitch/inputs: $(BUILD)/gpl/cpcal.odb flow/scan_stitch.tcl flow/config.tcl tools/tools.mk FORCE
	$(stamp)
$(BUILD)/place/inputs: $(BUILD)/stitch/cpcal.odb flow/place.tcl flow/config.tcl constraints/func.sdc tools/tools.mk FORCE
	$(stamp)
$(BUILD)/cts/inputs: $(BUILD)/place/cpcal.odb flow/cts.tcl flow/config.tcl constraints/func.sdc tools/tools.mk FORCE
	$(stamp)
$(BUILD)/route/inputs: $(BUILD)/cts/cpcal.odb flow/route.tcl flow/config.tcl constraints/func.sdc tools/tools.mk FORCE
	$(stamp)
$(BUILD)/eco/inputs: $(BUILD)/route/cpcal.odb flow/eco.tcl flow/config.tcl constraints/func.sdc tools/tools.mk FORCE
	$(stamp)
$(BUILD)/final/inputs: $(BUILD)/eco/cpcal.odb flow/fill.tcl flow/config.tcl tools/tools.mk FORCE
	$(stamp)

$(BUILD)/floorplan/cpcal.odb: $(BUILD)/floorplan/inputs
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1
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
$(BUILD)/final/cpcal.gds: $(BUILD)/final/cpcal.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$(BUILD)/final/cpcal.def -rd views=$(BUILD)/final/stream.txt \
		-rd out=$@ > $(BUILD)/final/gds.log 2>&1

# Hand-off views: each corner's timing model in a session of its own
VIEWS := $(BUILD)/views
CORNERS := slow typ fast
views: $(VIEWS)/cpcal.gds $(VIEWS)/cpcal.lef $(foreach corner,$(CORNERS),$(VIEWS)/cpcal_$(corner).lib)

$(VIEWS)/cpcal.gds: $(BUILD)/final/cpcal.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/cpcal.lef: $(BUILD)/final/cpcal.odb flow/abstract.tcl flow/config.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	$(LAYOUT) flow/abstract.tcl > $(VIEWS)/abstract.log 2>&1
$(VIEWS)/cpcal_%.lib: $(BUILD)/final/cpcal.odb flow/views.tcl flow/config.tcl constraints/func.sdc
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1

picture: place
	$(PICTURE) flow/picture.tcl

check: place
	python3 flow/check_floorplan.py $(BUILD)/place/cpcal.def flow/config.tcl
