# 160 MHz speed grade with the kit's extra DRC rules
include = ["signoff/cpcal_fast_base.toml"]

[decks]
extra_rules = true
