# lec_core64 scan chain stitching
source flow/common/derived.tcl

# Leave the spare flops out of the chains
# Their scan pins stay on their group's ties, so that a later change finds each group complete. The legalizer
# searches as far as in detailed placement.
derived_stage lec_core lec_core64 scan_stitch {
  {if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue}
  {if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue}
  "\ndetailed_placement\n"
  "\ndetailed_placement -max_displacement {1500 300}\n"
}
