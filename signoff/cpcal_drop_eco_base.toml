# Coupler-path calibration estimator, revision 3: design and layout files

include = ["signoff/cpcal.limits.toml", "signoff/cpcal_feeds.toml", "signoff/cpcal_setup.toml"]
design = "eco/metal/design.json"

# The sources are the drop's with eco/metal/'s patches, laid out from
# synthesis in the base's floorplan, both built by make
[vars]
netlist = "build/drop_eco/synth"
layout = "build/drop_eco/final"

[files]
synth = "$netlist/cpcal.v"
def = "$layout/cpcal.def"
gds = "$layout/cpcal.gds"

# Revision 3 is laid out in the base's outline, with the base's ports and pins
[frozen]
start = "build/final/cpcal.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 3 is delivered in the base's outline with every pin in place"

# Mutants of revision 3's two changed statements in the bench's copy of
# reg_bank.v: the RELOAD load under RELOAD_WRITE and the VERSION term
[[fault]]
patch = "tests/faults/eco_reload_any_write.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/eco_reload_inverted.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/eco_reload_never.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/eco_reload_bit30.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/eco_version_stuck0.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/eco_version_stuck1.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/eco_version_addr_bit0.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/eco_version_addr_bit4.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/eco_version_addr_bit11.patch"
fails = "bench"
[[fault]]
patch = "tests/faults/eco_version_wrong_address.patch"
fails = "bench"
