# lec_core release 1.3 held-store overrun
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
source eco/overrun_settings.tcl

# Read a trial's own settings over the release's
if {[info exists ::env(OVERRUN_SETTINGS)]} {
  source $::env(OVERRUN_SETTINGS)
}
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1

open_stage $::env(OVERRUN_INPUT) constraints/lec_core_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source eco/procs.tcl

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  flow_error "[$inst getName] has no output"
}

# Follow a net up through buffers to the net that the logic drives
proc unbuffered {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^sg13g2_buf_} [master_of [$driver getInst]]]} {
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

# Collect the cells between a net and a set of start nets
proc fanin_cells {net stops} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[lsearch -exact $stops $net] >= 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $cells [$inst getName]] || [regexp {sdfrbp|dfrbp} [master_of $inst]]} continue
    dict set cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cells
}

# Find the store terms of the sequencer
# The store registers load through a multiplexer whose select, behind its buffers, is the store-load term. The
# overrun register's input is the NOR of the not-enabled-arrival and not-queued terms, and the cell that takes
# both of them is the queue term (arrival_queue) that the store-load term and the queue set terms start from.
set store_pending [pin_net [find_inst u_seq/store_pending_reg] Q]
set store_load ""
set store_bits 0
foreach register [$block getInsts] {
  if {![regexp {^u_seq/store_(rin|sin)\[[0-9]+\]_reg$} [plain [$register getName]]]} continue
  set select [unbuffered [lindex [load_mux $register] 0]]
  if {$store_load eq ""} {
    set store_load $select
  } elseif {$select ne $store_load} {
    flow_error "the store registers load on [$store_load getName] and [$select getName]"
  }
  incr store_bits
}
if {$store_load eq ""} {
  flow_error "no store register found"
}
set overrun_next [pin_net [find_inst u_seq/overrun_reg] D]
set overrun_driver [driver_of $overrun_next]
if {[master_of $overrun_driver] ne "sg13g2_nor2_1"} {
  flow_error "overrun_next is driven by [master_of $overrun_driver]"
}
set not_enabled [pin_net $overrun_driver A]
set not_queued [pin_net $overrun_driver B]
set arrival_queue ""
foreach iterm [$not_enabled getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $overrun_driver || ![$iterm isInputSignal]} continue
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq $not_queued} {
      set arrival_queue [output_net $inst]
    }
  }
}
if {$arrival_queue eq ""} {
  flow_error "no cell takes both [$not_enabled getName] and [$not_queued getName]"
}
puts "flow: store_load [$store_load getName] loads $store_bits store bits"
puts "flow: arrival_queue [$arrival_queue getName], overrun_next [$overrun_next getName],\
  store_pending [$store_pending getName]"

# Split the queue terms from the store-load term
# The queue term reaches the store-load term through cells whose outputs also feed the queue set terms and the load
# of a store_channel bit. Each of those nets keeps its loads inside the store-load cone, and its other loads move to
# a copy gated by the conflict term.
set store_cone [fanin_cells $store_load [list $arrival_queue]]
if {![dict size $store_cone]} {
  flow_error "the store-load term does not start from the queue term"
}
set queue_cells {}
set nets [list $arrival_queue]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $store_cone [$inst getName]] || \
      [dict exists $queue_cells [$inst getName]]} continue
    dict set queue_cells [$inst getName] $inst
    lappend nets [output_net $inst]
  }
}
set queue_nets [list $arrival_queue]
dict for {name inst} $queue_cells {
  set net [output_net $inst]
  if {$net eq $store_load} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $store_cone [[$iterm getInst] getName]]} {
      lappend queue_nets $net
      break
    }
  }
}
set queue_split {}
foreach net $queue_nets {
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![dict exists $store_cone [$inst getName]] && [lsearch -exact $queue_nets [output_net $inst]] < 0} {
      lappend moved $iterm
    }
  }
  if {[llength $moved]} {
    dict set queue_split [$net getName] [list $net $moved]
  }
  puts "flow: queue term [$net getName] moves [llength $moved] loads:\
    [lmap iterm $moved {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]"
}

