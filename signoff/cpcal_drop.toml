# Coupler-path calibration estimator, final drop with the outlier gate

include = ["signoff/cpcal_drop_base.toml"]

# The kit's extra rules run in their own configuration, cpcal_drop_extra.toml
[decks]
extra_rules = false
