# lec_core release 1.2 spare groups, revision and decap
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
source eco/spares_settings.tcl
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1
set change(max_fanout) 8
set change(buffer) sg13g2_buf_4
set change(mux2) sg13g2_mux2_1
set change(neighbour_reach) 2.0
set change(neighbour_net_pins) 6
set change(route_attempts) 5
set revision(value) 0x0102
set revision(bits) 16
set revision(read) sg13g2_a21o_1
set revision(decode_high) sg13g2_nor4_1
set revision(decode_low) sg13g2_nor2_1
set revision(decode) sg13g2_and3_1
set clock_reach 60.0
set split_reach 150.0
set reset_reach 100.0
set decap(master) sg13g2_decap_8
set expected(logic) 1321
set expected(decap) 12862
set decap(keep) 4
set decap(free_run) 40

open_stage $::env(SPARES_INPUT) constraints/lec_core_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source eco/procs.tcl

# Expected cells by kind
# Each group holds the kit and its ties. The revision adds a tie pair a bit, a read gate a bit, the address
# decode and the two buffers that share the decode among the read gates.
set groups [llength [spare_points $floorplan(halo)]]
set group_cells [expr {[llength $spares(cells)] + [llength $spares(ties)]}]
set expected(spares) [expr {$groups * $group_cells}]
set expected(revision) [expr {2 * $revision(bits) + $revision(bits) + 3 + 2}]
puts "flow: expecting $groups groups of $group_cells cells ($expected(spares)) and $expected(revision) revision cells"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental

# Find a net with room for one more sink among a net's buffer tree, nearest a point
# Where every net of the tree is full, the sink of the nearest net that lies nearest the point moves behind an added
# buffer, whose output net takes the new sink too.
set splits {}
proc net_with_room {net x y name kind} {
  global change splits
  set tree [buffer_tree $net]
  set best ""
  set reach 1e30
  set full ""
  set full_reach 1e30
  foreach candidate $tree {
    if {[$candidate isDoNotTouch]} continue
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} {
      set distance 0
    } else {
      lassign [[$driver getInst] getLocation] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    }
    if {[sink_count $candidate] < $change(max_fanout)} {
      if {$distance < $reach} {
        set reach $distance
        set best $candidate
      }
    } elseif {$distance < $full_reach} {
      set full_reach $distance
      set full $candidate
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {$full eq ""} {
    flow_error "no net of the tree of $name can take a sink"
  }
  set nearest ""
  set reach 1e30
  foreach iterm [$full getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $reach} {
      set reach $distance
      set nearest $iterm
    }
  }
  set buffer [buffer_pins ${name}_split $full [list $nearest]]
  dict incr splits $kind
  return [pin_net $buffer X]
}

# Revision ties and read gates
# Bit b of REVISION is ORed into bit b of the read data when the address is 0x08, where the read data of release
# 1.1 is 0. Each gate goes in front of the response register's load input. The bit nets, like the spare groups'
# tie nets, are marked do-not-touch, so that no repair round buffers a tie.
set revision_cells {}
set responses {}
for {set bit 0} {$bit < $revision(bits)} {incr bit} {
  lappend responses [find_inst "u_spi/response_data\[$bit\]_reg"]
}
lassign [centre $responses] decode_x decode_y
set address {}
foreach bit {0 1 2 3 4 5 6} {
  lappend address [net_with_room [find_net "req_addr\[$bit\]"] $decode_x $decode_y u_regs/eco_revision_address_$bit \
    address]
}
set decode_high [add_cell $revision(decode_high) u_regs/eco_revision_decode_high $decode_x $decode_y]
foreach pin {A B C D} bit {6 5 4 2} {
  connect $decode_high $pin [lindex $address $bit]
}
set decode_low [add_cell $revision(decode_low) u_regs/eco_revision_decode_low $decode_x $decode_y]
connect $decode_low A [lindex $address 1]
connect $decode_low B [lindex $address 0]
set decode [add_cell $revision(decode) u_regs/eco_revision_decode $decode_x $decode_y]
foreach pin {A B C} cell [list $decode_high $decode_low ""] {
  if {$cell eq ""} {
    connect $decode $pin [lindex $address 3]
    continue
  }
  set net [add_net [$cell getName]_y]
  connect $cell Y $net
  connect $decode $pin $net
}
set select [add_net u_regs/eco_revision_select]
connect $decode X $select

