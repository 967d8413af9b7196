# lec_core64 targeted round on the routed database
# This level's eco.tcl with one more edit, for the round that closing.sh runs after the closing rounds.
source flow/common/derived.tcl

# Targeted round
# The round leaves out the resizer's design and timing repair, which judges the nets that it changes by placement
# estimates: on this die a closing round with it had more misses after it than before (8 to 12). The round splits
# and upsizes on the extracted values as eco.tcl does, and gives each endpoint that misses hold at any corner a delay
# cell at its pin, if its setup slack covers the cell.
set eco64(hold_cell) sg13g2_dlygate4sd1_1
set eco64(hold_margin) 0.02
set eco64(hold_setup_room) 1.0
proc fix_hold {} {
  global eco64
  set block [ord::get_db_block]
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $eco64(hold_margin)] {
    dict set endpoints [get_full_name [$path_end pin]] [$path_end pin]
  }
  set count 0
  dict for {name pin} $endpoints {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $eco64(hold_setup_room)} {
      puts "flow: $name misses hold by [format %.3f $hold] ns,\
        and its setup slack [format %.3f $setup] ns leaves no room"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set buffer_name eco_${::round}_hold_[incr ::eco_split_count]
    insert_buffer -buffer_cell $eco64(hold_cell) -load_pins [list $name] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 5.0}]]
    puts "flow: $name, hold [format %.3f $hold] ns and setup [format %.3f $setup] ns, gets $eco64(hold_cell)"
    incr count
  }
  return $count
}

# Mend the misses that only sign-off's parasitics show
# The sign-off run of commit f4e0cce's build read 64.55 fF on u_hist[0]'s A_DOUT[5], whose load diode and wire the
# flow's extraction put under its 10% margin, and hold -0.031 ns in shift at the fast corner from scan_in[2], a path
# that this round, run in func, does not time. The SRAM output is split at the pin, and the scan input's flip-flop
# gets a delay cell at its pin, as fix_hold gives one.
set eco64(signoff_splits) {{u_hist\[0\].u_sram.u_macro} A_DOUT[5]}
set eco64(signoff_holds) {{u_spi/req_wdata\[15\]_reg} SCD}
proc fix_signoff {} {
  global eco eco64
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach {inst_name pin_name} $eco64(signoff_splits) {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set buffer_name eco_${::round}_split_[incr ::eco_split_count]
    insert_buffer -buffer_cell $eco(split_buffer) -net [[$iterm getNet] getName] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [driver_place $iterm -5.0]
    puts "flow: $inst_name/$pin_name split at the pin"
    incr count
  }
  foreach {inst_name pin_name} $eco64(signoff_holds) {
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set buffer_name eco_${::round}_hold_[incr ::eco_split_count]
    insert_buffer -buffer_cell $eco64(hold_cell) -load_pins [list [string map {\\ ""} $inst_name]/$pin_name] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 5.0}]]
    puts "flow: $inst_name/$pin_name gets $eco64(hold_cell)"
    incr count
  }
  return $count
}

# Run eco.tcl with the targeted edit added to its list
set file [open flow/lec_core64/eco.tcl]
set text [read $file]
close $file
set call "derived_stage lec_core lec_core64 eco \{\n"
if {[string first $call $text] < 0} {
  puts "flow: ERROR eco.tcl has no derived_stage call to extend"
  exit 1
}
set targeted {  {repair_design -slew_margin $eco(electrical_margin) -cap_margin $eco(electrical_margin)
# Buffers are never taken out, since the tree's balance buffers would go with them.
repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $eco(hold_margin)}
  {puts "flow: [fix_hold] delay cells for hold"
puts "flow: [fix_signoff] pins from sign-off mended"}
}
eval [string map [list $call "$call$targeted"] $text]
