# Final drop with the kit's density rules

include = ["signoff/cpcal_drop.toml"]

[decks]
density = true
