# lec_core scan chain stitching
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/5_2_detail_place.odb $design(sdc)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 6

# Trace a clock pin back to its clock mux
# Returns the mux and the number of inversions on the way, or nothing if the pin leads elsewhere.
proc trace_clock {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^sg13g2_inv} {
        incr inversions
        set iterm [$inst findITerm A]
      }
      {^sg13g2_(buf|dlygate)} {
        set iterm [$inst findITerm A]
      }
      {^sg13g2_s?lgcp} {
        set iterm [$inst findITerm CLK]
      }
      {^sg13g2_mux2} {
        return [list $inst $inversions]
      }
      default {
        return {}
      }
    }
  }
  return {}
}

proc center {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# Find the scan flip-flops, their trees and edges
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      flow_error "[plain_name $inst] has $pin connected already"
    }
  }
  set traced [trace_clock [$inst findITerm CLK]]
  if {$traced eq ""} {
    flow_error "the clock of [plain_name $inst] does not lead back to a clock mux"
  }
  lassign $traced root inversions
  set tree [plain_name $root]
  regexp {u_clkmux_([A-Za-z0-9]+)} $tree -> tree
  set tree_of($inst) $tree
  set edge_of($inst) [expr {$inversions % 2 ? "falling" : "rising"}]
  lassign [center [$inst getBBox]] x_of($inst) y_of($inst)
  lappend flops $inst
  dict lappend tree_flops $tree $inst
}
set flop_count [llength $flops]
set summary {}
dict for {tree members} $tree_flops {
  set rising 0
  foreach inst $members {
    if {$edge_of($inst) eq "rising"} {
      incr rising
    }
  }
  lappend summary "$tree $rising rising [expr {[llength $members] - $rising}] falling"
}
puts "flow: $flop_count scan flip-flops on [dict size $tree_flops] clock trees: [join $summary {, }]"

# Find the synchronizer first stages
# The register name stage1_q_reg of lec_sync and lec_reset_sync survives synthesis, and each match must drive the
# D pin of its own stage2_q_reg directly.
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.*)stage1_q_reg$} $name -> prefix]} continue
  set second [$block findInst ${prefix}stage2_q_reg]
  set net [[$inst findITerm Q] getNet]
  if {$second eq "NULL" || $net eq "NULL" || [[$second findITerm D] getNet] ne $net} {
    flow_error "[plain_name $inst] does not drive a second synchronizer stage"
  }
  set first_stage($inst) 1
}
puts "flow: [array size first_stage] synchronizer first stages, found by register name and confirmed by the\
  stage1 Q to stage2 D connection"

# Find the scan ports
# scan_out comes from synthesis tied low by its own tie cell, which is removed here.
set upper_outputs [dict get $pins(east_upper) ports]
set lower_outputs [dict get $pins(east_lower) ports]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach kind {scan_in scan_out} {
    set bterm [$block findBTerm "$kind\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      flow_error "port $kind\[$chain\] or its net is missing"
    }
    set port($kind,$chain) $bterm
    lassign [center [$bterm getBBox]] port_x($kind,$chain) port_y($kind,$chain)
  }
  if {[llength [[$port(scan_in,$chain) getNet] getITerms]] > 0} {
    flow_error "scan_in\[$chain\] already has loads"
  }
  foreach iterm [[$port(scan_out,$chain) getNet] getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      flow_error "scan_out\[$chain\] is driven by [plain_name $tie], not a tie cell"
    }
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  if {"scan_out\[$chain\]" in $upper_outputs} {
    lappend half_chains(upper) $chain
  } elseif {"scan_out\[$chain\]" in $lower_outputs} {
    lappend half_chains(lower) $chain
  } else {
    flow_error "scan_out\[$chain\] is in neither east_upper nor east_lower"
  }
}
puts "flow: scan_out ties removed"

# Set the chain lengths
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length($chain) [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}

