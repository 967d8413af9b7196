# Kupa-LEC chip, release 1.3's overrun run with the issue probe built in (not a release)
include = ["signoff/kupa_lec.limits.toml", "signoff/kupa_lec.common.toml"]
name = "kupa_lec-overrun-issue"
design = "designs/kupa_lec_overrun_issue.json"
cells = 56
