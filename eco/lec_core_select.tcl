# lec_core release 1.5 SPI select flag
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
source eco/select_settings.tcl
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1

open_stage $::env(SELECT_INPUT) constraints/lec_core_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Keep the new signal wires below Metal4
# They run a few hundred microns, and on the upper layers a long run reached a gate ahead of its driver and broke the
# antenna rule, as in release 1.4's second pass.
set_routing_layers -signal $route(min_layer)-$held(antenna_max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source eco/procs.tcl

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc output_net_or_null {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Follow a net up through buffers and hold delay cells to the net that the logic drives
proc unbuffered {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && \
    [regexp {^sg13g2_(buf_|dlygate)} [master_of [$driver getInst]]]} {
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

# Find the SCLK side's reset
# Every register that the reset clears must hang on one net that the logic drives, through buffers and hold delay
# cells alone. The last
# MISO shift bit is named after the output it drives.
set transfer_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_spi/(bit_count|shift_in|read_ready|miso_shift|miso)(\\?\[[0-9]+\\?\])?_reg$} [$inst getName]]} {
    lappend transfer_registers $inst
  }
}
if {[llength $transfer_registers] != 46} {
  flow_error "[llength $transfer_registers] registers of the SCLK side's reset found, not 46"
}
set transfer_root ""
foreach register $transfer_registers {
  set root [unbuffered [pin_net $register RESET_B]]
  if {$transfer_root eq ""} {
    set transfer_root $root
  } elseif {$root ne $transfer_root} {
    flow_error "[$register getName] is reset by [$root getName], not by [$transfer_root getName]"
  }
}
set transfer_gate [driver_of $transfer_root]
set transfer_loads [lmap iterm [$transfer_root getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
puts "flow: SCLK side's reset [plain [$transfer_root getName]] from [master_of $transfer_gate]\
  [plain [$transfer_gate getName]], [llength $transfer_loads] loads"

# Find the nets of spi_cs_n, test_mode and rst_n
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_error "no port $name"
  }
  return [$bterm getNet]
}

# Copies of a port's net behind buffers
proc port_copies {name} {
  return [buffer_tree [port_net $name]]
}

# Spare groups on SCLK
# A group's flip-flop shows which clock it hangs on. Only groups whose logic cells are all still tied are
# candidates, and the nearest to the reset's gate is taken.
proc clock_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^sg13g2_(buf|inv)} [master_of [$driver getInst]]]} {
    set net [pin_net [$driver getInst] A]
  }
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

proc group_free {group} {
  foreach kind {nand2_0 nand2_1 aoi_0 nor2_0 nor2_1 inv_0 inv_1 xor_0 mux_0 buf_0 flop_0} {
    set inst [find_inst ${group}_$kind]
    if {[output_net_or_null $inst] ne "NULL" && $kind ne "flop_0"} {
      return 0
    }
  }
  return [expr {[[[find_inst ${group}_flop_0] findITerm Q] getNet] eq "NULL"}]
}

lassign [$transfer_gate getLocation] gate_x gate_y
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_hub_[0-9]+)_flop_0$} [$inst getName] -> group]} continue
  set source [clock_source [pin_net $inst CLK]]
  if {$source eq "" || [plain [$source getName]] ne $select(clock_cell) || ![group_free $group]} continue
  lassign [$inst getLocation] x y
  lappend candidates [list $group [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]]
}
if {![llength $candidates]} {
  flow_error "no free spare group hangs on $select(clock_cell)"
}
set candidates [lsort -real -index 1 $candidates]
puts "flow: candidate groups on SCLK: [join [lmap c $candidates {format {%s %.1f um} {*}$c}] {, }]"
set group [lindex $candidates 0 0]
set flop [find_inst ${group}_flop_0]
if {[unbuffered [pin_net $flop RESET_B]] ne [unbuffered [port_net rst_n]]} {
  flow_error "$group's flip-flop is reset by [[pin_net $flop RESET_B] getName], not by rst_n"
}

# Pick the copy of a port's net whose driver lies nearest the group
proc nearest_copy {name} {
  global flop
  lassign [$flop getLocation] x y
  set best ""
  set reach 1e30
  foreach net [port_copies $name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    } else {
      lassign [[$driver getInst] getLocation] net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    }
    if {$distance < $reach} {
      set reach $distance
      set best $net
    }
  }
  return $best
}
set cs_net [nearest_copy spi_cs_n]
set test_net [nearest_copy test_mode]
set high_net [pin_net [find_inst ${group}_nand2_0] A]
if {[master_of [driver_of $high_net]] ne "sg13g2_tiehi"} {
  flow_error "$group's nand2_0/A is not on its tie-high net"
}
puts "flow: group $group, spi_cs_n from [plain [$cs_net getName]], test_mode from [plain [$test_net getName]]"
if {[info exists ::env(SELECT_MAP_ONLY)]} {
  exit 0
}