set read_pins {}
for {set bit 0} {$bit < $revision(bits)} {incr bit} {
  set response [lindex $responses $bit]
  lassign [load_mux $response] response_select response_pin read_net
  set response_mux [driver_of [pin_net $response D]]
  lassign [$response_mux getLocation] x y
  set value [expr {($revision(value) >> $bit) & 1}]
  set high [add_cell sg13g2_tiehi u_regs/u_revision.u_bit${bit}_high $x $y]
  set low [add_cell sg13g2_tielo u_regs/u_revision.u_bit${bit}_low $x $y]
  set bit_net [add_net "u_regs/revision\[$bit\]"]
  if {$value} {
    connect $high L_HI $bit_net
  } else {
    connect $low L_LO $bit_net
  }
  set gate [add_cell $revision(read) "u_regs/eco_revision_read_$bit" $x $y]
  connect $gate A2 $bit_net
  $bit_net setDoNotTouch 1
  connect $gate B1 $read_net
  lappend read_pins [list $x [$gate findITerm A1]]
  set out [add_net "u_regs/eco_revision_rdata\[$bit\]"]
  connect $gate X $out
  [$response_mux findITerm $response_pin] connect $out
}
set read_pins [lmap entry [lsort -integer -index 0 $read_pins] {lindex $entry 1}]
foreach half {0 1} {
  buffer_pins u_regs/eco_revision_select_$half $select [lrange $read_pins [expr {8 * $half}] [expr {8 * $half + 7}]]
}
proc split_count {kind} {
  global splits
  return [expr {[dict exists $splits $kind] ? [dict get $splits $kind] : 0}]
}

set revision_added [llength $added]
set expected(revision) [expr {$expected(revision) + [split_count address]}]
puts "flow: REVISION $revision(value) on $revision(bits) tie pairs, $revision_added cells,\
  [split_count address] of them address splits"
if {$revision_added != $expected(revision)} {
  flow_error "the revision added $revision_added cells, not $expected(revision)"
}

# Clock leaves by branch
# A leaf is a net that drives flop clock pins. Its branch is the clock gate or clock multiplexer above it.
proc clock_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^sg13g2_(s?lgcp|mux2)} [[$inst getMaster] getName]]} {
      return [string map {\\ ""} [$inst getName]]
    }
    if {[$inst findITerm A] eq "NULL"} {
      return ""
    }
    set net [pin_net $inst A]
  }
  return ""
}

set leaves {}
set leaf_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm RESET_B] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [list $net [clock_branch $net]]
  }
  dict lappend leaf_flops [lindex [dict get $leaves [$net getName]] 1] $inst
}
foreach domain {lane clk bclk sclk} {
  set branch($domain) $spares(branches,$domain)
  set count 0
  dict for {name entry} $leaves {
    if {[lindex $entry 1] in $branch($domain)} {
      incr count
    }
  }
  if {$count == 0} {
    flow_error "no clock leaf below $branch($domain)"
  }
  puts "flow: $count leaves for $domain below [llength $branch($domain)] gates or clock multiplexers"
}

