# Kupa-LEC chip, release 1.3's early frame sync case (not a release)
include = ["signoff/kupa_lec.limits.toml", "signoff/kupa_lec.common.toml"]
name = "kupa_lec-restart"
design = "designs/kupa_lec_restart.json"
cells = 56
