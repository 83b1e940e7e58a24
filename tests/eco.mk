# Revision 3 checks, included by the Makefile

ECO_APPLIED := build/drop_eco/src/applied

.PHONY: eco-cases eco-model-test eco-lags3

# Write the eco_ case folders with the patched generator
eco-cases: $(ECO_APPLIED)
	python3 build/drop_eco/src/model/gen_drop_cases.py

# Unit tests of the patched model, with the eco_ folders against a fresh run
eco-model-test: $(ECO_APPLIED)
	python3 -m unittest discover -s build/drop_eco/src/model

# The revision 3 testbench at LAGS 3, which sign-off does not run
eco-lags3: $(ECO_APPLIED)
	bash tests/eco_reload/run.sh
