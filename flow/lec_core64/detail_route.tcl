# lec_core64 detailed route
source flow/common/kit.tcl
source flow/lec_core64/settings.tcl
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1
open_stage $build/7_global_route.odb $design(sdc)
read_guides $build/7_global_route.guide
set block [ord::get_db_block]
set db [ord::get_db]

# List the runs of free sites of every row, as row, first x and end x
# Cells and placement blockages (the macros' halos) count as taken wherever they overlap a row.
proc free_runs {site_width} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set runs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    foreach blocked $blockages {
      lassign $blocked x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin]} {
        lappend spans [list $x1 $x2]
      }
    }
    lappend spans [list [$box xMax] [$box xMax]]
    set origin [$box xMin]
    set x $origin
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_x1 span_x2
      set first [expr {$origin + ($x - $origin + $site_width - 1) / $site_width * $site_width}]
      set last [expr {$origin + (min($span_x1, [$box xMax]) - $origin) / $site_width * $site_width}]
      if {$last > $first} {
        lappend runs [list $row $first $last]
      }
      set x [expr {max($x, $span_x2)}]
    }
  }
  return $runs
}

# Place decap cells in the free rows
# Each run of free sites keeps a few sites at both ends for the repair rounds' cells and for fill, and its middle
# takes as many decap cells as fit. Runs of decap(free_run) sites or more stay free, so that the repair rounds'
# largest cells find room near any pin. Decap cells have no signal pins, so the global routes stand.
set site_width [[lindex [$block getRows] 0] getSpacing]
set decap_master [$db findMaster $decap(master)]
set decap_sites [expr {[$decap_master getWidth] / $site_width}]
set decaps 0
foreach run [free_runs $site_width] {
  lassign $run row x1 x2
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
global_connect
check_placement -verbose
puts "flow: $decaps decap cells placed"

# Route in detail
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
detailed_route -output_drc $build/reports/detail_route_drc.rpt \
  -droute_end_iter $route(end_iteration) -verbose 1
check_antennas -report_file $build/reports/detail_route_antennas.rpt
save_stage $build/8_detail_route.odb