# Pick a leaf of a domain's branches with room nearest a point, or split a full one near it
# A new leaf buffer, of the full leaf's master, stands beside that leaf's buffer on the same parent net and takes
# the spare flop, so that the parent gains a short stub and no sink of the tree a long wire. The nearest full leaf
# whose parent has room, within 150 um, is taken. A build that hung such buffers on the hub's trunk, at the groups,
# raised CLK insertion by 0.43 ns, so a leaf whose parent is full is passed over. Past that reach the nearest leaf
# with room serves.
proc clock_leaf {gates x y name} {
  global leaves change clock_reach split_reach dbu splits
  set best ""
  set reach 1e30
  set full {}
  dict for {leaf_name entry} $leaves {
    lassign $entry net leaf_gate
    if {$leaf_gate ni $gates} continue
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {[sink_count $net] < $change(max_fanout)} {
      if {$distance < $reach} {
        set reach $distance
        set best $net
      }
    } else {
      lappend full [list $distance $net $leaf_gate]
    }
  }
  if {$best ne "" && $reach <= $clock_reach * $dbu} {
    return $best
  }
  foreach entry [lsort -real -index 0 $full] {
    lassign $entry distance net
    if {$distance > $split_reach * $dbu} break
    set leaf_buffer [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_buf_} [[$leaf_buffer getMaster] getName]]} continue
    set parent [pin_net $leaf_buffer A]
    if {[sink_count $parent] >= $change(max_fanout)} continue
    lassign [$leaf_buffer getLocation] buffer_x buffer_y
    set buffer [add_cell [[$leaf_buffer getMaster] getName] ${name}_clock $buffer_x $buffer_y]
    connect $buffer A $parent
    set new [add_net ${name}_clock_x]
    $new setSigType CLOCK
    connect $buffer X $new
    dict set leaves [$new getName] [list $new [lindex $entry 2]]
    dict incr splits clock
    puts [format "flow: %s splits [$net getName] %.1f um away, the nearest leaf with room being %.1f um away" $name \
      [expr {$distance / double($dbu)}] [expr {$reach / double($dbu)}]]
    return $new
  }
  if {$best eq ""} {
    flow_error "no leaf below $gates has room, and no full leaf's parent within reach has"
  }
  return $best
}

# Follow a reset net up its buffers to the net that its reset logic drives
proc reset_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && \
    [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
    set net [pin_net [$driver getInst] A]
  }
  return [$net getName]
}

# List the reset pins of every flop with the reset root that drives them
set reset_pins {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set root [reset_root [$pin getNet]]
  lassign [$inst getLocation] pin_x pin_y
  dict lappend reset_pins $root [list $pin $pin_x $pin_y]
}

# Pick the reset net of a spare flop: the net of the nearest reset pin of the domain's resets
# The net must keep room for the flop and an antenna diode, and the pin lie within reach. Otherwise the pin and the
# flop get a buffer of their own beside the pin, so that no long wire loads a reset net's small driver. Synchronizer stages and the SPI unit's transfer
# reset are never among the domain's resets.
proc reset_net {domain x y name} {
  global reset_pins spares change splits reset_reach dbu
  set best ""
  set reach 1e30
  foreach root $spares(resets,$domain) {
    if {![dict exists $reset_pins $root]} {
      flow_error "no reset pin on $root"
    }
    foreach entry [dict get $reset_pins $root] {
      lassign $entry pin pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $reach} {
        set reach $distance
        set best $pin
      }
    }
  }
  set net [$best getNet]
  if {[sink_count $net] <= $change(max_fanout) - 2 && $reach <= $reset_reach * $dbu} {
    return $net
  }
  set buffer [buffer_pins ${name}_reset_split $net [list $best]]
  dict incr splits reset
  return [pin_net $buffer X]
}