# Pick the main tree and the chains that carry the others
# Each other tree goes ahead of the main segment in the chain of its half whose band lies nearest the core's
# middle, which is where the hub keeps the TDM and SPI.
set main_tree ""
dict for {tree members} $tree_flops {
  if {$main_tree eq "" || [llength $members] > [llength [dict get $tree_flops $main_tree]]} {
    set main_tree $tree
  }
}
foreach inst [dict get $tree_flops $main_tree] {
  if {$edge_of($inst) ne "rising"} {
    flow_error "[plain_name $inst] is a falling-edge flop on the main tree $main_tree"
  }
}
foreach half {upper lower} {
  set by_height {}
  foreach chain $half_chains($half) {
    lappend by_height [list $chain $port_y(scan_out,$chain)]
  }
  set half_chains($half) {}
  foreach entry [lsort -real -index 1 $by_height] {
    lappend half_chains($half) [lindex $entry 0]
  }
}
set upper_total 0
foreach chain $half_chains(upper) {
  incr upper_total $length($chain)
}
set heights {}
foreach inst $flops {
  lappend heights $y_of($inst)
}
set split_y [lindex [lsort -real -decreasing $heights] [expr {$upper_total - 1}]]
set inner(upper) $half_chains(upper)
set inner(lower) [lreverse $half_chains(lower)]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set carried($chain) {}
}
dict for {tree members} $tree_flops {
  if {$tree eq $main_tree} continue
  set sum 0.0
  foreach inst $members {
    set sum [expr {$sum + $y_of($inst)}]
  }
  set half [expr {$sum / [llength $members] > $split_y ? "upper" : "lower"}]
  set other [expr {$half eq "upper" ? "lower" : "upper"}]
  set carrier ""
  foreach chain [concat $inner($half) $inner($other)] {
    if {[llength $carried($chain)] == 0} {
      set carrier $chain
      break
    }
  }
  if {$carrier eq ""} {
    flow_error "more clock trees than chains"
  }
  set carried($carrier) $tree
}

# Split the main tree into six bands
# The main tree's flops are cut into halves by height, and each half into three bands by their rank in height
# within their 100 um column of the core. A band then follows the channel that it crosses, be it the hub, channel V
# or the thin channels U and L.
set bucket_width 100.0
set main_sorted {}
foreach inst [dict get $tree_flops $main_tree] {
  lappend main_sorted [list $inst $y_of($inst) $x_of($inst)]
}
set main_sorted [lsort -real -decreasing -index 1 [lsort -real -index 2 $main_sorted]]
set upper_main 0
foreach chain $half_chains(upper) {
  set main_length($chain) $length($chain)
  foreach tree $carried($chain) {
    incr main_length($chain) -[llength [dict get $tree_flops $tree]]
  }
  incr upper_main $main_length($chain)
}
foreach chain $half_chains(lower) {
  set main_length($chain) $length($chain)
  foreach tree $carried($chain) {
    incr main_length($chain) -[llength [dict get $tree_flops $tree]]
  }
}
set half_flops(upper) {}
set half_flops(lower) {}
foreach entry [lrange $main_sorted 0 [expr {$upper_main - 1}]] {
  lappend half_flops(upper) [lindex $entry 0]
}
foreach entry [lrange $main_sorted $upper_main end] {
  lappend half_flops(lower) [lindex $entry 0]
}
foreach half {upper lower} {
  array unset column
  foreach inst $half_flops($half) {
    lappend column([expr {int($x_of($inst) / $bucket_width)}]) [list $inst $y_of($inst)]
  }
  set ranked {}
  foreach key [array names column] {
    set sorted [lsort -real -index 1 $column($key)]
    set count [llength $sorted]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sorted $index] inst y
      lappend ranked [list $inst [expr {($index + 0.5) / $count}] $y]
    }
  }
  set ranked [lsort -real -index 1 [lsort -real -index 2 $ranked]]
  set start 0
  foreach chain $half_chains($half) {
    set band($chain) {}
    foreach entry [lrange $ranked $start [expr {$start + $main_length($chain) - 1}]] {
      lappend band($chain) [lindex $entry 0]
    }
    incr start $main_length($chain)
  }
}

