# Kupa-LEC chip, release 1.4's sweeps on release 1.3's RTL (not a release)
include = ["signoff/kupa_lec.limits.toml", "signoff/kupa_lec.common.toml"]
name = "kupa_lec-reframe-probe"
design = "designs/kupa_lec_reframe_probe.json"
cells = 56
