# kupa_lec64 floorplan and pad ring
source flow/common/derived.tcl

# Hold a run of signal pads within the bond angle of its leads
# The 7 x 7 mm frame's leads stand closer to the die than the 8 x 8 mm frame's, so a run centred on partition pins
# far from the middle of its leads, such as the south test pins at the hub column's end, bonds its outer wire too
# steeply. The run is moved along its side by as little as it takes to bring every wire within the angle.
proc bond_window {side first count centre} {
  global pads die
  set block [ord::get_db_block]
  set die_side [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  set bond_line [expr {$die_side / 2.0 - $die(seal_margin) - $die(bond_pad) / 2.0}]
  set reach [expr {tan($pads(bond_angle) * acos(-1) / 180.0) * ($pads(lead_tip) - $bond_line)}]
  set leads [llength $pads($side)]
  set low -1e9
  set high 1e9
  for {set i 0} {$i < $count} {incr i} {
    set lead [expr {$die_side / 2.0 + ($first + $i - ($leads - 1) / 2.0) * $pads(lead_pitch)}]
    set offset [expr {($i - ($count - 1) / 2.0) * $pads(pitch)}]
    set low [expr {max($low, $lead - $offset - $reach)}]
    set high [expr {min($high, $lead - $offset + $reach)}]
  }
  if {$low > $high} {
    flow_error "$side side: no place for the run of $count pads within $pads(bond_angle) degrees of its leads"
  }
  set moved [expr {min(max($centre, $low), $high)}]
  if {$moved != $centre} {
    puts [format "flow: %s run of %d pads moved %.1f um from its pins to stay within %.0f degrees of its leads" \
      $side $count [expr {$moved - $centre}] $pads(bond_angle)]
  }
  return $moved
}

derived_stage kupa_lec kupa_lec64 floorplan {
  {set centre [expr {[tcl::mathop::+ {*}$targets] / double($count)}]}
  {set centre [bond_window $side $first $count [expr {[tcl::mathop::+ {*}$targets] / double($count)}]]}
}
