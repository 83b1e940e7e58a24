# Revision 3 layout checks

DROP_BUILD ?= build/drop
ECO_BUILD ?= build/drop_eco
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

# Stricter antenna deck on revision 3's filled GDS, outside sign-off
# The planted layout must fail it, which shows the count is read.
ANTENNA_GDS ?= $(ECO_BUILD)/final/cpcal.gds
.PHONY: antenna-strict antenna-strict-plant
antenna-strict:
	python3 flow/antenna_strict.py $(ANTENNA_GDS) $(ECO_BUILD)/antenna --threads 2
antenna-strict-plant:
	@mkdir -p build/antenna_plant
	klayout -zz -r flow/antenna_plant.py -rd out=build/antenna_plant/plant.gds
	@if python3 flow/antenna_strict.py build/antenna_plant/plant.gds build/antenna_plant; then \
		echo "antenna-strict-plant: FAIL the planted antenna passed"; exit 1; \
	else echo "antenna-strict-plant: PASS the planted antenna failed the check"; fi
