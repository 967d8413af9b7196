# kupa_lec floorplan and pad ring
source flow/common/kit.tcl
source flow/kupa_lec/settings.tcl
set build $::env(FLOW_BUILD)

# Read the views and the netlist
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(platform)/lef/sg13g2_io.lef
read_lef $kit(platform)/lef/$pads(bond).lef
read_lef $::env(CHIP_CORE_LEF)
read_verilog $build/synth.v
link_design $design(top)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partition
set core [$block findInst $design(core)]
if {$core eq "NULL" || ![[$core getMaster] isBlock]} {
  flow_error "no partition instance $design(core)"
}
set master [$core getMaster]
set core_width [expr {[$master getWidth] / double($dbu)}]
set core_height [expr {[$master getHeight] / double($dbu)}]
if {abs($core_width - $core_height) > 0.01} {
  flow_error "the partition is not square: $core_width by $core_height um"
}

# Check the partition's abstract
# A shape past the outline widens the abstract's obstruction beyond the pins, and the router then finds no
# access to them.
set outside 0
set shapes [$master getObstructions]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    lappend shapes {*}[$mpin getGeometry]
  }
}
# The partition's first and last rails and the straps' via stacks reach up to 0.63 um past its outline, which the
# 100 um of room around it absorbs, so only shapes further out are faults.
set reach [expr {round(1.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach box $shapes {
  if {[$box xMin] < -$reach || [$box yMin] < -$reach || [$box xMax] > [$master getWidth] + $reach ||
      [$box yMax] > [$master getHeight] + $reach} {
    incr outside
  }
}
if {$outside} {
  flow_error "$outside shapes of the partition's abstract lie outside its outline"
}

# Size the die from the partition
set depth [expr {$die(core_room) + $die(pad_height) + $die(bond_pad) + $die(seal_margin)}]
set side [expr {ceil($core_width + 2 * $depth)}]
set core_x [expr {floor(($side - $core_width) / 2.0 / $die(grid)) * $die(grid)}]
set core_y $core_x
puts [format "flow: partition %.2f um, die %.0f um, partition at (%.2f, %.2f)" $core_width $side $core_x $core_y]

# Make the die
initialize_floorplan -die_area [list 0 0 $side $side] -core_area [list 0 0 $side $side] -site $kit(site)
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Place the partition
$core setOrient R0
$core setLocation [expr {round($core_x * $dbu)}] [expr {round($core_y * $dbu)}]
$core setPlacementStatus FIRM
set core_box [$core getBBox]
$block setCoreArea [odb::new_Rect [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

# Drop the standard-cell rows
# The chip level holds no standard cells, so no row may lie under the partition or the ring.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern "^$design(core)\$" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern "^$design(core)\$" -pin_pattern {^VSS$} -ground
global_connect

# Make the pad rows
set corner_depth [expr {$die(seal_margin) + $die(bond_pad)}]
make_fake_io_site -name IOLibSite -width 1 -height $die(pad_height)
make_fake_io_site -name IOLibCSite -width $die(pad_height) -height $die(pad_height)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $corner_depth

# Give the position of a point along a side
proc along {side x y} {
  if {$side in {north south}} {
    return $x
  }
  return $y
}

# Find the pad cell on a port's net
proc port_pad {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    flow_error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  flow_error "no pad on port $port"
}

# Find the partition pin that a pad cell feeds or reads
proc core_pin {pad} {
  global design
  foreach iterm [$pad getITerms] {
    if {[[$iterm getMTerm] getName] in {p2c c2p}} {
      foreach other [[$iterm getNet] getITerms] {
        if {[[$other getInst] getName] eq $design(core)} {
          return $other
        }
      }
    }
  }
  flow_error "pad [$pad getName] reaches no partition pin"
}

# Find the supply pads of one kind on a side
# Supply pads carry their side's initial in their instance names (u_pad_w05_vdd on the west side).
proc supply_pads {side kind} {
  global pads
  set cell [dict get $pads(supply_cells) $kind]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $cell && [regexp "_pad_[string index $side 0]\[0-9\]" $name]} {
      lappend found $name
    }
  }
  return [lsort $found]
}

# Lay out one side
# Returns the pads in row order with their lower edges along the row. The first and last pads stand level with the
# partition's corners, given as the two end centres, because the corner leads of the QFN lie far beyond the die's
# ends and a pad further in would make its bond wire too steep.
proc side_plan {side first_centre last_centre} {
  global pads
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Name the instances in bond order
  set entries $pads($side)
  foreach kind [dict keys $pads(supply_cells)] {
    set pool($kind) [supply_pads $side $kind]
    set wanted [llength [lsearch -all -exact $entries $kind]]
    if {[llength $pool($kind)] != $wanted} {
      flow_error "$side side lists $wanted $kind pads, the netlist has [llength $pool($kind)]"
    }
  }
  set items {}
  foreach entry $entries {
    if {[dict exists $pads(supply_cells) $entry]} {
      set name [lindex $pool($entry) 0]
      set pool($entry) [lrange $pool($entry) 1 end]
      lappend items [list $name supply {}]
    } else {
      set pad [port_pad $entry]
      set pin [[core_pin $pad] getBBox]
      set target [expr {[along $side [$pin xCenter] [$pin yCenter]] / double($dbu)}]
      lappend items [list [$pad getName] signal $target]
    }
  }
  if {$side in {west north}} {
    set items [lreverse $items]
  }

  # Put the end pads at the partition's corners
  set last_index [expr {[llength $items] - 1}]
  set positions [dict create 0 [expr {round($first_centre - $pads(width) / 2.0)}] \
    $last_index [expr {round($last_centre - $pads(width) / 2.0)}]]

  # Centre each run of signal pads between the ends on the pins that it feeds
  set runs {}
  set index 1
  while {$index < $last_index} {
    if {[lindex $items $index 1] ne "signal"} {
      incr index
      continue
    }
    set first $index
    set targets {}
    while {$index < $last_index && [lindex $items $index 1] eq "signal"} {
      lappend targets [lindex $items $index 2]
      incr index
    }
    set count [llength $targets]
    set centre [expr {[tcl::mathop::+ {*}$targets] / double($count)}]
    for {set i 0} {$i < $count} {incr i} {
      set middle [expr {$centre + ($i - ($count - 1) / 2.0) * $pads(pitch)}]
      dict set positions [expr {$first + $i}] [expr {round($middle - $pads(width) / 2.0)}]
    }
    lappend runs [list $first [expr {$index - 1}]]
  }

  # Spread the other pads between the ends and the runs
  set bounds [list [list 0 [expr {[dict get $positions 0] + $pads(width)}]]]
  foreach run $runs {
    lassign $run first last
    lappend bounds [list $first [dict get $positions $first]]
    lappend bounds [list $last [expr {[dict get $positions $last] + $pads(width)}]]
  }
  lappend bounds [list $last_index [dict get $positions $last_index]]
  foreach {start stop} $bounds {
    lassign $start start_index start_edge
    lassign $stop stop_index stop_edge
    set count [expr {$stop_index - $start_index - 1}]
    set gap [expr {($stop_edge - $start_edge - $count * $pads(width)) / ($count + 1.0)}]
    if {$gap < $pads(min_gap)} {
      flow_error [format "%s side: %.1f um between pads, under the %.1f um minimum" $side $gap $pads(min_gap)]
    }
    for {set i 1} {$i <= $count} {incr i} {
      dict set positions [expr {$start_index + $i}] \
        [expr {round($start_edge + $i * $gap + ($i - 1) * $pads(width))}]
    }
  }

  set plan {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    lappend plan [list [lindex $items $i 0] [dict get $positions $i]]
  }
  return $plan
}

# Place the pads
set rows {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}
set pad_names {}
foreach {pad_side row} $rows {
  set previous -1e9
  foreach entry [side_plan $pad_side $core_x [expr {$core_x + $core_width}]] {
    lassign $entry name location
    if {$location - $previous < $pads(width) + $pads(min_gap)} {
      flow_error "$pad_side side: pads overlap at $location um"
    }
    set previous $location
    place_pad -row $row -location $location $name
    lappend pad_names $name
    puts [format "flow: %-5s %7.1f um %s" $pad_side [expr {$location + $pads(width) / 2.0}] $name]
  }
}

# Fill the ring
place_corners $pads(corner)
foreach {pad_side row} $rows {
  place_io_fill -row $row {*}$pads(fillers)
}
connect_by_abutment

# Place the bond pads
place_bondpad -bond $pads(bond) $pad_names -offset [list [expr {($pads(width) - $die(bond_pad)) / 2.0}] \
  [expr {-$die(bond_pad)}]]
remove_io_rows

# Put each port's pin on its pad cell
# Signal pins sit on Metal5 because no signal may run above it, supply pins on TopMetal2. Each covers the pad
# cell's own pad pin at its outer edge.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set layer_name $route(pin_layer)
  if {[$net getSigType] in {POWER GROUND}} {
    set layer_name $pdn(strap_layer)
    $bterm setSigType [$net getSigType]
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ni {pad vdd vss iovdd iovss}} continue
    if {![[[$iterm getInst] getMaster] isPad] || [[[$iterm getInst] getMaster] getType] eq "PAD_SPACER"} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer rect
      if {$shape_layer ne $layer || min([$rect dx], [$rect dy]) > 3.5 * $dbu} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      $bpin setPlacementStatus FIRM
      incr count
    }
  }
  if {$count == 0} {
    flow_error "port [$bterm getName] has no pin"
  }
}

# Report the ring
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $counts]] {
  puts [format "flow: %4d %s" [dict get $counts $name] $name]
}

save_stage $build/1_floorplan.odb
