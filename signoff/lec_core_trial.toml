# Kupa-LEC core partition, trial of a metal-only change on release 1.2 (not a release)
include = ["signoff/lec_core.limits.toml", "signoff/lec_core.modes.toml", "signoff/lec_core.common.toml"]
name = "lec_core-trial"
design = "designs/lec_core_spares.json"
patience = 4

[vars]
core = "build/lec_core_trial"

# The trial changes the netlist by metal alone, so its synthesis stands for nothing and release 1.2's is named
[files]
synth = "build/lec_core_spares/1_synth.v"
odb = "$core/final.odb"
gds = "$core/final.gds"

# Release 1.2's final database
[frozen]
start = "build/lec_core_spares/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "the trial rewires a REVISION bit and a spare NAND, flip-flop and diode by metal alone, so every cell, fill included, keeps its place and the base layers are release 1.2's"

# The frozen check counts the cells of the final netlist, which holds a tie cell only while its output is wired, so
# moving REVISION bit 0 from its tie-low to its tie-high cell counts as one cell added and one removed. base_layers
# shows that no cell moved or changed.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1
