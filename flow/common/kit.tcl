# IHP SG13G2 views and shared procs

set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit(tech_lef) $kit(platform)/lef/sg13g2_tech.lef
set kit(cell_lef) $kit(platform)/lef/sg13g2_stdcell.lef
set kit(macros) {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set kit(corners) {slow fast}
set kit(lib,slow) {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
set kit(lib,fast) {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
set kit(lib,typ) {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
set kit(site) CoreSite
set kit(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Run-time copy of an SRAM's Liberty
# The kit states the output pins' 64 fF limit in farads in a file whose unit is the picofarad, so the resizer
# reads a limit of zero and stops (RSZ-0169). The copy under the build folder states it in picofarads.
proc macro_liberty {name} {
  global kit
  set source $kit(platform)/lib/$name.lib
  set copy $::env(FLOW_BUILD)/kit/$name.lib
  if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
    file mkdir [file dirname $copy]
    set in [open $source]
    set text [read $in]
    close $in
    regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text
    set out [open $copy.tmp w]
    puts -nonewline $out $text
    close $out
    file rename -force $copy.tmp $copy
  }
  return $copy
}

# Read LEF and Liberty for both corners
proc read_kit {{with_lef 1}} {
  global kit
  if {$with_lef} {
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach macro $kit(macros) {
      read_lef $kit(platform)/lef/$macro.lef
    }
  }
  define_corners {*}$kit(corners)
  foreach corner $kit(corners) {
    lassign $kit(lib,$corner) cell_lib macro_corner
    read_liberty -corner $corner $kit(platform)/lib/$cell_lib.lib
    foreach macro $kit(macros) {
      read_liberty -corner $corner [macro_liberty ${macro}_$macro_corner]
    }
  }
}

# Open a stage database with its timing views
# The clock is estimated on the layer that its routes take, where the level sets one.
proc open_stage {odb {sdc ""}} {
  global kit design route
  read_kit 0
  read_db $odb
  if {$sdc ne ""} {
    read_sdc $sdc
  }
  source $kit(platform)/setRC.tcl
  if {[info exists route(clock_wire_layer)]} {
    set_wire_rc -clock -layer $route(clock_wire_layer)
  }
}

# Write a stage database and say so
proc save_stage {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
  puts "flow: wrote $odb"
}

# Fail the stage with a message
proc flow_error {message} {
  puts "flow: ERROR $message"
  exit 1
}

# Find a macro by a pattern on its name
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

# Measure a union of rectangles in um2
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    lappend xs $x1 $x2
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x1 <= $left && $x2 >= $right} {
        lappend spans [list $y1 $y2]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y1 y2
      if {$y2 <= $top} continue
      set covered [expr {$covered + $y2 - max($y1, $top)}]
      set top $y2
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# Split clock nets over the fanout limit
# The tree builder's upper levels can drive up to 32 buffers, against Liberty's fanout limit of 8. Each such net is
# cut into groups of loads in order of x, each behind a buffer at its group's centre, so every load gains the same
# delay.
proc split_clock_fanout {max_fanout buffer prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] <= $max_fanout} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($max_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $members {
        lassign $load x y pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins $pin
      }
      set location [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
      set name ${prefix}_${split}_$group
      insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name ${name}_net -location $location
    }
    puts "flow: split [$net getName] ([llength $loads] loads) into $groups groups"
    incr split
  }
  return $split
}

# Find a point inside the core a given distance in from a pin, in um
proc inside_pin {bterm distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set reach [expr {$distance + 2.0}]
  if {$x < [$die xMin] / double($dbu) + $reach} {
    set x [expr {$x + $distance}]
  } elseif {$x > [$die xMax] / double($dbu) - $reach} {
    set x [expr {$x - $distance}]
  } elseif {$y < [$die yMin] / double($dbu) + $reach} {
    set y [expr {$y + $distance}]
  } else {
    set y [expr {$y - $distance}]
  }
  return [list $x $y]
}
