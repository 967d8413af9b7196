# lec_core splice of the changed nets
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
source $::env(HELD_SETTINGS)
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1

open_stage $build/9_patch.odb constraints/lec_core_func.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source eco/procs.tcl

# Read the changed and released nets
set routed {}
set own {}
dict for {name entry} [patch_nets $build/9_patch_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_error "no net $name in the patched database"
  }
  dict set routed $name $net
  if {[lindex $entry 0] eq "net"} {
    dict set own $name 1
  }
}

# Collect the routing statements of the routed nets from the routed DEFs
# A later pass's route of a net replaces an earlier one. A net that a pass held has no route in that pass's DEF.
set routes {}
foreach file [lsort -dictionary [glob $build/9_route_*.def]] {
  set texts {}
  set in [open $file]
  while {[gets $in line] >= 0 && $line ne "NETS" && ![string match "NETS *" $line]} {}
  set name ""
  while {[gets $in line] >= 0 && $line ne "END NETS"} {
    if {[regexp {^\s*- (\S+)} $line -> first]} {
      set name [expr {[dict exists $routed $first] ? $first : ""}]
    }
    if {$name ne ""} {
      dict append texts $name " $line"
    }
  }
  close $in
  dict for {name text} $texts {
    if {![dict exists $routes $name] || [string first "+ ROUTED" $text] >= 0} {
      dict set routes $name $text
    }
  }
}
if {[dict size $routes] != [dict size $routed]} {
  flow_error "the routed DEFs hold [dict size $routes] of the [dict size $routed] routed nets"
}

# Write one net's routing statements as its wire
# The statements are those that the DEF writer gives a net without a non-default rule: a layer and points, a via or
# a patch (RECT) relative to the last point, each path begun by ROUTED or NEW.
proc splice_route {net text} {
  global tech block
  if {[$net getNonDefaultRule] ne "NULL"} {
    flow_error "[$net getName] has a non-default rule"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set start [string first "+ ROUTED" $text]
  if {$start < 0} {
    if {[sink_count $net]} {
      flow_error "[$net getName] has no route in the routed DEF"
    }
    return
  }
  set tokens [regexp -all -inline {\S+} [string range $text [expr {$start + 2}] end]]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set x 0
  set y 0
  set index 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    incr index
    switch -- $token {
      ROUTED - NEW {
        set layer [$tech findLayer [lindex $tokens $index]]
        if {$layer eq "NULL"} {
          flow_error "[$net getName]: no layer [lindex $tokens $index]"
        }
        $encoder newPath $layer ROUTED
        incr index
      }
      ( {
        set end [lsearch -exact -start $index $tokens )]
        set point [lrange $tokens $index [expr {$end - 1}]]
        set index [expr {$end + 1}]
        lassign $point new_x new_y extension
        if {$new_x ne "*"} {
          set x $new_x
        }
        if {$new_y ne "*"} {
          set y $new_y
        }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        set index [expr {$index + 6}]
      }
      ";" {
        break
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
          $encoder addVia $via
        } else {
          flow_error "[$net getName]: cannot read '$token' in the routed DEF"
        }
      }
    }
  }
  $encoder end
}

# Splice the routed nets
dict for {name text} $routes {
  splice_route [dict get $routed $name] $text
}
puts "flow: [dict size $routes] routed nets spliced"

# Compare every other net's wires with the base's
set base [odb::dbDatabase_create]
odb::read_db $base $::env(HELD_BASE)
set moved [rerouted_nets $block [[$base getChip] getBlock] $own]
puts "flow: [llength $moved] other nets rerouted: $moved"
puts "flow: nets_rerouted [expr {[dict size $own] + [llength $moved]}]"
if {[llength $moved] > $held(neighbours)} {
  flow_error "[llength $moved] other nets moved, more than the $held(neighbours) stated"
}

save_change $::env(HELD_OUTPUT)
