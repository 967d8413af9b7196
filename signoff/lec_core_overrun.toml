# Kupa-LEC core partition, release 1.3
include = ["signoff/lec_core.limits.toml", "signoff/lec_core.modes.toml", "signoff/lec_core.common.toml"]
name = "lec_core-overrun"
design = "designs/lec_core_overrun.json"
patience = 4

[vars]
core = "build/lec_core_overrun"

[files]
synth = "$core/1_synth.v"
odb = "$core/final.odb"
gds = "$core/final.gds"

# Release 1.2's final database
[frozen]
start = "build/lec_core_spares/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.3 wires the held-store overrun into spare cells of release 1.2 and moves REVISION bit 0 to its tie-high cell by Metal1 to Metal5 and their vias alone, so every cell, fill and decap included, keeps its place and master, and the base layers are release 1.2's"

# Spare flip-flops beside the SPI unit, as in release 1.2
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["spare_*_flop_0"]
reason = "the spare flip-flops of the groups beside the SPI unit are clocked by SCLK and reset by rst_n, like u_spi's own sclk flip-flops, which have no reset synchronizer because SCLK runs only inside a transaction; their D is tied low, so nothing crosses until a later change uses one"

# Figures stated before the change (specification, "Release 1.3: the held-store overrun", section "Layout change")
# The frozen check holds a tie cell in the netlist only while its output is wired, so moving REVISION bit 0 from its
# tie-low to its tie-high cell counts as one cell added and one removed. The spare cells that take the change were in
# the netlist already. 25 nets change: the twelve new ones, the seven tapped nets (the store-load term, the queue term
# and the three nets of the store-load cone that also feed the queue set terms or a store_channel bit, store_pending
# and overrun_next), REVISION bit 0 and the two groups' three tie nets each. The detailed router also reroutes 15
# neighbouring nets, 8 of them clock nets, whose wires crossed pins that the change wires up
# (runs/lec_core_overrun_eco.rst).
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
max = 40
