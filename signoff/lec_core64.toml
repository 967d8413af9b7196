# Kupa-LEC-64 core partition
include = ["signoff/lec_core64.limits.toml", "signoff/lec_core64.common.toml"]
design = "designs/lec_core64.json"
patience = 4

[vars]
core = "build/lec_core64"

[files]
synth = "$core/1_synth.v"
odb = "$core/final.odb"
gds = "$core/final.gds"
