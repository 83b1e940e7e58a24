# Coupler-path calibration estimator, final drop: design and layout files

include = ["signoff/cpcal.limits.toml", "signoff/cpcal_feeds.toml", "signoff/cpcal_setup.toml"]
design = "eco/design.json"

# The drop's sources are the base's with eco/'s patches, copied and patched
# under build/drop/src by make
[vars]
netlist = "build/drop/synth"
layout = "build/drop/final"

[files]
synth = "$netlist/cpcal.v"
def = "$layout/cpcal.def"
gds = "$layout/cpcal.gds"

# The drop is laid out in the base's outline, with the base's ports and pins
[frozen]
start = "build/final/cpcal.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final drop is delivered in the base's outline with every pin in place"
