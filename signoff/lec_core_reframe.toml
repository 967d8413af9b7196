# Kupa-LEC core partition, release 1.4
include = ["signoff/lec_core.limits.toml", "signoff/lec_core.modes.toml", "signoff/lec_core.common.toml"]
name = "lec_core-reframe"
design = "designs/lec_core_reframe.json"
patience = 4

[vars]
core = "build/lec_core_reframe"

[files]
synth = "$core/1_synth.v"
odb = "$core/final.odb"
gds = "$core/final.gds"

# Release 1.3's final database
[frozen]
start = "build/lec_core_overrun/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.4 wires the new reference enables into spare cells of release 1.3 and moves REVISION bits 0, 1 and 2 between their tie cells by Metal1 to Metal5 and their vias alone, so every cell, fill and decap included, keeps its place and master, and the base layers are release 1.3's"

# Spare flip-flops beside the SPI unit, as in release 1.2
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["spare_*_flop_0"]
reason = "the spare flip-flops of the groups beside the SPI unit are clocked by SCLK and reset by rst_n, like u_spi's own sclk flip-flops, which have no reset synchronizer because SCLK runs only inside a transaction; their D is tied low, so nothing crosses until a later change uses one"

# Figures stated before the change (specification, "Release 1.4: late send loads after a frame restart", section
# "Layout change")
# The frozen check holds a tie cell in the netlist only while its output is wired, so the three REVISION tie swaps
# count as three cells added and three removed. The spare cells that take the change were in the netlist already.
# 13 nets change: the three new ones (slot_head and the two reference terms), the five tapped nets (bit_position[1]
# and [2], both parity terms and the start term that the enables leave), REVISION bits 0 to 2 and the tie nets of the
# two groups. Every other net keeps release 1.3's wires.
[[goal]]
figure = "cells_added"
min = 3
max = 3

[[goal]]
figure = "cells_removed"
min = 3
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 13
max = 13
