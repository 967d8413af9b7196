# lec_core64 detailed placement
source flow/common/derived.tcl

# Let the legalizer search farther
# Global placement leaves a few cells in the thin rows of the east gap and notch, between macro halos, and the
# nearest legal sites for them lie beyond the default reach.
derived_stage lec_core lec_core64 detail_place {
  "set_placement_padding -global -left 1 -right 1\ndetailed_placement\n"
  "set_placement_padding -global -left 1 -right 1\ndetailed_placement -max_displacement {1500 300}\n"
}
