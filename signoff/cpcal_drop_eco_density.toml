# Revision 3 with the kit's density rules

include = ["signoff/cpcal_drop_eco.toml"]

[decks]
density = true