# Rewire a pin, remembering the nets that change, the spares used and the nets held from optimization
set changed {}
set used {}
set untouched {}
proc rewire {inst pin net} {
  global changed used untouched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      dict set untouched [$touched getName] $touched
      $touched setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    dict set changed [$net getName] $net
    $iterm connect $net
  }
  if {[regexp {^spare_} [$inst getName]]} {
    dict set used [$inst getName] [master_of $inst]
  }
  puts "flow: [plain [$inst getName]]/$pin from [expr {$old eq "NULL" ? "none" : [plain [$old getName]]}] to\
    [expr {$net eq "NULL" ? "none" : [plain [$net getName]]}]"
}

# Wire the select flag
# The group's multiplexer gives the flip-flop spi_cs_n inverted, or in test mode the SCLK leaf that it hung on. The
# reset becomes the old reset AND (test_mode OR selected), made as the NOR of the old reset inverted and the NOR of
# test_mode and selected.
global_route -start_incremental
set leaf [pin_net $flop CLK]
set select_edge [add_net u_spi/select_edge]
set select_clk [add_net u_spi/select_clk]
set selected [add_net u_spi/selected]
set select_hold_n [add_net u_spi/select_hold_n]
set transfer_rst [add_net u_spi/transfer_rst]
set select_rst_n [add_net u_spi/select_rst_n]

rewire [find_inst ${group}_inv_0] A $cs_net
rewire [find_inst ${group}_inv_0] Y $select_edge
rewire [find_inst ${group}_mux_0] A0 $select_edge
rewire [find_inst ${group}_mux_0] A1 $leaf
rewire [find_inst ${group}_mux_0] S $test_net
rewire [find_inst ${group}_mux_0] X $select_clk
rewire $flop CLK $select_clk
rewire $flop D $high_net
rewire $flop Q $selected
rewire [find_inst ${group}_nor2_0] A $test_net
rewire [find_inst ${group}_nor2_0] B $selected
rewire [find_inst ${group}_nor2_0] Y $select_hold_n
rewire [find_inst ${group}_inv_1] A $transfer_root
rewire [find_inst ${group}_inv_1] Y $transfer_rst
rewire [find_inst ${group}_nor2_1] A $transfer_rst
rewire [find_inst ${group}_nor2_1] B $select_hold_n
foreach iterm $transfer_loads {
  rewire [$iterm getInst] [[$iterm getMTerm] getName] $select_rst_n
}
rewire [find_inst ${group}_nor2_1] Y $select_rst_n

# Tie the nearest spare diode whose pin is still tied to net, at x y
proc protect {net x y label} {
  global block dbu
  set nearest ""
  set reach 1e30
  foreach inst [$block getInsts] {
    if {![regexp {^spare_.*_diode_0$} [$inst getName]]} continue
    if {[master_of [driver_of [pin_net $inst A]]] ne "sg13g2_tielo"} continue
    lassign [$inst getLocation] diode_x diode_y
    set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
    if {$distance < $reach} {
      set reach $distance
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    flow_error "no tied spare diode is left"
  }
  puts [format "flow: %s's diode %s, %.1f um from %s" [plain [$net getName]] [$nearest getName] \
    [expr {$reach / double($dbu)}] $label]
  rewire $nearest A $net
}

# Protect test_mode
# test_mode is routed on the clock layers, and its new wire breaks the antenna rule at a gate that was on the net
# before, so that gate gets a spare diode.
foreach {name gate} $select(protect) {
  protect [find_net $name] {*}[[find_inst $gate] getLocation] $gate
}

# Buffer and protect the SRAM inputs whose nets are too long for a diode alone
# The spare diode's branch and the route below Metal4 slow the edge at such a pin past the SRAM's slew limit, so
# the pin moves to a net of its own, driven by the spare buffer of the nearest group whose buffer and diode are both
# free, with that diode beside it. The buffer's input then ends the long wire from the driver, so it takes the
# nearest free diode too.
foreach {name pin} $select(buffer_pins) {
  set iterm [[find_inst $name] findITerm $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set reach 1e30
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_.*)_buf_0$} [$inst getName] -> group]} continue
    set diode [find_inst ${group}_diode_0]
    if {[output_net_or_null $inst] ne "NULL" || [master_of [driver_of [pin_net $diode A]]] ne "sg13g2_tielo"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $reach} {
      set reach $distance
      set nearest $group
    }
  }
  if {$nearest eq ""} {
    flow_error "no group has a free buffer and diode"
  }
  set net [$iterm getNet]
  set sram_net [add_net "[plain [$net getName]]_sram"]
  puts [format "flow: %s's buffer and diode %s, %.1f um from %s/%s" [plain [$net getName]] $nearest \
    [expr {$reach / double($dbu)}] [plain $name] $pin]
  rewire [find_inst ${nearest}_buf_0] A $net
  rewire [find_inst $name] $pin $sram_net
  rewire [find_inst ${nearest}_buf_0] X $sram_net
  rewire [find_inst ${nearest}_diode_0] A $sram_net
  protect $net {*}[[find_inst ${nearest}_buf_0] getLocation] ${nearest}_buf_0
}

