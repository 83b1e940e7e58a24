# 160 MHz speed grade with the kit's density rules
include = ["signoff/cpcal_fast.toml"]

[decks]
density = true
