# Kupa-LEC core partition, release 1.1
include = ["signoff/lec_core.limits.toml", "signoff/lec_core.modes.toml", "signoff/lec_core.common.toml"]
name = "lec_core-bypass"
design = "designs/lec_core_bypass.json"
patience = 4

[vars]
core = "build/lec_core_bypass"

[files]
synth = "$core/1_synth.v"
odb = "$core/final.odb"
gds = "$core/final.gds"

# Release 1.0's routed database before fill
[frozen]
start = "build/lec_core/9_eco.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.1 adds its cells to the routed release 1.0 database before fill. Every 1.0 cell is LOCKED while new cells are legalized and then gets its own placement status back, and its 1.0 master is recorded in the database property release_master, so each repair round keeps it in place and at its 1.0 size unless the larger cell fits on free sites of its row. The logic, netlist and clock tree change, because the new registers add logic and clock sinks"

# The change adds 113 cells (specification, "Release 1.1: transparent bypass"), and the repair rounds up to 60 more
[[goal]]
figure = "cells_added"
min = 113
max = 173

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
