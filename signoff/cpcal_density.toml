# Base revision with the kit's density rules

include = ["signoff/cpcal.toml"]

[decks]
density = true
