# Coupler-path calibration estimator, revision 3: the final drop with CTRL bit 31 as RELOAD_WRITE and VERSION 3

include = ["signoff/cpcal_drop_eco_base.toml"]

# The kit's extra rules run in their own configuration, cpcal_drop_eco_extra.toml
[decks]
extra_rules = false
