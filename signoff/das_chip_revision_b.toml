# ------------------------------------------------------------------
# das_chip_revision_b.toml : sign-off configuration for revision B
# ------------------------------------------------------------------

include = ["signoff/das_chip.limits.toml", "signoff/das_chip.common.toml",
           "signoff/das_chip_revision_b.targets.toml"]
design  = "eco/revision_b/design.json"

# The patched RTL's synthesis is the reference of the equivalence
# check, and the layout is the base layout's after the metal-only stage
[files]
synth = "build/das_chip_revision_b/1_synth.v"
odb   = "build/das_chip_revision_b/6_final.odb"
gds   = "build/das_chip_revision_b/6_final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# Every cell, filler and diode stays where the base layout placed it, and
# the top metals and their cuts keep their wiring. The change is routed
# on Metal1 to Metal5 and Via1 to Via4, which are the masks that
# revision B renews.
[frozen]
start  = "build/das_chip/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision B is a metal-only change through spare cells on the routed database of the base layout, release 1.4"

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# Revision B's gate 0 with revision A's rule, and revision A's ID code,
# each planted in the patched copy of the RTL
[[fault]]
patch = "eco/revision_b/faults/gate0_last_pair_kept.patch"
fails = "bench"

[[fault]]
patch = "eco/revision_b/faults/chip_id_revision_a.patch"
fails = "bench"

# ------------------------------------------------------------------
# Rebuilt masks
# ------------------------------------------------------------------

# The geometry digest of each layer of revision B's final GDS, by
# scripts/layer_digest.py, against the one committed from R38 (two
# builds of commit 3cb271f side by side, which matched layer for
# layer).
[[rebuilt]]
committed = "signoff/das_chip_revision_b.layers.txt"
built     = "build/das_chip_revision_b/das_chip_revision_b.layers.txt"
