# lec_core release 1.1 netlist change
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1
set change(flop) sg13g2_sdfrbpq_1
set change(mux2) sg13g2_mux2_1
set change(mux4) sg13g2_mux4_1
set change(bank) sg13g2_nor2b_1
set change(read_or) sg13g2_a21o_1
set change(buffer) sg13g2_buf_4
set change(max_fanout) 8
set change(neighbour_reach) 2.0
set change(neighbour_net_pins) 6
set change(route_attempts) 5
set change(expected_cells) 113

open_stage $::env(BYPASS_INPUT) constraints/lec_core_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)

source eco/procs.tcl

# Add a flop beside a 1.0 register, on its clock and on its reset and scan enable trees
proc add_flop {name q_name reference clock} {
  global change
  lassign [$reference getLocation] x y
  set flop [add_cell $change(flop) $name $x $y]
  set q [add_net $q_name]
  connect $flop Q $q
  connect $flop CLK $clock
  foreach pin {RESET_B SCE} {
    connect $flop $pin [tree_net $reference $pin]
  }
  return $flop
}

# Add the hold multiplexer of a new flop, with the select of its neighbour's
proc add_load_mux {name flop reference load_net} {
  global change
  lassign [load_mux $reference] select load_pin
  set hold_pin [expr {$load_pin eq "A0" ? "A1" : "A0"}]
  lassign [$flop getLocation] x y
  set mux [add_cell $change(mux2) $name $x $y]
  set d [add_net ${name}_d]
  connect $mux S $select
  connect $mux $load_pin $load_net
  connect $mux $hold_pin [pin_net $flop Q]
  connect $mux X $d
  connect $flop D $d
  return [$mux findITerm $load_pin]
}

# Add a level of 4-to-1 multiplexers, each over four nets in order, on two select nets
proc add_mux4_level {prefix inputs select0 select1} {
  global change
  set muxes {}
  set outputs {}
  for {set group 0} {$group < [llength $inputs] / 4} {incr group} {
    set sources [lrange $inputs [expr {4 * $group}] [expr {4 * $group + 3}]]
    set mux [add_cell $change(mux4) $prefix$group {*}[centre [lmap net $sources {driver_of $net}]]]
    foreach net $sources pin {A0 A1 A2 A3} {
      connect $mux $pin $net
    }
    connect $mux S0 $select0
    connect $mux S1 $select1
    set out [add_net $prefix${group}_x]
    connect $mux X $out
    lappend outputs $out
    lappend muxes $mux
  }
  return [list $outputs $muxes]
}

# Build a 32-to-1 multiplexer of the BYPASS bits on five select nets
proc add_select32 {prefix inputs selects end} {
  global change
  lassign [add_mux4_level ${prefix}_a $inputs {*}[lrange $selects 0 1]] level first_muxes
  lassign [add_mux4_level ${prefix}_b $level {*}[lrange $selects 2 3]] upper second_muxes

  # Drive the select pins of each level through a buffer, so each select net gains one sink
  foreach bit {0 1} {
    buffer_pins ${prefix}_s$bit [lindex $selects $bit] [lmap mux $first_muxes {$mux findITerm S$bit}]
    buffer_pins ${prefix}_s[expr {$bit + 2}] [lindex $selects [expr {$bit + 2}]] \
      [lmap mux $second_muxes {$mux findITerm S$bit}]
  }
  lassign [$end getLocation] x y
  set mux [add_cell $change(mux2) ${prefix}_c $x $y]
  connect $mux A0 [lindex $upper 0]
  connect $mux A1 [lindex $upper 1]
  connect $mux S [lindex $selects 4]
  set out [add_net ${prefix}_c_x]
  connect $mux X $out
  return $out
}

# Pick the clock leaf of a new register
# The neighbour's leaf serves while it has room under the fanout limit; otherwise the nearest leaf of the same gate
# that has room.
proc clock_leaf {reference leaves} {
  global change
  set own [pin_net $reference CLK]
  if {[sink_count $own] < $change(max_fanout)} {
    return $own
  }
  return [nearest_with_room $reference $leaves "[$reference getName]/CLK"]
}

set cells_before [llength [$block getInsts]]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental

# Add the BYPASS registers
set control_leaves {}
for {set channel 0} {$channel < 32} {incr channel} {
  lappend control_leaves [pin_net [find_inst "u_regs/chan_alaw\[$channel\]_reg"] CLK]
}
set control_leaves [lsort -unique $control_leaves]
set write_bit [find_net "req_wdata\[4\]"]
set bypass_bits {}
set write_loads {}
for {set channel 0} {$channel < 32} {incr channel} {
  set reference [find_inst "u_regs/chan_alaw\[$channel\]_reg"]
  set flop [add_flop "u_regs/chan_bypass\[$channel\]_reg" "chan_bypass\[$channel\]" $reference \
    [clock_leaf $reference $control_leaves]]
  set load [add_load_mux "u_regs/eco_bypass_load_$channel" $flop $reference $write_bit]
  lassign [[$load getInst] getLocation] x
  lappend write_loads [list $x $load]
  lappend bypass_bits [pin_net $flop Q]
}

