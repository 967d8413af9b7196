# lec_core64 power grid
source flow/common/kit.tcl
source flow/lec_core64/settings.tcl
set build $::env(FLOW_BUILD)
open_stage $build/3_floorplan.odb
set block [ord::get_db_block]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The TopMetal1 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(strap_layer)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer $pdn(strap_layer) -width $pdn(strap_width) -pitch $pdn(strap_pitch) \
  -offset $pdn(strap_offset) -spacing [expr {$pdn(strap_pitch) / 2.0 - $pdn(strap_width)}] -starts_with POWER \
  -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $pdn(strap_layer)]

# Join the upright SRAMs by Metal5 straps
# Their Metal4 VDD!, VDDARRAY! and VSS! pins run upright. A VDD strap is kept over the 38.8 um periphery band at
# the pin edge, where the short VDD! pins lie, and the rest alternate at a pitch that leaves most Metal5 tracks free.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach macro $kit(macros) {
  set height [expr {[[[ord::get_db] findMaster $macro] getHeight] / $dbu}]
  set pairs [expr {int(($height - 2 * 19.4) / $pdn(sram_strap_pitch))}]
  foreach orient {R0 MX} {
    if {$orient eq "R0"} {
      set offset 19.4
    } else {
      set offset [expr {$height - 19.4 - $pairs * $pdn(sram_strap_pitch)}]
    }
    define_pdn_grid -macro -name ${macro}_$orient -cells $macro -orient $orient -grid_over_boundary \
      -voltage_domains CORE
    add_pdn_stripe -grid ${macro}_$orient -layer Metal5 -width $pdn(sram_strap_width) \
      -pitch $pdn(sram_strap_pitch) -offset $offset \
      -spacing [expr {$pdn(sram_strap_pitch) / 2.0 - $pdn(sram_strap_width)}] -starts_with POWER
    add_pdn_connect -grid ${macro}_$orient -layers {Metal4 Metal5}
    add_pdn_connect -grid ${macro}_$orient -layers [list Metal5 $pdn(strap_layer)]
  }
}

# Join the turned SRAMs to the TopMetal1 straps
# Their Metal4 pins run horizontally, under the vertical straps, so a via stack joins them directly.
define_pdn_grid -macro -name sram_turned -cells $kit(macros) -orient {R90 R270 MXR90 MYR90} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_connect -grid sram_turned -layers [list Metal4 $pdn(strap_layer)]

pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage $build/4_pdn.odb
