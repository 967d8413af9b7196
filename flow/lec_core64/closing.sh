#!/bin/bash
# lec_core64 closing repair rounds
# The rounds are lec_core's, run with this level's stage scripts.
set -euo pipefail
exec bash <(sed 's#flow/lec_core/#flow/lec_core64/#g' flow/lec_core/closing.sh) "$@"
