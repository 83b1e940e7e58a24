# Final drop with the kit's extra DRC rules

include = ["signoff/cpcal_drop_base.toml"]

[decks]
extra_rules = true
