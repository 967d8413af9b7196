# Kupa-LEC chip, release 1.4's full restart sweep (not a release)
include = ["signoff/kupa_lec.limits.toml", "signoff/kupa_lec.common.toml"]
name = "kupa_lec-reframe-sweep"
design = "designs/kupa_lec_reframe_sweep.json"
cells = 56