# Order a set of flops by nearest neighbour from a point
proc nearest_order {insts x y} {
  global x_of y_of
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $insts]} {incr index} {
      set inst [lindex $insts $index]
      set distance [expr {abs($x_of($inst) - $x) + abs($y_of($inst) - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    set x $x_of($inst)
    set y $y_of($inst)
  }
  return $order
}

# Order a band west to east in columns, up and down in turn
proc serpentine_order {insts y width} {
  global x_of y_of
  array set column {}
  foreach inst $insts {
    lappend column([expr {int($x_of($inst) / $width)}]) [list $inst $y_of($inst)]
  }
  set order {}
  set ascending ""
  foreach key [lsort -integer [array names column]] {
    set sorted [lsort -real -index 1 $column($key)]
    if {$ascending eq ""} {
      set ascending [expr {abs($y - [lindex $sorted 0 1]) <= abs($y - [lindex $sorted end 1])}]
    }
    if {!$ascending} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend order [lindex $entry 0]
    }
    set ascending [expr {!$ascending}]
  }
  return $order
}

# Shorten a path by reversing crossed stretches
# The path runs from a fixed point through the flops and keeps its last flop. Only stretches of up to 50 flops
# are tried, which is enough after a serpentine start and keeps the run to seconds.
proc untangle {insts x y} {
  global x_of y_of
  set points [linsert $insts 0 ""]
  set xs [list $x]
  set ys [list $y]
  foreach inst $insts {
    lappend xs $x_of($inst)
    lappend ys $y_of($inst)
  }
  set count [llength $points]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set end [expr {min($count - 1, $i + 50)}]
      for {set j [expr {$i + 1}]} {$j < $end} {incr j} {
        set ax [lindex $xs $i-1]
        set ay [lindex $ys $i-1]
        set bx [lindex $xs $i]
        set by [lindex $ys $i]
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs $j+1]
        set dy [lindex $ys $j+1]
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
          - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 1e-6} {
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lrange $points 1 end]
}

# Order each chain
# Falling-edge flops lead, then the carried tree's rising flops, then the band, which ends on the flop nearest
# scan_out that is no synchronizer first stage.
set column_width 20.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set x $port_x(scan_in,$chain)
  set y $port_y(scan_in,$chain)
  set order($chain) {}
  foreach tree $carried($chain) {
    foreach edge {falling rising} {
      set subset {}
      foreach inst [dict get $tree_flops $tree] {
        if {$edge_of($inst) eq $edge} {
          lappend subset $inst
        }
      }
      set subset [nearest_order $subset $x $y]
      if {[llength $subset]} {
        set x $x_of([lindex $subset end])
        set y $y_of([lindex $subset end])
      }
      lappend order($chain) {*}$subset
    }
  }
  set last ""
  set last_distance 1e30
  foreach inst $band($chain) {
    if {[info exists first_stage($inst)]} continue
    set distance [expr {abs($x_of($inst) - $port_x(scan_out,$chain)) + abs($y_of($inst) - $port_y(scan_out,$chain))}]
    if {$distance < $last_distance} {
      set last $inst
      set last_distance $distance
    }
  }
  if {$last eq ""} {
    flow_error "chain $chain has no flop to end on"
  }
  set body [serpentine_order [lsearch -all -inline -not -exact $band($chain) $last] $y $column_width]
  lappend order($chain) {*}[untangle [concat $body [list $last]] $x $y]
}

# Check the order
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst $order($chain) {
    if {[info exists chain_of($inst)]} {
      flow_error "[plain_name $inst] is in chains $chain_of($inst) and $chain"
    }
    set chain_of($inst) $chain
  }
  if {[llength $order($chain)] != $length($chain)} {
    flow_error "chain $chain holds [llength $order($chain)] flops, planned $length($chain)"
  }
  if {[info exists first_stage([lindex $order($chain) end])]} {
    flow_error "chain $chain ends on the synchronizer stage [plain_name [lindex $order($chain) end]]"
  }
}
foreach inst $flops {
  if {![info exists chain_of($inst)]} {
    flow_error "[plain_name $inst] is in no chain"
  }
}

