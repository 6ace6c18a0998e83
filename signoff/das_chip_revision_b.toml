# ------------------------------------------------------------------
# das_chip_revision_b.toml : sign-off configuration for revision B
# ------------------------------------------------------------------

include = ["signoff/das_chip.limits.toml", "signoff/das_chip.common.toml",
           "signoff/das_chip_revision_b.targets.toml"]
design  = "eco/revision_b/design.json"

# The patched RTL's synthesis is the reference of the equivalence
# check, and the layout is release 1.2's after the metal-only stage
[files]
synth = "build/das_chip_revision_b/1_synth.v"
odb   = "build/das_chip_revision_b/6_final.odb"
gds   = "build/das_chip_revision_b/6_final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# Every cell, filler and diode stays where release 1.2 placed it, so
# the base layers and Metal1's cell shapes are reused. The change is
# confined to the routing layers and cuts that its nets take.
[frozen]
start  = "build/das_chip/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
reason = "revision B is a metal-only change through spare cells on release 1.2's routed database"
