# lec_core64 repair on the routed database
source flow/common/derived.tcl

# Split an over-limit net at its driver
# On this die the channel unit's gates drive wires of up to 1 mm to the lanes. A gate that is already at its largest
# size (o21ai_1 has no larger one) kept the long wire when its split buffer went among the loads: the extracted slew
# at the buffer's input reached 3.6 ns against 2.5. The buffer goes beside the driver instead, so that it drives the
# long wire. A macro's output over its capacitance limit (the SRAMs' A_DOUT, 64 fF) gets such a buffer too, since a
# macro cannot be resized; its pins lie on its lower edge, so the buffer is placed 5 um below the pin and legalized
# to the nearest free site.
proc driver_place {iterm offset} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $offset}]]
}

proc split_macro_nets {macro_nets} {
  global eco
  set block [ord::get_db_block]
  set count 0
  dict for {net_name driver} $macro_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set buffer_name eco_${::round}_split_[incr ::eco_split_count]
    puts "flow: [[$driver getInst] getName]/[[$driver getMTerm] getName] split at the pin"
    insert_buffer -buffer_cell $eco(split_buffer) -net $net_name -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [driver_place $driver -5.0]
    incr count
  }
  return $count
}

# Let the legalizer search farther
# A repair buffer that the resizer puts over an edge macro finds its nearest free site, among the locked cells and
# decap, beyond the default reach.
derived_stage lec_core lec_core64 eco {
  "\n  detailed_placement\n"
  "\n  detailed_placement -max_displacement {1500 500}\n"
  {  set drivers {}}
  {  set drivers {}
  set macro_nets {}}
  {    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue}
  {    if {$driver eq "NULL"} continue
    if {[[[$driver getInst] getMaster] isBlock]} {
      dict set macro_nets [[$driver getNet] getName] $driver
      continue
    }}
  {-location [list [expr {$sum_x / $loads / $dbu}] [expr {$sum_y / $loads / $dbu}]]}
  {-location [driver_place [$inst getFirstOutput] 0.0]}
  {  puts "flow: $split nets split among their loads"}
  {  incr split [split_macro_nets $macro_nets]
  puts "flow: $split nets split among their loads, at their drivers"}
}