# Protect the SRAM inputs
# Release 1.0's routes of these nets break the antenna rule in the GDS, where the metal inside the macro and the
# higher metal that joins the driver count, and the flow's check_antennas sees neither. Each takes a spare diode at
# its pin and is routed again below Metal4, where its driver joins it.
foreach {name pin} $select(protect_pins) {
  set iterm [[find_inst $name] findITerm $pin]
  set box [$iterm getBBox]
  protect [$iterm getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [plain $name]/$pin
}

# Set REVISION by swapping tie cells
# A bit whose value changes moves from its tie cell of the old value to that of the new one.
set swaps 0
for {set bit 0} {$bit < 16} {incr bit} {
  set net [find_net "u_regs/revision\[$bit\]"]
  set value [expr {($select(revision) >> $bit) & 1}]
  set low [find_inst "u_regs/u_revision.u_bit${bit}_low"]
  set high [find_inst "u_regs/u_revision.u_bit${bit}_high"]
  set now [expr {[[$high findITerm L_HI] getNet] eq $net}]
  if {!$now && [[$low findITerm L_LO] getNet] ne $net} {
    flow_error "REVISION bit $bit is on neither of its tie cells"
  }
  if {$now == $value} continue
  $net setDoNotTouch 0
  if {$value} {
    rewire $low L_LO NULL
    rewire $high L_HI $net
  } else {
    rewire $high L_HI NULL
    rewire $low L_LO $net
  }
  puts "flow: REVISION bit $bit set to $value"
  incr swaps
}
puts "flow: $swaps REVISION tie swaps"

# Hold the tie nets from optimization again
dict for {name net} $untouched {
  $net setDoNotTouch 1
}

# State the figures that the frozen check will report
puts "flow: [dict size $used] spare cells used: [lsort [dict keys $used]]"
puts "flow: [dict size $changed] nets change: [lsort [lmap name [dict keys $changed] {plain $name}]]"
puts "flow: expected cells_added $swaps, cells_removed $swaps, cells_moved 0, nets_rerouted [dict size $changed]"
if {[dict size $changed] != $select(nets_changed)} {
  flow_error "[dict size $changed] nets change, not the $select(nets_changed) stated"
}

# Recovery slack of the SCLK side's reset at placement parasitics
estimate_parasitics -placement
set worst 1e30
foreach register $transfer_registers {
  set pin [get_pins [string map {\[ \\[ \] \\]} [plain [$register getName]]]/RESET_B]
  set worst [expr {min($worst, [get_property $pin slack_max])}]
}
puts [format "flow: SCLK side's reset estimated recovery slack %.3f ns" $worst]

# Take the changed nets' wires off and route them globally
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/select_congestion.rpt -allow_congestion
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)

# Hand the changed nets to sessions of their own
# The patched database and its DEF are written with the changed nets unrouted and listed with their global routes,
# with the released nets, which keep their wires, for eco/held_route.tcl and eco/held_splice.tcl.
set out [open $build/9_patch_nets.txt w]
dict for {name net} $changed {
  puts $out [list net $name [net_guides $net]]
}
foreach name $select(released) {
  set net [find_net $name]
  puts $out [list released [$net getName] [net_guides $net]]
}
close $out
save_stage $build/9_patch.odb
write_def $build/9_patch.def
puts "flow: wrote $build/9_patch.def"
