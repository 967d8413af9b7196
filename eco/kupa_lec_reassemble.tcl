# kupa_lec reassembly around a changed partition
# The top level of the release before is read as it was routed, with the new abstract of the partition in place of
# the old one. Its pins and outline are checked against the old abstract first, since the top's routes end on those
# pins.
source flow/common/kit.tcl
source flow/kupa_lec/settings.tcl
set build $::env(FLOW_BUILD)

# Compare the two abstracts
proc abstract_pins {lef} {
  set in [open $lef]
  set lines [split [read $in] \n]
  close $in
  set pins {}
  set pin ""
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        dict set pins size [lrange $words 1 3]
      }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin {}
      }
      RECT - LAYER {
        if {$pin ne ""} {
          dict lappend pins $pin $words
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  if {![dict exists $pins size]} {
    flow_error "$lef has no size"
  }
  return $pins
}

set old_pins [abstract_pins $::env(CHIP_RELEASE_LEF)]
set new_pins [abstract_pins $::env(CHIP_CORE_LEF)]
if {[dict keys $old_pins] ne [dict keys $new_pins]} {
  flow_error "the abstracts' pins differ"
}
dict for {name shapes} $old_pins {
  if {[dict get $new_pins $name] ne $shapes} {
    flow_error "pin or size $name differs between the abstracts"
  }
}
puts "flow: the release $::env(CHIP_RELEASE) abstract has the [expr {[dict size $old_pins] - 1}] pins and the size of\
  release $::env(CHIP_BASE)"

# Read the top level before the change around the new abstract
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(platform)/lef/sg13g2_io.lef
read_lef $kit(platform)/lef/$pads(bond).lef
read_lef $::env(CHIP_CORE_LEF)
read_def $::env(CHIP_RELEASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the core area to the partition's box, as the floorplan did
# A DEF carries the die but not the core area, which the chip takes from the partition (flow/kupa_lec/floorplan.tcl).
set partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lec_core"} {
    set partition $inst
  }
}
if {$partition eq ""} {
  flow_error "no instance of lec_core"
}
set box [$partition getBBox]
$block setCoreArea [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

# Check every instance is placed
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  flow_error "unplaced instances: $unplaced"
}

# Check the supply nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database, the DEF, the netlist and the die size
# These are the checks and views of flow/kupa_lec/final.tcl, which stays as release 1.0 left it.
write_def $build/final.def
write_verilog -remove_cells [list $pads(corner) $pads(bond) {*}$pads(fillers)] $build/final.v
set die_area [$block getDieArea]
set out [open $build/final.die w]
puts $out [format "%.3f %.3f" [expr {[$die_area dx] / double($dbu)}] [expr {[$die_area dy] / double($dbu)}]]
close $out
save_stage $build/final.odb
