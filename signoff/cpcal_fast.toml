# Coupler-path calibration estimator, 160 MHz speed grade of revision 3

include = ["signoff/cpcal_fast_base.toml"]

# The kit's extra rules run in their own configuration, cpcal_fast_extra.toml
[decks]
extra_rules = false