# Connect scan_en behind a buffer at its pin
# Like the data ports, scan_en and every scan_in meet one fixed buffer beside the pin, and the net between them is
# kept from every later repair, so that hold cells go behind the buffer.
proc buffer_input {bterm name} {
  global place
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $place(port_buffer)] ${name}_buffer]
  set inner_net [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $inner_net
  lassign [inside_pin $bterm $place(buffer_reach)] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $port_net setDoNotTouch 1
  return $inner_net
}
set scan_en [buffer_input [$block findBTerm scan_en] scan_en]
foreach inst $flops {
  [$inst findITerm SCE] connect $scan_en
}

# Place a new cell on its source
proc place_beside {inst source} {
  lassign [$source getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch the chains
# A lockup latch goes between rising-edge flops of two trees. It opens while the launching clock is low, so the
# capturing flop sees the data half a period late, whichever tree arrives first. A falling-edge flop followed by a
# rising one on another tree already has half a period and needs none.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set buffer_master [$db findMaster sg13g2_buf_4]
set lockup_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [buffer_input $port(scan_in,$chain) scan_in_$chain]
  set previous ""
  set elements($chain) {}
  set lockups($chain) 0
  foreach inst $order($chain) {
    if {$previous ne "" && $tree_of($previous) ne $tree_of($inst)} {
      if {$edge_of($inst) eq "falling"} {
        flow_error "chain $chain passes from tree $tree_of($previous) to a falling-edge flop of $tree_of($inst)"
      }
      if {$edge_of($previous) eq "rising"} {
        set name scan_lockup_${chain}_$lockups($chain)
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set reset_net [odb::dbNet_create $block ${name}_reset_b]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$tie findITerm L_HI] connect $reset_net
        [$latch findITerm RESET_B] connect $reset_net
        [$latch findITerm Q] connect $latch_net
        place_beside $latch $previous
        place_beside $tie $previous
        lappend elements($chain) [list lockup $latch $tree_of($previous) low]
        set previous_net $latch_net
        incr lockups($chain)
        incr lockup_count
      }
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block scan_q_[plain_name $inst]]
      [$inst findITerm Q] connect $previous_net
    }
    lappend elements($chain) [list flop $inst $tree_of($inst) $edge_of($inst)]
    set previous $inst
  }

  # Buffer scan_out
  # The port's load stays off the last flop's functional net.
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect [$port(scan_out,$chain) getNet]
  place_beside $buffer $previous
  [$port(scan_out,$chain) getNet] setDoNotTouch 1
  lappend elements($chain) [list buffer $buffer - -]
}
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] ne $scan_en} {
    flow_error "[plain_name $inst] is left unstitched"
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set trees {}
  foreach element $elements($chain) {
    lassign $element kind inst tree
    if {$kind eq "flop" && [lindex $trees end] ne $tree} {
      lappend trees $tree
    }
  }
  set trees_of($chain) $trees
  puts "flow: chain $chain stitched: $length($chain) flops, $lockups($chain) lockup latches, trees [join $trees { to }]"
}

# Repair drive and fanout
# scan_en now loads every flop. The resizer leaves a net under case analysis alone, so the functional mode's
# constant on scan_en is lifted for the repair and put back after it.
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(min_layer)-$route(max_layer)
estimate_parasitics -placement
set before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set repair_count [expr {[llength [$block getInsts]] - $before}]
puts "flow: $lockup_count lockup latches, $chain_count scan_out buffers, $repair_count repair buffers"

# Connect the new cells' supplies
global_connect

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# Measure the stitch
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set total_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set point [center [$port(scan_in,$chain) getBBox]]
  set wire($chain) 0.0
  set located {}
  foreach element $elements($chain) {
    lassign $element kind inst tree edge
    set here [center [$inst getBBox]]
    set wire($chain) [expr {$wire($chain) + [distance $point $here]}]
    lappend located [list {*}$element {*}$here]
    set point $here
  }
  set port_point [center [$port(scan_out,$chain) getBBox]]
  set wire($chain) [expr {$wire($chain) + [distance $point $port_point]}]
  set elements($chain) $located
  set total_wire [expr {$total_wire + $wire($chain)}]
  puts [format "flow: chain %d ends on %s, stitch %.0f um" $chain [plain_name [lindex $order($chain) end]] $wire($chain)]
}
puts [format "flow: %.0f um of stitch in all" $total_wire]

