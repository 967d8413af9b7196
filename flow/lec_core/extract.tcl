# lec_core extraction of a routed stage
# Extraction drops the router's patches from the database in memory, so it runs in a session of its own that
# writes only the SPEF.
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "flow: wrote $::env(EXTRACT_SPEF)"

# Write the slow and fast corners' copies
# Sign-off takes the slow corner's capacitance 12% above the nominal extraction and the fast corner's 12% below it,
# so each copy carries that factor in its capacitance unit.
set file [open $::env(EXTRACT_SPEF)]
set text [read $file]
close $file
foreach {corner unit} {slow 1.12 fast 0.88} {
  set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]
  if {$count != 1} {
    flow_error "no capacitance unit line in $::env(EXTRACT_SPEF)"
  }
  set name [file rootname $::env(EXTRACT_SPEF)]_$corner.spef
  set file [open $name w]
  puts -nonewline $file $scaled
  close $file
  puts "flow: wrote $name"
}