# Feed the written bit to the load multiplexers through four buffers, eight loads each in order of x
set write_loads [lmap entry [lsort -integer -index 0 $write_loads] {lindex $entry 1}]
for {set group 0} {$group < 4} {incr group} {
  set group_loads [lrange $write_loads [expr {8 * $group}] [expr {8 * $group + 7}]]
  buffer_pins u_regs/eco_bypass_write_$group $write_bit $group_loads
}
puts "flow: 32 BYPASS registers added"

# Return BYPASS in bit 4 of CHAN_CTRL
# Bit 4 of the read data is 0 throughout the CHAN_CTRL bank in release 1.0, so the bit is ORed in for that bank.
set response [find_inst "u_spi/response_data\[4\]_reg"]
lassign [load_mux $response] response_select response_pin read_bit
set response_mux [driver_of [pin_net $response D]]
set addresses [lmap bit {0 1 2 3 4} {find_net "req_addr\[$bit\]"}]
set selected [add_select32 u_regs/eco_bypass_read $bypass_bits $addresses $response]
lassign [$response getLocation] x y
set bank [add_cell $change(bank) u_regs/eco_bypass_bank $x $y]
connect $bank A [find_net "req_addr\[6\]"]
connect $bank B_N [find_net "req_addr\[5\]"]
set bank_net [add_net u_regs/eco_bypass_bank_y]
connect $bank Y $bank_net
set read_or [add_cell $change(read_or) u_regs/eco_bypass_read $x $y]
connect $read_or A1 $bank_net
connect $read_or A2 $selected
connect $read_or B1 $read_bit
set read_net [add_net "u_regs/eco_req_rdata\[4\]"]
connect $read_or X $read_net
[$response_mux findITerm $response_pin] connect $read_net
puts "flow: read path of bit 4 added in front of [$response_mux getName]"

# Take the per-pass copy in the sequencer
set reference [find_inst u_seq/pass_alaw_reg]
set channels [lmap bit {0 1 2 3 4} {find_net "pass_channel\[$bit\]"}]
set selected [add_select32 u_seq/eco_bypass_select $bypass_bits $channels $reference]
set pass_flop [add_flop u_seq/pass_bypass_reg pass_bypass $reference [pin_net $reference CLK]]
add_load_mux u_seq/eco_bypass_load $pass_flop $reference $selected
puts "flow: pass_bypass added on [[pin_net $pass_flop CLK] getName]"

# Take it again in the channel unit
set reference [find_inst u_chan/alaw_q_reg]
set unit_flop [add_flop u_chan/bypass_q_reg u_chan/bypass_q $reference [pin_net $reference CLK]]
add_load_mux u_chan/eco_bypass_load $unit_flop $reference [pin_net $pass_flop Q]
puts "flow: bypass_q added on [[pin_net $unit_flop CLK] getName]"

# Select the pending Sout byte
# Only the state write data reads sout_q outside its own hold multiplexer and the scan chain, so those loads move to
# the selected byte. A hold buffer on the way to the next scan input stays where it is.
proc only_scan {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [only_scan [pin_net $inst X]]} continue
    return 0
  }
  return 1
}

set select_net [pin_net $unit_flop Q]
set select_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
  set sout [find_inst "u_chan/sout_q\[$bit\]_reg"]
  set sout_net [pin_net $sout Q]
  set hold_mux [driver_of [pin_net $sout D]]
  set loads {}
  foreach iterm [$sout_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $hold_mux || $pin eq "SCD"} continue
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [only_scan [pin_net $inst X]]} continue
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    flow_error "sout_q\[$bit\] has no load in the state write data"
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set mux [add_cell $change(mux2) "u_chan/eco_pending_sout_$bit" $x $y]
  connect $mux A0 $sout_net
  connect $mux A1 [pin_net [find_inst "u_chan/sin_q\[$bit\]_reg"] Q]
  connect $mux S $select_net
  lappend select_pins [$mux findITerm S]
  set out [add_net "u_chan/pending_sout\[$bit\]"]
  connect $mux X $out
  foreach iterm $loads {
    $iterm connect $out
  }
}
buffer_pins u_chan/eco_bypass_select $select_net $select_pins
puts "flow: Sout selection added"

# Check the fanout of every net that the change touches
# The repair rounds split a net one load over the limit, as antenna diodes can leave it, but no further.
set crowded {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[sink_count $net] > $change(max_fanout)} {
      dict set crowded [$net getName] [sink_count $net]
    }
  }
}
dict for {name count} $crowded {
  puts "flow: $name has $count sinks"
  if {$count > $change(max_fanout) + 1} {
    flow_error "$name has $count sinks, more than one over the limit of $change(max_fanout)"
  }
}

