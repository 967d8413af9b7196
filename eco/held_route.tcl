# lec_core changed nets, routed with every other net held
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
source $::env(HELD_SETTINGS)
source eco/procs.tcl
set build $::env(FLOW_BUILD)
set pass $::env(HELD_PASS)

# Choose the nets of this pass
# The first pass routes the changed and released nets. The second routes again those of the first that break the
# antenna rule, and has nothing to do when none does.
set patch [patch_nets $build/9_patch_nets.txt]
if {$pass == 1} {
  file delete $build/9_route_2.def
  set names [dict keys $patch]
} else {
  set in [open $build/9_route_antenna.txt]
  set names [read $in]
  close $in
  if {![llength $names]} {
    puts "flow: pass 2 has no net to route"
    exit 0
  }
}

# Read the patched DEF, or the first pass's routed DEF
# The detailed router keeps its layers and pin access from one run to the next in a session, so each pass runs in a
# session of its own.
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach macro $kit(macros) {
  read_lef $kit(platform)/lef/$macro.lef
}
read_def [expr {$pass == 1 ? "$build/9_patch.def" : "$build/9_route_1.def"}]
set block [ord::get_db_block]

# Give the nets of this pass their global routes
set routed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    flow_error "no net $name in the DEF"
  }
  if {$pass == 2} {
    odb::dbWire_destroy [$net getWire]
  }
  add_guides $net [lindex [dict get $patch $name] 1]
  dict set routed $name $net
}
puts "flow: pass $pass routes [dict size $routed] nets"

# Hold every other net
# Each signal net becomes a special net whose special wires are its own shapes, patches included, so the router
# routes this pass's nets alone and treats every other wire as fixed. The released nets keep their wires, which the
# router changes only where it must.
set held_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    hold_net $net
    odb::dbWire_destroy [$net getWire]
  } else {
    $net setSpecial
  }
  incr held_count
}
puts "flow: $held_count nets held"

# Route the nets of this pass
# A pin that the change wires up can lie under a held net's Metal2 wire, as REVISION bit 0's tie-high does under
# u_spi/_000_, and is then reached on Metal1 from the side. A net that breaks the antenna rule is routed again
# below Metal4: a jog up to Metal4 near its driver had left the long Metal3 wire beyond it without the driver's
# diffusion while Metal3 is etched.
if {$pass == 1} {
  set layers $held(route_min_layer)-$route(max_layer)
} else {
  set layers $route(min_layer)-$held(antenna_max_layer)
}
set_routing_layers -signal $layers -clock $route(clock_min_layer)-$route(max_layer)
set report $build/reports/held_route_$pass.rpt
detailed_route -output_drc $report -droute_end_iter $route(end_iteration) -verbose 1
write_def $build/9_route_$pass.def
puts "flow: pass $pass routed on $layers, wrote $build/9_route_$pass.def"

# Check the routes
set violations 0
if {[file exists $report]} {
  set in [open $report]
  set violations [llength [regexp -all -inline {violation type} [read $in]]]
  close $in
}
if {$violations} {
  flow_error "$violations routing violations left, see $report"
}
dict for {name net} $routed {
  if {[sink_count $net] && [$net getWire] eq "NULL"} {
    flow_error "net $name is not routed"
  }
}

# List the nets that break the antenna rule
set breaking {}
dict for {name net} $routed {
  if {[$net getWire] ne "NULL" && [check_antennas -net [$net getName]]} {
    lappend breaking $name
  }
}
puts "flow: [llength $breaking] nets break the antenna rule: [lsort $breaking]"
if {$pass == 1} {
  set out [open $build/9_route_antenna.txt w]
  puts $out $breaking
  close $out
} elseif {[llength $breaking]} {
  flow_error "nets still break the antenna rule after the second pass"
}
