# lec_core spare groups of release 1.2

# Group kit
# Each entry: cell name within the group, master, and the tie of each input. Every tie cell drives at most eight
# pins, the kit's fanout limit. The flop's clock and reset join its region's clock leaf and reset net.
set spares(cells) {
  {nand2_0 sg13g2_nand2_1 {A high B high}}
  {nand2_1 sg13g2_nand2_1 {A high B high}}
  {aoi_0 sg13g2_a21oi_1 {A1 high A2 high B1 high}}
  {nor2_0 sg13g2_nor2_1 {A low_0 B low_0}}
  {nor2_1 sg13g2_nor2_1 {A low_0 B low_0}}
  {inv_0 sg13g2_inv_1 {A low_0}}
  {inv_1 sg13g2_inv_1 {A low_0}}
  {xor_0 sg13g2_xor2_1 {A low_0 B low_0}}
  {mux_0 sg13g2_mux2_1 {A0 low_1 A1 low_1 S low_1}}
  {buf_0 sg13g2_buf_2 {A low_1}}
  {flop_0 sg13g2_sdfrbpq_1 {D low_1 SCD low_1 SCE low_1}}
  {diode_0 sg13g2_antennanp {A low_1}}
}
set spares(ties) {
  {high sg13g2_tiehi L_HI}
  {low_0 sg13g2_tielo L_LO}
  {low_1 sg13g2_tielo L_LO}
}

# Grid per region
# Each entry: region, columns, rows. The regions' boxes follow from the macros and their halos. The hub's three
# rows under u_state, west of its main box, hold the west pins' buffers and get a group of their own.
set spares(grid) {
  {hub 4 6}
  {hub_south 1 1}
  {V 1 18}
  {U 9 2}
  {L 9 2}
}
set spares(reach) 250.0
set spares(max_fanout) 8
set spares(spread) 50.0
set spares(anchor_master) sg13g2_sdfrbpq_1
set spares(anchor_sites) 40

# Clock branches of the flops per region
# Each domain lists the clock gates and clock multiplexers whose leaves its spares may join. In the hub, the groups
# nearest the TDM unit's and the SPI unit's flops take those units' clocks, and the rest the CLK branch of the
# sequencer, registers and channel unit, ungated or below one of their gates, whichever leaf lies nearest.
set spares(branches,lane) {u_gate_lane.u_cell}
set spares(branches,clk) {
  u_clkmux_clk.u_cell u_gate_chan.u_cell u_regs/u_gate_control.u_cell u_regs/u_gate_status.u_cell
  u_spi/u_gate_response.u_cell u_tdm/u_gate_buffer.u_cell u_seq/u_gate_arrival.u_cell u_seq/u_gate_access.u_cell
  u_seq/u_gate_pass.u_cell u_seq/u_gate_report.u_cell
}
set spares(branches,bclk) {u_clkmux_bclk.u_cell}
set spares(branches,sclk) {u_clkmux_sclk.u_cell}
set spares(hub_units) {bclk u_tdm 2 sclk u_spi 2}

# Resets of the flops per clock domain
# A flop takes the reset of the flops nearest it: in the hub, the registers' and SPI unit's chip reset or the
# sequencer's and TDM unit's core reset.
set spares(resets,lane) {core_rst_n}
set spares(resets,clk) {clk_rst_n core_rst_n}
set spares(resets,bclk) {bclk_rst_n}
set spares(resets,sclk) {rst_n}

# Region boxes in um, from the macros and their halos
proc spare_regions {halo} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach name {coef_0 coef_2 coef_3 hist_0 hist_3 state} pattern {
    *u_coef?0?.u_sram.u_macro *u_coef?2?.u_sram.u_macro *u_coef?3?.u_sram.u_macro
    *u_hist?0?.u_sram.u_macro *u_hist?3?.u_sram.u_macro *u_state.u_sram.u_macro
  } {
    set inst [find_macro $pattern]
    if {[llength $inst] != 1} {
      flow_error "no single macro matches $pattern"
    }
    set box [$inst getBBox]
    set macro($name) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}]
  }
  set core [$block getCoreArea]
  set core_top [expr {[$core yMax] / $dbu}]
  set core_right [expr {[$core xMax] / $dbu}]
  set west [expr {[lindex $macro(coef_3) 2] + $halo}]
  set east [expr {[lindex $macro(coef_0) 0] - $halo}]
  dict set regions hub [list [expr {[lindex $macro(state) 2] + $halo}] [expr {[lindex $macro(hist_3) 3] + $halo}] \
    $west [expr {[lindex $macro(coef_3) 1] - $halo}]]
  dict set regions hub_south [list 0.0 [expr {[lindex $macro(hist_3) 3] + $halo}] \
    [expr {[lindex $macro(state) 2] + $halo}] [expr {[lindex $macro(state) 1] - $halo}]]
  dict set regions V [list $west 0.0 $east $core_top]
  dict set regions U [list $east [expr {[lindex $macro(hist_0) 3] + $halo}] $core_right \
    [expr {[lindex $macro(coef_0) 1] - $halo}]]
  dict set regions L [list $east [expr {[lindex $macro(coef_2) 3] + $halo}] $core_right \
    [expr {[lindex $macro(hist_0) 1] - $halo}]]
  return $regions
}

# Grid points of every group in um: name, region, x, y
proc spare_points {halo} {
  global spares
  set regions [spare_regions $halo]
  set points {}
  foreach entry $spares(grid) {
    lassign $entry region columns rows
    lassign [dict get $regions $region] x1 y1 x2 y2
    set pitch_x [expr {($x2 - $x1) / $columns}]
    set pitch_y [expr {($y2 - $y1) / $rows}]
    set index 0
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list spare_${region}_$index $region [expr {$x1 + ($column + 0.5) * $pitch_x}] \
          [expr {$y1 + ($row + 0.5) * $pitch_y}]]
        incr index
      }
    }
  }
  return $points
}
