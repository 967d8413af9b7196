# Kupa-LEC core partition, release 1.2
include = ["signoff/lec_core.limits.toml", "signoff/lec_core.modes.toml", "signoff/lec_core.common.toml"]
name = "lec_core-spares"
design = "designs/lec_core_spares.json"
patience = 4

[vars]
core = "build/lec_core_spares"

[files]
synth = "$core/1_synth.v"
odb = "$core/final.odb"
gds = "$core/final.gds"

# Release 1.1's routed database before fill
[frozen]
start = "build/lec_core_bypass/9_eco.odb"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2 adds spare groups, the revision's ties and read gates, and decap cells to the routed release 1.1 database before fill. Every 1.1 cell is LOCKED while the new cells are legalized, and every cell's master is recorded in the database property release_master, so each repair round keeps it in place and at its size unless the larger cell fits on free sites of its row. The logic, netlist and clock tree change, because the read gates add logic and the spare flip-flops add clock sinks"

# The spare flip-flops on SCLK take the sclk domain's reset as the SPI unit's own flip-flops there do
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["spare_*_flop_0"]
reason = "the spare flip-flops of the groups beside the SPI unit are clocked by SCLK and reset by rst_n, like u_spi's own sclk flip-flops, which have no reset synchronizer because SCLK runs only inside a transaction; their D is tied low, so nothing crosses until a later change uses one"

# The change adds 1,321 cells (specification, "Release 1.2: a base for metal-only changes", section "Cells added").
# The frozen check counts the cells of the final netlist, which leaves out the 79 spare diodes (antenna cells, as
# the repair rounds' diodes are) and the 16 REVISION tie cells whose output is open, so it counts 1,226 of them. The
# repair rounds may add up to 120 more. Decap cells, like fill, are physical cells.
[[goal]]
figure = "cells_added"
min = 1226
max = 1346

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
