# Kupa-LEC core partition
include = ["signoff/lec_core.limits.toml", "signoff/lec_core.modes.toml", "signoff/lec_core.common.toml"]
design = "designs/lec_core.json"
patience = 4

[vars]
core = "build/lec_core"

[files]
synth = "$core/1_synth.v"
odb = "$core/final.odb"
gds = "$core/final.gds"
