# ------------------------------------------------------------------
# das_chip_revision_b.targets.toml : targets of the metal-only change
# ------------------------------------------------------------------

# No cell is added, removed or moved. The 11 spare gates that the
# change uses are counted by the stage itself, which fails on any
# other number.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 40