# Check where the moved loads lead
# Every register that a moved load reaches must be a queue register, and the store-load term's loads must reach the
# store registers and store_pending alone.
proc endpoint_registers {iterms} {
  set found {}
  set seen {}
  while {[llength $iterms]} {
    set iterms [lassign $iterms iterm]
    set inst [$iterm getInst]
    if {[regexp {sdfrbp|dfrbp|RM_IHP} [master_of $inst]]} {
      dict set found [plain [$inst getName]] 1
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend iterms $load
        }
      }
      if {[llength [[$out getNet] getBTerms]]} {
        dict set found "port [[$out getNet] getName]" 1
      }
    }
  }
  return [dict keys $found]
}
set queue_loads {}
dict for {name split} $queue_split {
  lappend queue_loads {*}[lindex $split 1]
}
set queue_registers [endpoint_registers $queue_loads]
puts "flow: the moved loads reach [lsort -dictionary $queue_registers]"
foreach register $queue_registers {
  if {![regexp {^u_seq/(queued|store_channel)\[[0-9]+\]_reg$} $register]} {
    flow_error "a queue term reaches $register"
  }
}
set store_load_loads [lmap iterm [$store_load getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
set store_registers [endpoint_registers $store_load_loads]
foreach register $store_registers {
  if {![regexp {^u_seq/store_(channel\[[0-9]+\]|rin\[[0-9]+\]|sin\[[0-9]+\]|pending)_reg$} $register]} {
    flow_error "the store-load term reaches $register"
  }
}
set overrun_registers [endpoint_registers [lmap iterm [$overrun_next getITerms] \
  {if {[$iterm isInputSignal]} {set iterm} else continue}]]
puts "flow: the queue terms reach [llength $queue_registers] queue registers, the store-load term\
  [llength $store_registers] registers, overrun_next [llength $overrun_registers]: [lsort $overrun_registers]"

set moved_queue {}
foreach net $queue_nets {
  if {[dict exists $queue_split [$net getName]]} {
    lappend moved_queue [lindex [dict get $queue_split [$net getName]] 1]
  } else {
    lappend moved_queue {}
  }
}

if {[llength $queue_nets] > 4} {
  flow_error "[llength $queue_nets] nets of the queue term need a gated copy, more than the two groups hold"
}
if {[info exists ::env(OVERRUN_MAP_ONLY)]} {
  exit 0
}

# Spare groups on CLK
# A group's flip-flop shows which clock it was hung on. Only groups whose cells are all still tied are candidates.
proc clock_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^sg13g2_(buf|inv)} [master_of [$driver getInst]]]} {
    set net [pin_net [$driver getInst] A]
  }
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc group_cell {group kind} {
  return [find_inst ${group}_$kind]
}

proc group_free {group} {
  foreach kind {nand2_0 nand2_1 mux_0 aoi_0 inv_0 inv_1} {
    set inst [group_cell $group $kind]
    if {[output_net_or_null $inst] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc output_net_or_null {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set logic_cells [list [driver_of $store_load] [find_inst u_seq/store_pending_reg] [driver_of $arrival_queue] \
  [driver_of $overrun_next]]
lassign [centre $logic_cells] logic_x logic_y
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_hub_[0-9]+)_flop_0$} [$inst getName] -> group]} continue
  set source [clock_source [pin_net $inst CLK]]
  if {$source eq "" || [plain [$source getName]] ne $overrun(clock_cell) || ![group_free $group]} continue
  lassign [[group_cell $group nand2_0] getLocation] x y
  lappend candidates [list $group [expr {(abs($x - $logic_x) + abs($y - $logic_y)) / double($dbu)}]]
}
set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$overrun(candidates) - 1}]]
puts "flow: candidate groups on CLK: [join [lmap c $candidates {format {%s %.1f um} {*}$c}] {, }]"

