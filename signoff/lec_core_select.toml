# Kupa-LEC core partition, release 1.5
include = ["signoff/lec_core.limits.toml", "signoff/lec_core_select.modes.toml", "signoff/lec_core.common.toml"]
name = "lec_core-select"
design = "designs/lec_core_select.json"
patience = 4

[vars]
core = "build/lec_core_select"

[files]
synth = "$core/1_synth.v"
odb = "$core/final.odb"
gds = "$core/final.gds"

# Release 1.4's final database
[frozen]
start = "build/lec_core_reframe/final.odb"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "release 1.5 wires the SPI select flag into a spare group beside the SPI unit, ties three spare diodes and a spare buffer to SRAM address nets and moves REVISION bit 0 between its tie cells by Metal1 to Metal5 and their vias alone, so every cell, fill and decap included, keeps its place and master, and the base layers are release 1.4's"

# Spare flip-flops beside the SPI unit, as in release 1.2
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["spare_*_flop_0"]
reason = "the spare flip-flops of the groups beside the SPI unit are reset by rst_n, like u_spi's own sclk flip-flops, which have no reset synchronizer because SCLK runs only inside a transaction; the one that holds the select flag is clocked at spi_cs_n falling and its D is tied high, and the others are clocked by SCLK with D tied low, so nothing crosses through them"

# Figures stated before the change (specification, "Release 1.5: SPI select flag", section "Layout change")
# The frozen check holds a tie cell in the netlist only while its output is wired, so the REVISION tie swap counts as
# one cell added and one removed. The spare cells that take the change were in the netlist already.
# 24 nets are rerouted: the seven new ones (the select edge, clock and flag, the hold term, the old reset inverted,
# the new reset, and u_state's A_ADDR[7] behind its spare buffer), spi_cs_n, test_mode and the old reset that they
# tap, the SCLK leaf that the flip-flop leaves for the multiplexer, the group's three tie nets, the tie net of the
# spare diode that protects test_mode, REVISION bit 0, the three SRAM address nets that take spare diodes and those
# diodes' three tie nets (the diode on the buffer's input is spare_hub_16's, whose tie net is the group's), and the
# two neighbours released to the router (eco/select_settings.tcl).
[[goal]]
figure = "cells_added"
min = 1
max = 1

[[goal]]
figure = "cells_removed"
min = 1
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 24
max = 24
