# Antenna diodes at the input ports

# Place a diode on each input
# The chip's wires end on the input pins, and their charge reaches the gates behind them. One sg13g2_antennanp
# is placed beside the gate nearest each pin, and the abstract states its diffusion area. The caller runs
# detailed_placement afterwards to legalise them.
proc place_port_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "place_port_diodes: no sg13g2_antennanp in the libraries"
  }
  set core [$block getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set placed 0
  set skipped 0

  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue

    # Skip nets that already have a diode
    set gates {}
    set protected 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {[$cell getType] eq "CORE_ANTENNACELL"} {
        set protected 1
      } elseif {[$iterm isInputSignal]} {
        lappend gates $iterm
      }
    }
    if {$protected} {
      incr skipped
      continue
    }
    if {![llength $gates]} {
      error "place_port_diodes: input [$bterm getName] reaches no gate"
    }

    # Find the gate nearest the pin
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach iterm $gates {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $iterm
        set best_distance $distance
      }
    }

    # Place the diode beside that gate, inside the core
    set gate [$best getInst]
    lassign [$gate getLocation] x y
    set x [expr {$x + [[$gate getMaster] getWidth]}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    set name "port_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    set diode [odb::dbInst_create $block $master $name]
    $diode setOrient [$gate getOrient]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # The port's net is kept from repairs, and odb refuses any new pin on such a net
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    incr placed
  }

  global_connect
  puts "flow: $placed port diodes placed, $skipped ports already protected"
  return $placed
}
