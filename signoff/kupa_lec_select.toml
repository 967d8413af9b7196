# Kupa-LEC chip level, release 1.5
include = ["signoff/kupa_lec.limits.toml", "signoff/kupa_lec.common.toml"]
name = "kupa_lec-select"
design = "designs/kupa_lec_select.json"
# The chip level's own 56 pads, with the partition as a macro (specification, "Pad ring")
cells = 56
patience = 4

[vars]
chip = "build/kupa_lec_select"
core = "build/lec_core_select"
core_run = "build/signoff/lec_core_select"

# The chip's own RTL is that of release 1.0, with the partition a black box, so its synthesis is release 1.0's
[files]
synth = "build/kupa_lec/synth.v"
odb = "$chip/final.odb"
gds = "$chip/final.gds"

[[macro]]
name = "lec_core"
lef = "$core/views/lec_core_abstract.lef"
gds = "$core/final.gds"
lib = { slow = "$core/views/lec_core_slow.lib", typical = "$core/views/lec_core_typ.lib", fast = "$core/views/lec_core_fast.lib" }
report = "$core_run/report.json"

# Release 1.0's chip database
# The chip's top level is release 1.0's, unchanged through releases 1.1 to 1.5, and release 1.5's chip database is
# release 1.1's byte for byte, which the frozen check refuses as a start equal to the final layout.
[frozen]
start = "build/kupa_lec/final.odb"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline"]
reason = "the chip's top level is release 1.0's, unchanged through releases 1.1 to 1.5: each changes only the inside of the partition, whose pins and outline are those of release 1.0, so the chip's netlist, placement and routes are release 1.0's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
