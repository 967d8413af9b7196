# Kupa-LEC chip level
include = ["signoff/kupa_lec.limits.toml", "signoff/kupa_lec.common.toml"]
design = "design.json"
# The chip level's own 56 pads, with the partition as a macro (specification, "Pad ring")
cells = 56
patience = 4

[vars]
chip = "build/kupa_lec"
core = "build/lec_core"

[files]
synth = "$chip/synth.v"
odb = "$chip/final.odb"
gds = "$chip/final.gds"

[[macro]]
name = "lec_core"
lef = "$core/views/lec_core_abstract.lef"
gds = "$core/final.gds"
lib = { slow = "$core/views/lec_core_slow.lib", typical = "$core/views/lec_core_typ.lib", fast = "$core/views/lec_core_fast.lib" }
