# Antenna diodes at the SRAMs' pins

# Create a diode at x y, kept inside the core, on net
proc macro_diode_add {block master name x y net} {
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set diode [odb::dbInst_create $block $master [regsub -all {[^A-Za-z0-9_]} $name _]]
  if {$diode eq "NULL"} {
    error "place_macro_diodes: $name exists already"
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  # A net kept from repairs refuses any new pin
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
}

# Place a diode at each SRAM input and at each gate that an SRAM drives
# check_antennas counts the gate area that an SRAM's abstract gives behind each input, but not the metal inside the
# macro, and a macro output reaches its driver only through the macro's own metal, so it passes nets that break the
# rule in the GDS. One sg13g2_antennanp goes just outside the macro's
# halo, in line with each input pin, and one beside each gate on a macro output's net. The caller runs
# detailed_placement afterwards to legalise them.
proc place_macro_diodes {halo_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "place_macro_diodes: no sg13g2_antennanp in the libraries"
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [expr {round(($halo_um + 1.0) * [$block getDbUnitsPerMicron])}]
  set inputs 0
  set loads 0
  set macros 0

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        # In line with the pin, outside the macro's nearest edge and its halo
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list \
          [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] [expr {$pin_y - $height / 2}]] \
          [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] [expr {$pin_y - $height / 2}]] \
          [list [expr {$pin_y - [$box yMin]}] [expr {$pin_x - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
          [list [expr {[$box yMax] - $pin_y}] [expr {$pin_x - $width / 2}] [expr {[$box yMax] + $gap}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
        macro_diode_add $block $master "macro_diode_$pin_name" $x $y $net
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock] || \
            [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} continue
          lassign [$gate getLocation] x y
          set x [expr {$x + [[$gate getMaster] getWidth]}]
          macro_diode_add $block $master "load_diode_[$gate getName]/[[$load getMTerm] getName]" $x $y $net
          incr loads
        }
      }
    }
  }
  if {!$macros} {
    error "place_macro_diodes: no macro in the design"
  }

  global_connect
  puts "flow: $inputs diodes at the inputs and $loads at the gates driven by $macros macros"
  return [expr {$inputs + $loads}]
}
