# Coupler-path calibration estimator, revision 3: the final drop changed on metal alone

include = ["signoff/cpcal_drop_eco_base.toml"]

# The kit's extra rules run in their own configuration, cpcal_drop_eco_extra.toml
[decks]
extra_rules = false
