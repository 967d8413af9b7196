# lec_core64 repair on the routed database
source flow/common/derived.tcl

# Let the legalizer search farther
# A repair buffer that the resizer puts over an edge macro finds its nearest free site, among the locked cells and
# decap, beyond the default reach.
derived_stage lec_core lec_core64 eco {
  "\n  detailed_placement\n"
  "\n  detailed_placement -max_displacement {1500 500}\n"
}
