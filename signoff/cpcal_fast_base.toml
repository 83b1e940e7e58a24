# Coupler-path calibration estimator, 160 MHz speed grade: design and layout files

include = ["signoff/cpcal_fast.limits.toml", "signoff/cpcal_fast_feeds.toml", "signoff/cpcal_fast_setup.toml"]
design = "eco/fast/design.json"

# The grade's sources are revision 3's, with eco/fast/'s timing patches,
# copied and patched under build/fast/src by make; its layout is built anew
# from synthesis in the base's floorplan
[vars]
netlist = "build/fast/synth"
layout = "build/fast/final"

[files]
synth = "$netlist/cpcal.v"
def = "$layout/cpcal.def"
gds = "$layout/cpcal.gds"

# The grade is delivered in the base's outline, with every pin in place
[frozen]
start = "build/final/cpcal.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is laid out in the base's outline with the base's pins, so the die's floorplan does not change"
