# Kupa-LEC chip, release 1.3's testbench on release 1.2's RTL (not a release)
include = ["signoff/kupa_lec.limits.toml", "signoff/kupa_lec.common.toml"]
name = "kupa_lec-overrun-probe"
design = "designs/kupa_lec_overrun_probe.json"
cells = 56