# Write the chain reports
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
file mkdir $build/reports
set json [open $build/reports/scan_chains.json.tmp w]
set text [open $build/reports/scan_chains.txt.tmp w]
puts $json "\{"
puts $json "  \"design\": [json_string $design(top)],"
puts $json "  \"flops\": $flop_count,"
puts $json "  \"lockups\": $lockup_count,"
puts $json "  \"repair_buffers\": $repair_count,"
puts $json [format "  \"wire_um\": %.1f," $total_wire]
set names {}
foreach inst [lsort [array names first_stage]] {
  lappend names [json_string [plain_name $inst]]
}
puts $json "  \"synchronizer_first_stages\": \[[join $names {, }]\],"
puts $json "  \"chains\": \["
puts $text "Scan chains of $design(top): $flop_count flops, $lockup_count lockup latches"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $order($chain) end]
  lassign [center [$port(scan_in,$chain) getBBox]] in_x in_y
  lassign [center [$port(scan_out,$chain) getBBox]] out_x out_y
  puts $json "    \{"
  puts $json "      \"chain\": $chain,"
  puts $json "      \"scan_in\": [json_string scan_in\[$chain\]],"
  puts $json "      \"scan_out\": [json_string scan_out\[$chain\]],"
  puts $json "      \"flops\": $length($chain),"
  puts $json "      \"lockups\": $lockups($chain),"
  puts $json "      \"trees\": \[[join [lmap tree $trees_of($chain) {json_string $tree}] {, }]\],"
  puts $json "      \"last_flop\": [json_string [plain_name $last]],"
  puts $json [format "      \"wire_um\": %.1f," $wire($chain)]
  puts $json [format "      \"scan_in_location\": \[%.2f, %.2f\]," $in_x $in_y]
  puts $json [format "      \"scan_out_location\": \[%.2f, %.2f\]," $out_x $out_y]
  puts $json "      \"elements\": \["
  puts $text ""
  puts $text [format "Chain %d: %d flops, %d lockup latches, trees %s, ends on %s, stitch %.1f um" $chain \
    $length($chain) $lockups($chain) [join $trees_of($chain) " to "] [plain_name $last] $wire($chain)]
  puts $text [format "  %-5s %-60s %-18s %-5s %-8s %9.2f %9.2f" in scan_in\[$chain\] port - - $in_x $in_y]
  set count [llength $elements($chain)]
  set index 0
  foreach element $elements($chain) {
    lassign $element kind inst tree edge x y
    set cell [[$inst getMaster] getName]
    set separator [expr {[incr index] < $count ? "," : ""}]
    puts $json [format "        {\"kind\": \"%s\", \"name\": %s, \"cell\": \"%s\", \"tree\": \"%s\", \"edge\": \"%s\", \"x\": %.2f, \"y\": %.2f}%s" \
      $kind [json_string [plain_name $inst]] $cell $tree $edge $x $y $separator]
    puts $text [format "  %-5d %-60s %-18s %-5s %-8s %9.2f %9.2f" $index [plain_name $inst] $cell $tree $edge $x $y]
  }
  puts $text [format "  %-5s %-60s %-18s %-5s %-8s %9.2f %9.2f" out scan_out\[$chain\] port - - $out_x $out_y]
  puts $json "      \]"
  puts $json "    \}[expr {$chain < $chain_count - 1 ? "," : ""}]"
}
puts $json "  \]"
puts $json "\}"
close $json
close $text
file rename -force $build/reports/scan_chains.json.tmp $build/reports/scan_chains.json
file rename -force $build/reports/scan_chains.txt.tmp $build/reports/scan_chains.txt
puts "flow: wrote $build/reports/scan_chains.json and scan_chains.txt"

# Write the database and netlist
save_stage $build/5_3_scan.odb
write_verilog $build/5_3_scan.v
puts "flow: wrote $build/5_3_scan.v"
