# Revision 3 with the kit's extra DRC rules

include = ["signoff/cpcal_drop_eco_base.toml"]

[decks]
extra_rules = true