set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "flow: $cells_added cells added, $change(expected_cells) expected"
if {$cells_added != $change(expected_cells)} {
  flow_error "the change added $cells_added cells, not $change(expected_cells)"
}

# Legalize the new cells with every 1.0 cell locked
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
global_connect
check_placement -verbose

# Trace the scan chains in order
# Each element is a flop or lockup latch with the clock tree that it traces to.
proc clock_tree {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set inst [driver_of $net]
    switch -regexp -- [[$inst getMaster] getName] {
      {^sg13g2_(buf|dlygate|inv)} {
        set iterm [$inst findITerm A]
      }
      {^sg13g2_s?lgcp} {
        set iterm [$inst findITerm CLK]
      }
      {^sg13g2_mux2} {
        regexp {u_clkmux_([A-Za-z0-9]+)} [$inst getName] -> tree
        return $tree
      }
      default break
    }
  }
  return ""
}

proc scan_successor {net} {
  set nets [list $net]
  set found ""
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master])} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $found
}

proc trace_chain {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set length 0
  while {[llength [set next [scan_successor $net]]] == 1} {
    set inst [lindex $next 0]
    set is_flop [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
    set tree [clock_tree [$inst findITerm [expr {$is_flop ? "CLK" : "GATE_N"}]]]
    lappend elements [list $inst $is_flop $tree]
    incr length $is_flop
    set net [pin_net $inst Q]
  }
  if {[llength $next] > 1} {
    flow_error "chain $chain forks after $length flops"
  }
  return [list $elements $length]
}

set chains {}
set lengths {}
foreach chain {0 1 2 3 4 5} {
  lassign [trace_chain $chain] elements length
  lappend chains $elements
  lappend lengths $length
}
puts "flow: chain lengths before $lengths"

# Share the new flops among the chains
# The chains end within one flop of each other, the longest ones taking the odd flops.
set new_flops {}
foreach inst $added {
  if {[[$inst getMaster] getName] eq $change(flop)} {
    lappend new_flops $inst
  }
}
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $new_flops]}]
set base [expr {$total / 6}]
set odd [expr {$total % 6}]
set order [lsort -integer -decreasing -indices $lengths]
set room {}
foreach chain {0 1 2 3 4 5} {
  dict set room $chain 0
}
foreach chain $order {
  set target [expr {$base + ($odd > 0 ? 1 : 0)}]
  incr odd -1
  dict set room $chain [expr {$target - [lindex $lengths $chain]}]
  if {[dict get $room $chain] < 0} {
    flow_error "chain $chain is already longer than its share of $target"
  }
}

# Stitch each new flop in front of the nearest free element
# The element and the one before it must both be CLK flops outside a synchronizer, so no lockup latch is needed and
# no synchronizer stage gains a load. The pair of new flop and element that lie nearest each other is taken first,
# over every chain that still has room.
set candidates {}
foreach chain {0 1 2 3 4 5} {
  set previous ""
  foreach element [lindex $chains $chain] {
    lassign $element inst is_flop tree
    set usable [expr {$is_flop && $tree eq "clk" && ![string match *stage* [$inst getName]]}]
    if {$usable && $previous ne ""} {
      lappend candidates [list $chain $inst {*}[$inst getLocation]]
    }
    set previous [expr {$usable ? $inst : ""}]
  }
}
set waiting $new_flops
set taken {}
while {[llength $waiting]} {
  set best ""
  set reach 1e30
  foreach flop $waiting {
    lassign [$flop getLocation] x y
    foreach candidate $candidates {
      lassign $candidate chain inst element_x element_y
      set distance [expr {abs($element_x - $x) + abs($element_y - $y)}]
      if {$distance >= $reach || [dict get $room $chain] <= 0 || [dict exists $taken $inst]} continue
      set reach $distance
      set best [list $flop $chain $inst]
    }
  }
  if {$best eq ""} {
    flow_error "no chain element is free for the [llength $waiting] flops left"
  }
  lassign $best flop chain successor
  set scan_net [pin_net $successor SCD]
  [$successor findITerm SCD] connect [pin_net $flop Q]
  connect $flop SCD $scan_net
  dict set taken $successor 1
  dict incr room $chain -1
  set waiting [lsearch -all -inline -not -exact $waiting $flop]
  puts [format "flow: [$flop getName] on chain $chain before [$successor getName], %.1f um away" \
    [expr {$reach / double($dbu)}]]
}
set after [lmap chain {0 1 2 3 4 5} {lindex [trace_chain $chain] 1}]
puts "flow: chain lengths after $after"
if {[tcl::mathop::+ {*}$after] != $total || [tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after] > 1} {
  flow_error "the chains hold [tcl::mathop::+ {*}$after] flops in lengths $after, not $total within one of each other"
}

# Route the new nets
route_change $added bypass

record_release $before 1.0
report_worst_slack -max
report_worst_slack -min
save_stage $::env(BYPASS_OUTPUT)
