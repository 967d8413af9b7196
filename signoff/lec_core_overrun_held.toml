# Kupa-LEC core partition, trial of release 1.3's change with every other net held (not a release)
include = ["signoff/lec_core.limits.toml", "signoff/lec_core.modes.toml", "signoff/lec_core.common.toml"]
name = "lec_core-overrun-held"
design = "designs/lec_core_overrun.json"
patience = 4

[vars]
core = "build/lec_core_overrun_held"

# The trial makes release 1.3's change, so release 1.3's synthesis is named
[files]
synth = "build/lec_core_overrun/1_synth.v"
odb = "$core/final.odb"
gds = "$core/final.gds"

# Release 1.2's final database
[frozen]
start = "build/lec_core_spares/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "the trial wires release 1.3's held-store overrun into spare cells of release 1.2 and moves REVISION bit 0 to its tie-high cell by Metal1 to Metal5 and their vias alone, so every cell, fill and decap included, keeps its place and master, and the base layers are release 1.2's"

# Figures expected of the trial
# The REVISION swap counts as one cell added and one removed, as in release 1.3. 25 nets are rerouted, release 1.3's
# changed nets alone, and every other net keeps release 1.2's wires.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25