# Choose the clock of each hub group
# The groups nearest each unit's flops on that unit's clock take it, the other hub groups the CLK branch.
set points [spare_points $floorplan(halo)]
set hub_clock {}
foreach {domain unit count} $spares(hub_units) {
  set members {}
  foreach gate $branch($domain) {
    foreach flop [dict get $leaf_flops $gate] {
      if {[string match $unit/* [$flop getName]]} {
        lappend members $flop
      }
    }
  }
  if {[llength $members] == 0} {
    flow_error "no $unit flop on $domain"
  }
  lassign [centre $members] unit_x unit_y
  set ranked {}
  foreach point $points {
    lassign $point name region x y
    if {$region ne "hub" || [dict exists $hub_clock $name]} continue
    lappend ranked [list [expr {abs($x * $dbu - $unit_x) + abs($y * $dbu - $unit_y)}] $name]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    dict set hub_clock [lindex $entry 1] $domain
    puts "flow: [lindex $entry 1] on $domain beside $unit"
  }
}

# List the runs of free sites of every row, as row, first x and end x on the row's sites
# Cells, placement blockages (the macros' halos) and rows listed earlier count as taken wherever they overlap a
# row, since the rows under u_state lie off the other rows' pitch.
proc free_gaps {} {
  global row_height site_width
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach key [lsort -unique [list [expr {[$box yMin] / $row_height}] [expr {([$box yMax] - 1) / $row_height}]]] {
      dict lappend boxes $key $entry
    }
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set gaps {}
  set rows_before {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y1 [$box yMin]
    set row_y2 [$box yMax]
    set spans {}
    set nearby {}
    foreach key [lsort -unique [list [expr {$row_y1 / $row_height}] [expr {($row_y2 - 1) / $row_height}]]] {
      if {[dict exists $boxes $key]} {
        lappend nearby {*}[dict get $boxes $key]
      }
    }
    foreach taken [concat $nearby $blocked $rows_before] {
      lassign $taken x1 y1 x2 y2
      if {$y1 < $row_y2 && $y2 > $row_y1 && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend spans [list $x1 $x2]
      }
    }
    lappend rows_before [list [$box xMin] $row_y1 [$box xMax] $row_y2]
    lappend spans [list [$box xMax] [$box xMax]]
    set origin [$box xMin]
    set x $origin
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_x1 span_x2
      set span_x1 [expr {min($span_x1, [$box xMax])}]
      set first [expr {$origin + ($x - $origin + $site_width - 1) / $site_width * $site_width}]
      set last [expr {$origin + ($span_x1 - $origin) / $site_width * $site_width}]
      if {$last > $first} {
        lappend gaps [list $row $first $last]
      }
      set x [expr {max($x, $span_x2)}]
    }
  }
  return $gaps
}

# Find the run of free sites nearest a point that holds a group's flop with room to spare
# Where the logic is dense, the legalizer would otherwise take the flop far from its group.
set gaps [free_gaps]
proc group_anchor {x y} {
  global gaps spares site_width
  set best ""
  set reach 1e30
  foreach gap $gaps {
    lassign $gap row x1 x2
    if {($x2 - $x1) / $site_width < $spares(anchor_sites)} continue
    set gap_y [[$row getBBox] yMin]
    set distance [expr {abs(($x1 + $x2) / 2 - $x) + abs($gap_y - $y)}]
    if {$distance < $reach} {
      set reach $distance
      set best [list [expr {$x1 + $site_width}] $gap_y]
    }
  }
  return $best
}

# Place the spare groups
# The flop of a group starts in the run of free sites nearest its grid point that holds it with room to spare, its
# other cells on a small array around it, and the legalizer takes them to the free sites nearest them.
set spare_added {}
set reset_nets {}
foreach point $points {
  lassign $point name region x y
  lassign [group_anchor [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] x y
  set index 0
  set group {}
  foreach entry [concat $spares(ties) $spares(cells)] {
    set offset_x [expr {($index % 5 - 2) * 6 * $dbu}]
    set offset_y [expr {($index / 5 - 1) * 2 * $row_height}]
    if {[lindex $entry 1] eq $spares(anchor_master)} {
      set offset_x 0
      set offset_y 0
    }
    dict set group [lindex $entry 0] [add_cell [lindex $entry 1] ${name}_[lindex $entry 0] \
      [expr {$x + $offset_x}] [expr {$y + $offset_y}]]
    lappend spare_added [dict get $group [lindex $entry 0]]
    incr index
  }
  foreach entry $spares(ties) {
    lassign $entry tie master pin
    set net [add_net ${name}_${tie}_net]
    connect [dict get $group $tie] $pin $net
    set tie_net($tie) $net
  }
  foreach entry $spares(cells) {
    lassign $entry cell master inputs
    foreach {pin tie} $inputs {
      connect [dict get $group $cell] $pin $tie_net($tie)
    }
  }
  foreach tie [array names tie_net] {
    if {[sink_count $tie_net($tie)] > $change(max_fanout)} {
      flow_error "[$tie_net($tie) getName] drives [sink_count $tie_net($tie)] pins"
    }
    $tie_net($tie) setDoNotTouch 1
  }
  array unset tie_net

  # Join the flop to its region's clock leaf and reset net
  if {$region in {hub hub_south}} {
    set domain [expr {[dict exists $hub_clock $name] ? [dict get $hub_clock $name] : "clk"}]
  } else {
    set domain lane
  }
  set flop [dict get $group flop_0]
  set leaf [clock_leaf $branch($domain) $x $y $name]
  connect $flop CLK $leaf
  set reset [reset_net $domain $x $y $name]
  connect $flop RESET_B $reset
  dict set reset_nets [$reset getName] 1
  puts "flow: $name in $region, flop on [$leaf getName] ($domain) and [$reset getName] ([reset_root $reset])"
}
set group_added [expr {[llength $added] - $revision_added}]
set expected(groups) [expr {$expected(spares) + [split_count clock] + [split_count reset]}]
puts "flow: [llength $points] spare groups, $group_added cells, [split_count clock] clock leaves and\
  [split_count reset] reset nets split"
if {$group_added != $expected(groups)} {
  flow_error "the groups added $group_added cells, not $expected(groups)"
}

# Check the fanout of every net that the change touches
set crowded 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[sink_count $net] > $change(max_fanout)} {
      puts "flow: [$net getName] has [sink_count $net] sinks"
      incr crowded
    }
  }
}
if {$crowded} {
  flow_error "$crowded nets over the fanout limit of $change(max_fanout)"
}

# Legalize the new cells with every 1.1 cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Measure how far each group spread about its centre
set spread_limit [expr {$spares(spread) * $dbu}]
foreach point $points {
  set name [lindex $point 0]
  set members [lsearch -all -inline -glob [lmap inst $spare_added {$inst getName}] ${name}_*]
  lassign [centre [lmap member $members {find_inst $member}]] centre_x centre_y
  set far 0
  foreach member $members {
    lassign [[find_inst $member] getLocation] inst_x inst_y
    set far [expr {max($far, abs($inst_x - $centre_x) + abs($inst_y - $centre_y))}]
  }
  if {$far > $spread_limit} {
    flow_error [format "%s spread %.1f um about its centre" $name [expr {$far / double($dbu)}]]
  }
}

# Place decap cells in the free rows
# Each run of free sites keeps a few sites at both ends for the repair rounds' cells and for fill, and its middle
# takes as many decap cells as fit. Runs of 40 sites or more stay free, so that the repair rounds' largest cells
# (a clock buffer of 25 sites) find room near any pin, as the legalizer moves no locked cell to make it.
set decap_master [$db findMaster $decap(master)]
set decap_sites [expr {[$decap_master getWidth] / $site_width}]
set decaps 0
foreach gap [free_gaps] {
  lassign $gap row x1 x2
  set free [expr {($x2 - $x1) / $site_width}]
  if {$free >= $decap(free_run)} continue
  set count [expr {($free - 2 * $decap(keep)) / $decap_sites}]
  set start [expr {$x1 + (($free - $count * $decap_sites) / 2) * $site_width}]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $decap_master decap_$decaps]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$start + $index * $decap_sites * $site_width}] [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr decaps
  }
}
puts "flow: $decaps decap cells placed"
global_connect
check_placement -verbose

# Route the changed nets
# Decap cells have no signal pins, so only the new logic cells' neighbours are routed again.
set cells_added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "flow: $cells_added cells added: $group_added for the spare groups, $revision_added for the revision,\
  $decaps decap"
if {$group_added + $revision_added != $expected(logic) || $decaps != $expected(decap)} {
  flow_error "expected $expected(logic) logic and $expected(decap) decap cells (specification, \"Cells added\")"
}
route_change $added spares

# Record every cell for the repair rounds
# The spare groups, ties and decap cells stay in place through the rounds like the 1.1 cells.
set present {}
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
record_release $present 1.2
report_worst_slack -max
report_worst_slack -min
save_stage $::env(SPARES_OUTPUT)