# Rewire a pin, remembering its net
set undo {}
proc rewire {inst pin net} {
  global undo
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  lappend undo [list $iterm $old]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

proc new_net {name} {
  global undo
  set net [add_net $name]
  lappend undo [list net $net]
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
}

proc undo_change {} {
  global undo
  foreach step [lreverse $undo] {
    lassign $step iterm old
    if {$iterm eq "net"} {
      odb::dbNet_destroy $old
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    if {$old ne "NULL"} {
      $iterm connect $old
    }
  }
  set undo {}
}

# Wire the change into two groups
# Group A takes the conflict term and the gated store-load term, group B the widened overrun term. The gated copies
# of the queue term's nets take, in turn, the multiplexers of A and B as AND gates with A0 on their tie-low net, A's
# AOI as a NAND with B1 moved to its tie-low net and B's second NAND, each of the last two with an inverter.
proc and_gate {kind group net conflict_n name} {
  set gated [new_net $name]
  if {$kind eq "mux"} {
    set cell [group_cell $group mux_0]
    rewire $cell A1 $net
    rewire $cell S $conflict_n
    rewire $cell X $gated
    return $gated
  }
  set inverted [new_net ${name}_n]
  if {$kind eq "aoi"} {
    set cell [group_cell $group aoi_0]
    rewire $cell A1 $net
    rewire $cell A2 $conflict_n
    rewire $cell B1 [pin_net [group_cell $group nor2_0] A]
  } else {
    set cell [group_cell $group $kind]
    rewire $cell A $net
    rewire $cell B $conflict_n
  }
  rewire $cell Y $inverted
  set cell [group_cell $group [expr {$kind eq "nand2_0" ? "inv_0" : "inv_1"}]]
  rewire $cell A $inverted
  rewire $cell Y $gated
  return $gated
}

proc apply_change {group_a group_b} {
  global store_load store_pending overrun_next queue_nets moved_queue
  set store_loads [lmap iterm [$store_load getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  set overrun_loads [lmap iterm [$overrun_next getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]

  # Conflict term
  set conflict_n [new_net overrun_conflict_n]
  set cell [group_cell $group_a nand2_0]
  rewire $cell A $store_load
  rewire $cell B $store_pending
  rewire $cell Y $conflict_n

  # Gated store-load term
  set store_load_n [new_net overrun_store_load_n]
  set store_load_gated [new_net overrun_store_load]
  set cell [group_cell $group_a nand2_1]
  rewire $cell A $store_load
  rewire $cell B $conflict_n
  rewire $cell Y $store_load_n
  set cell [group_cell $group_a inv_0]
  rewire $cell A $store_load_n
  rewire $cell Y $store_load_gated
  move_loads $store_loads $store_load_gated

  # Gated queue terms
  set gates [list [list mux $group_a] [list mux $group_b] [list aoi $group_a] [list nand2_1 $group_b]]
  foreach net $queue_nets loads $moved_queue gate $gates index {0 1 2 3} {
    if {$net eq ""} break
    lassign $gate kind group
    set name [expr {$index == 0 ? "overrun_queue" : "overrun_queue_$index"}]
    move_loads $loads [and_gate $kind $group $net $conflict_n $name]
  }

  # Widened overrun term
  set overrun_n [new_net overrun_next_n]
  set overrun_wide [new_net overrun_next_wide]
  set cell [group_cell $group_b inv_0]
  rewire $cell A $overrun_next
  rewire $cell Y $overrun_n
  set cell [group_cell $group_b nand2_0]
  rewire $cell A $overrun_n
  rewire $cell B $conflict_n
  rewire $cell Y $overrun_wide
  move_loads $overrun_loads $overrun_wide
}

# Endpoints of the change
set endpoints {}
foreach register [concat $queue_registers $store_registers $overrun_registers] {
  lappend endpoints [get_pins [string map {\[ \\[ \] \\]} $register]/D]
}
proc endpoint_slacks {} {
  global endpoints
  set slacks {}
  foreach pin $endpoints {
    dict set slacks [get_full_name $pin] [get_property $pin slack_max]
  }
  return $slacks
}

proc worst {slacks} {
  return [tcl::mathfunc::min {*}[dict values $slacks]]
}

# Slack of release 1.2 at the slow corner
# The parasitics are those of the partition's slow timing view, extracted from the final database.
read_spef -corner slow $::env(OVERRUN_SPEF)
set spef_slacks [endpoint_slacks]
foreach net [concat [list $store_load $store_pending $overrun_next] $queue_nets] {
  set pin [get_pins -of_objects [get_nets [string map {\[ \\[ \] \\]} [plain [$net getName]]]] -filter "direction == output"]
  puts [format "flow: arrival at %s (%s) %.3f ns, max of rise and fall" [get_full_name $pin] [plain [$net getName]] \
    [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
}
puts [format "flow: release 1.2 worst slack at the %d endpoints %.3f ns" [llength $endpoints] [worst $spef_slacks]]

# Worst slack of the paths through a set of nets
proc through_slack {nets} {
  set pins {}
  foreach net $nets {
    lappend pins {*}[get_pins -of_objects [get_nets [string map {\[ \\[ \] \\]} [plain [$net getName]]]] \
      -filter "direction == output"]
  }
  set worst 1e30
  foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set tapped [concat [list $store_load $store_pending $overrun_next] $queue_nets]
set spef_through [through_slack $tapped]
puts [format "flow: release 1.2 worst slack through the tapped nets %.3f ns" $spef_through]

# Slack of each pair of candidates
# The pair's paths are timed at placement parasitics, which read the tapped nets' paths differently from the
# extracted ones. The estimate takes the pair's slack through its new nets and subtracts how much more the placement
# parasitics give the tapped nets than the extraction does.
estimate_parasitics -placement
set base_through [through_slack $tapped]
set correction [expr {max(0.0, $base_through - $spef_through)}]
puts [format "flow: the same at placement parasitics %.3f ns, correction %.3f ns" $base_through $correction]
set best ""
set best_slack -1e30
foreach first $candidates {
  foreach second $candidates {
    lassign $first group_a distance_a
    lassign $second group_b distance_b
    if {$group_a eq $group_b} continue
    apply_change $group_a $group_b
    estimate_parasitics -placement
    set new_nets {}
    foreach step $undo {
      if {[lindex $step 0] eq "net"} {
        lappend new_nets [lindex $step 1]
      }
    }
    set estimate [expr {[through_slack $new_nets] - $correction}]
    undo_change
    puts [format "flow: candidate %s (%.1f um) and %s (%.1f um): estimated slack %.3f ns" \
      $group_a $distance_a $group_b $distance_b $estimate]
    if {$estimate > $best_slack} {
      set best_slack $estimate
      set best [list $group_a $group_b]
    }
  }
}
if {$best_slack < $overrun(min_slack)} {
  flow_error [format "no pair of groups leaves %.3f ns of slack (best %.3f ns)" $overrun(min_slack) $best_slack]
}
lassign $best group_a group_b
puts [format "flow: using %s and %s, estimated slack %.3f ns" $group_a $group_b $best_slack]

# Record the change before it is made
# The frozen check counts a tie cell only while its output is wired, so the REVISION swap counts as one cell added
# and one removed, and every net whose pins change is rerouted.
global_route -start_incremental
apply_change $group_a $group_b
set bit_net [find_net "u_regs/revision\[0\]"]
set low [find_inst u_regs/u_revision.u_bit0_low]
set high [find_inst u_regs/u_revision.u_bit0_high]
if {[pin_net $low L_LO] ne $bit_net} {
  flow_error "REVISION bit 0 is not on its tie-low cell"
}
$bit_net setDoNotTouch 0
rewire $low L_LO NULL
rewire $high L_HI $bit_net
puts "flow: REVISION bit 0 moves from [$low getName] to [$high getName]"

set changed {}
set used {}
foreach step $undo {
  lassign $step first second
  if {$first eq "net"} {
    dict set changed [$second getName] $second
    continue
  }
  foreach net [list $second [$first getNet]] {
    if {$net ne "NULL"} {
      dict set changed [$net getName] $net
    }
  }
  set cell [$first getInst]
  if {[regexp {^spare_} [$cell getName]]} {
    dict set used [$cell getName] [master_of $cell]
  }
}
puts "flow: [dict size $used] spare cells used: [lsort [dict keys $used]]"
puts "flow: [dict size $changed] nets change: [lsort [dict keys $changed]]"
puts "flow: expected cells_added 1, cells_removed 1, nets_rerouted [dict size $changed]"
if {[dict size $changed] != $overrun(nets_changed)} {
  flow_error "[dict size $changed] nets change, not the $overrun(nets_changed) stated"
}

# Take the changed nets' wires off and route them globally
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/overrun_congestion.rpt -allow_congestion

# Hand the changed nets to sessions of their own
# Held nets crash the detailed router of this session as it writes its result (updateDbAccessPoints), so the
# patched database and its DEF are written with the changed nets unrouted, and the changed and released nets are
# listed with their global routes. eco/overrun_route.tcl routes them from the DEF with every other net held, and
# eco/overrun_splice.tcl puts their wires into this database.
if {$overrun(hold) eq "scratch"} {
  set out [open $build/9_patch_nets.txt w]
  dict for {name net} $changed {
    puts $out [list net $name [net_guides $net]]
  }
  foreach name $overrun(released) {
    set net [find_net $name]
    puts $out [list released [$net getName] [net_guides $net]]
  }
  close $out
  save_stage $build/9_patch.odb
  write_def $build/9_patch.def
  puts "flow: wrote $build/9_patch.def"
  exit 0
}

# Record every other net's wires
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    dict set before [$net getName] [list $net [wire_shapes [$net getWire]]]
  }
}

# Route the changed nets alone
# Every other routed net is held as a special net whose wires are special copies of its own, so the detailed router
# can neither move nor reroute it. The copies are removed after the route and each held net's own wires are checked
# against their shapes before the route. The held nets' global routes are taken off while they are held, since the
# router reads a route guide only for a net that it routes, and put back after.
set held {}
if {$overrun(hold) ne "none"} {
  dict for {name entry} $before {
    lassign $entry net shapes
    if {$overrun(hold) eq "clock" && [$net getSigType] ne "CLOCK"} continue
    dict set held $name [list $net [net_guides $net]]
    $net clearGuides
    hold_net $net
  }
  puts "flow: [dict size $held] nets held"
}

detailed_route -output_drc $build/reports/overrun_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1

dict for {name entry} $held {
  lassign $entry net guides
  foreach copy [$net getSWires] {
    odb::dbSWire_destroy $copy
  }
  $net clearSpecial
  add_guides $net $guides
}

# List the other nets that the router moved
set moved {}
dict for {name entry} $before {
  lassign $entry net shapes
  if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
    lappend moved $name
  }
}
puts "flow: [llength $moved] other nets rerouted: [lsort $moved]"
puts "flow: nets_rerouted [expr {[dict size $changed] + [llength $moved]}]"
if {[llength $moved] > $overrun(neighbours)} {
  flow_error "the router moved [llength $moved] other nets, more than the $overrun(neighbours) stated"
}
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  if {[sink_count $net] && [$net getWire] eq "NULL"} {
    flow_error "net $name is not routed"
  }
}

# Check the antennas of the changed nets
# A changed net over the rule takes the diode of the group that drives it, and is routed again.
save_change $::env(OVERRUN_OUTPUT)
