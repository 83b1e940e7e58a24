# Revision 3 layout checks

DROP_BUILD ?= build/drop
ECO_BUILD ?= build/drop_eco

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
