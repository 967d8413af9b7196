# Kupa-LEC-64 chip level
include = ["signoff/kupa_lec64.limits.toml", "signoff/kupa_lec64.common.toml"]
design = "designs/kupa_lec64.json"
# The chip level's own 56 pads, with the partition as a macro (Kupa-LEC-64 specification, "Chip and package")
cells = 56
patience = 4

[vars]
chip = "build/kupa_lec64"
core = "build/lec_core64"

[files]
synth = "$chip/synth.v"
odb = "$chip/final.odb"
gds = "$chip/final.gds"

[[macro]]
name = "lec_core64"
lef = "$core/views/lec_core64_abstract.lef"
gds = "$core/final.gds"
lib = { slow = "$core/views/lec_core64_slow.lib", typical = "$core/views/lec_core64_typ.lib", fast = "$core/views/lec_core64_fast.lib" }
