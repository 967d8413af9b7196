# Flat timing of kupa_lec through the pads

set script [file normalize [info script]]
set chip_run [expr {[info exists ::env(FLAT_CHIP_RUN)] ? $::env(FLAT_CHIP_RUN) : "build/signoff/kupa_lec"}]
set core_run [expr {[info exists ::env(FLAT_CORE_RUN)] ? $::env(FLAT_CORE_RUN) : "build/signoff/lec_core"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat_timing"}]
set jobs [expr {[info exists ::env(FLAT_JOBS)] ? $::env(FLAT_JOBS) : 2}]
set chip [expr {[info exists ::env(FLAT_CHIP)] ? $::env(FLAT_CHIP) : "kupa_lec"}]
set core [expr {[info exists ::env(FLAT_CORE)] ? $::env(FLAT_CORE) : "lec_core"}]
set sessions {func/slow func/fast shift/slow shift/fast}
set spef_corner(slow) slow_1p08V_125C
set spef_corner(fast) fast_1p32V_m40C
set pad_lib(slow) sg13g2_io_slow_1p08V_3p0V_125C
set pad_lib(fast) sg13g2_io_fast_1p32V_3p6V_m40C

# Limits
# A limit may be tightened from the environment to try the check, never loosened.
set limit(clk_insertion) 3.5
set limit(clk_skew) 0.6
set limit(tclk_insertion) 4.0
foreach {name variable} {clk_insertion FLAT_CLK_INSERTION_NS clk_skew FLAT_CLK_SKEW_NS tclk_insertion FLAT_TCLK_INSERTION_NS} {
  if {[info exists ::env($variable)]} {
    if {![string is double -strict $::env($variable)] || $::env($variable) > $limit($name)} {
      puts "flat_timing: FAIL $variable=$::env($variable) is not a number at most $limit($name)"
      exit 1
    }
    set limit($name) $::env($variable)
  }
}

proc fail {reason} {
  puts "flat_timing: FAIL $reason"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

proc ns {value} {
  format %.3f $value
}

# Worst slack of the paths from or to one port, or "none"
proc port_slack {direction port delay} {
  set worst none
  foreach path [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One mode at one corner
proc run_session {session} {
  global kit chip core chip_run core_run out spef_corner pad_lib
  lassign [split $session /] mode corner
  set result [open $out/[string map {/ _} $session].txt.tmp w]
  puts "flat_timing: $session: reading Liberty, netlists and parasitics"

  # Read the kit's Liberty
  set ::env(FLOW_BUILD) $out
  source flow/common/kit.tcl
  if {[info exists ::env(FLAT_MACROS)]} {
    set kit(macros) $::env(FLAT_MACROS)
  }
  lassign $kit(lib,$corner) cell_lib macro_corner
  read_liberty [need_file $kit(platform)/lib/$cell_lib.lib]
  foreach macro $kit(macros) {
    read_liberty [macro_liberty ${macro}_$macro_corner]
  }
  read_liberty [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/$pad_lib($corner).lib]

  # Link both levels
  read_verilog [need_file $core_run/layout/final.v]
  read_verilog [need_file $chip_run/layout/final.v]
  if {![link_design $chip]} {
    error "$chip does not link"
  }
  set partition [get_cells -quiet -filter "ref_name == $core" *]
  if {[llength $partition] != 1 || ![get_property $partition is_hierarchical]} {
    error "$chip holds [llength $partition] linked instances of $core, not one"
  }
  set partition [get_full_name $partition]

  # Constrain the chip and propagate every clock
  # The chip's SDC bounds the partition's clock crossings only when told that the partition is flat.
  set ::clock_tree_built 1
  set ::flat_partition 1
  read_sdc constraints/${chip}_$mode.sdc
  set_propagated_clock [all_clocks]

  # Annotate both levels
  # The SDC's loads are set before the parasitics are read, since a load set afterwards is not seen.
  read_spef [need_file $chip_run/parasitics/$spef_corner($corner).spef]
  read_spef -path $partition [need_file $core_run/parasitics/$spef_corner($corner).spef]
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} $annotation \
      -> listed bare_list partial partial_list]} {
    error "report_parasitic_annotation gave no counts"
  }

  # Skip drivers that load nothing, such as the tree's dummy loads, and the package pins' nets
  # A package pin's net joins the port, its bond pad and its pad cell by abutment, so it has no wire to extract. The report
  # also lists a net on a top-level port as unannotated even when it carries the SPEF's wire capacitance, so
  # such a net passes on its wire capacitance.
  set bare {}
  foreach name [split [string trim $bare_list] \n] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [sta::find_net $name]}]
    if {$net in {"" NULL}} continue
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $pins] + [llength $ports] < 2} continue
    set abutted [expr {[llength $ports] > 0}]
    foreach pin $pins {
      if {[get_property $pin lib_pin_name] ne "pad" || ![regexp {^(sg13g2_IOPad|bondpad_)} [get_property [$pin instance] ref_name]]} {
        set abutted 0
      }
    }
    if {$abutted} continue
    if {[llength $ports]} {
      with_output_to_variable text [list report_net -digits 6 [get_full_name [lindex $ports 0]]]
      if {![regexp {Wire capacitance: ([\d.e+-]+?)(-[\d.]+)?\n} $text -> wire]} {
        error "report_net [get_full_name [lindex $ports 0]] gave no wire capacitance"
      }
      if {$wire > 0} continue
    }
    lappend bare $name
  }
  if {[llength $bare] != 0 || $partial != 0} {
    puts "Drivers without parasitics: [lrange $bare 0 19]"
    puts "Drivers with some loads missing:\n[string range $partial_list 0 2000]"
    error "[llength $bare] loaded nets without parasitics and $partial nets with some loads missing"
  }
  puts "flat_timing: $session: every loaded net annotated ([expr {$listed - [llength $bare]}] unloaded or package-pin nets skipped)"

  # Report setup and hold
  puts "flat_timing: $session: timing"
  foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    if {abs($worst) > 1e6} {
      error "no $check path is constrained"
    }
    puts $result [list $check $worst [total_negative_slack -$delay]]
  }

  # Report the board budgets at the ports
  # A port with a delay in the SDC must have timed paths; a constant port or a bounded one is shown as it is.
  write_sdc -digits 4 $out/[string map {/ _} $session].sdc
  set delayed {}
  set stream [open $out/[string map {/ _} $session].sdc]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]} $line -> direction ports]} {
      foreach port $ports {
        dict set delayed $port 1
      }
    }
  }
  close $stream
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set through [expr {$direction eq "in" ? "from" : "to"}]
      puts $result [list port $name $direction [dict exists $delayed $name] \
        [port_slack $through $port max] [port_slack $through $port min]]
    }
  }

  # Measure CLK insertion at its registers and SRAMs
  if {$mode eq "func"} {
    puts "flat_timing: $session: clk insertion"
    set sinks [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
    set latest {}
    set earliest {}
    set unreached 0
    set memories {}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unreached
        continue
      }
      set name [get_full_name $pin]
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
      }
      set cell [get_property [$pin instance] ref_name]
      if {[string match RM_IHPSG13_* $cell]} {
        dict set memories [get_full_name [$pin instance]] $arrival
      }
    }
    set srams [get_cells -quiet -hierarchical -filter {ref_name =~ RM_IHPSG13_*}]
    if {[llength $latest] == 0} {
      error "clk reaches no register"
    }
    puts $result [list clk_sinks [llength $sinks] $unreached [dict size $memories] [llength $srams]]
    puts $result [list clk_latest {*}$latest]
    puts $result [list clk_earliest {*}$earliest]
  }

  # Measure TCLK insertion at the end of each chain
  # Each scan_out pad is traced back over buffers and delay cells to the flip-flop that launches it.
  if {$mode eq "shift"} {
    puts "flat_timing: $session: tclk insertion at the chain ends"
    foreach port [lsort -dictionary [lmap port [get_ports -quiet scan_out*] {get_full_name $port}]] {
      set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1] 0]
      if {$path eq ""} {
        puts $result [list chain $port none none none]
        continue
      }
      # Read everything from the path before the next query
      # An arrival query can update the search and free the path, and sta then crashed on it (general protection
      # fault in most shift sessions).
      set launch [[get_property $path startpoint] instance]
      set launch_clock [get_name [get_property $path startpoint_clock]]
      set logic {}
      foreach point [lrange [get_property $path points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_property [$pin instance] ref_name]
        if {![regexp {^sg13g2_(buf|dlygate|IOPadOut)} $cell]} {
          lappend logic $cell
        }
      }
      set start none
      set arrival none
      foreach pin [get_pins -of_objects $launch] {
        if {[get_property $pin is_register_clock]} {
          set start [get_full_name $pin]
          set arrival [get_property $pin arrival_max_rise]
        }
      }
      if {$launch_clock ne "tclk"} {
        set arrival none
      }
      puts $result [list chain $port $start $arrival [lsort -unique $logic]]
    }
  }

  puts $result complete
  close $result
  file rename -force $out/[string map {/ _} $session].txt.tmp $out/[string map {/ _} $session].txt
  puts "flat_timing: $session: done"
}

# Run one session when asked for one
if {[info exists ::env(FLAT_SESSION)]} {
  if {[catch {run_session $::env(FLAT_SESSION)} message]} {
    fail "$::env(FLAT_SESSION): $message"
  }
  exit 0
}

# Check the tool and the inputs
if {[auto_execok sta] eq ""} {
  fail "sta is not on the PATH"
}
if {![string is integer -strict $jobs] || $jobs < 1} {
  fail "FLAT_JOBS=$jobs is not a positive count"
}
file mkdir $out
foreach run [list $chip_run $core_run] {
  foreach file [list layout/final.v parasitics/$spef_corner(slow).spef parasitics/$spef_corner(fast).spef] {
    if {![file readable $run/$file]} {
      fail "$run/$file is missing"
    }
  }
}
puts "flat_timing: $chip from $chip_run, $core from $core_run, $jobs sessions at a time"

# Run the sessions, each in its own sta
proc drain {channel session} {
  global running log
  puts -nonewline $log($session) [read $channel]
  if {[eof $channel]} {
    fconfigure $channel -blocking 1
    if {[catch {close $channel}]} {
      puts "flat_timing: $session ended with an error, see $::out/[string map {/ _} $session].log"
    } else {
      puts "flat_timing: $session finished"
    }
    close $log($session)
    incr running -1
  }
}
set running 0
set waiting $sessions
while {[llength $waiting] || $running} {
  while {[llength $waiting] && $running < $jobs} {
    set session [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    file delete $out/[string map {/ _} $session].txt
    set log($session) [open $out/[string map {/ _} $session].log w]
    set ::env(FLAT_SESSION) $session
    set channel [open |[list sta -no_init -exit -threads 1 $script 2>@1] r]
    unset ::env(FLAT_SESSION)
    fconfigure $channel -blocking 0
    fileevent $channel readable [list drain $channel $session]
    incr running
    puts "flat_timing: started $session"
  }
  vwait running
}

# Collect the results
set failures {}
foreach session $sessions {
  set file $out/[string map {/ _} $session].txt
  if {![file exists $file]} {
    set message "see $out/[string map {/ _} $session].log"
    catch {set message [exec grep -m1 "^flat_timing: FAIL" $out/[string map {/ _} $session].log]}
    fail "$session did not finish ([string map {"flat_timing: FAIL " ""} $message])"
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $lines end] ne "complete"} {
    fail "$file is incomplete"
  }
  foreach line [lrange $lines 0 end-1] {
    switch [lindex $line 0] {
      setup - hold {
        lassign $line check worst total
        set figure($check,wns,$session) $worst
        set figure($check,tns,$session) $total
      }
      port {
        lassign $line - port direction delayed setup hold
        lappend ports($port) $session
        set figure(port,$port,$session) [list $direction $delayed $setup $hold]
      }
      clk_sinks {
        lassign $line - sinks unreached memories srams
        set figure(sinks,$session) [list $sinks $unreached $memories $srams]
      }
      clk_latest - clk_earliest {
        set figure([lindex $line 0],$session) [lrange $line 1 2]
      }
      chain {
        lassign $line - port start arrival logic
        set figure(chain,$port,$session) [list $start $arrival $logic]
        set chains($port) 1
      }
      default {
        fail "$file: unparsed line '$line'"
      }
    }
  }
}

# Judge and tabulate
set table {}
proc row {label limit values verdict} {
  global table
  lappend table [list $label $limit {*}$values $verdict]
}
proc judge {ok text} {
  global failures
  if {!$ok} {
    lappend failures $text
    return FAIL
  }
  return ok
}

foreach check {setup hold} {
  set values {}
  set totals {}
  set worst ""
  foreach session $sessions {
    lappend values [ns $figure($check,wns,$session)]
    lappend totals [ns $figure($check,tns,$session)]
    if {$worst eq "" || $figure($check,wns,$session) < [lindex $worst 0]} {
      set worst [list $figure($check,wns,$session) $session]
    }
  }
  lassign $worst slack session
  row "[string totitle $check] WNS (ns)" ">= 0" $values [judge [expr {$slack >= 0}] "$check WNS [ns $slack] ns at $session"]
  row "[string totitle $check] TNS (ns)" "0" $totals ""
}

foreach port [lsort -dictionary [array names ports]] {
  foreach {column label} {2 setup 3 hold} {
    set values {}
    set ok 1
    set shown 0
    foreach session $sessions {
      if {![info exists figure(port,$port,$session)]} {
        lappend values -
        continue
      }
      lassign $figure(port,$port,$session) direction delayed
      set slack [lindex $figure(port,$port,$session) $column]
      # In shift mode test_mode masks some functional pins, so only the scan ports must have paths there.
      if {$slack eq "none"} {
        if {$delayed && ([string match func/* $session] || [string match scan_* $port])} {
          lappend values "no path"
          set ok 0
          lappend failures "$port has a $label budget in $session but no timed path"
        } else {
          lappend values [expr {$delayed ? "blocked" : "-"}]
        }
        continue
      }
      set shown 1
      lappend values [ns $slack]
      if {$slack < 0} {
        set ok 0
        lappend failures "$port $label slack [ns $slack] ns at $session"
      }
    }
    if {$shown || !$ok} {
      row "$port $label slack (ns)" ">= 0" $values [expr {$ok ? "ok" : "FAIL"}]
    }
  }
}

set latest_values {}
set skew_values {}
set worst_latest 0
set worst_skew 0
foreach session $sessions {
  if {![info exists figure(sinks,$session)]} {
    lappend latest_values -
    lappend skew_values -
    continue
  }
  lassign $figure(sinks,$session) sinks unreached memories srams
  lassign $figure(clk_latest,$session) latest latest_pin
  lassign $figure(clk_earliest,$session) earliest earliest_pin
  set skew [expr {$latest - $earliest}]
  lappend latest_values [ns $latest]
  lappend skew_values [ns $skew]
  if {$unreached || $memories != $srams || $srams == 0} {
    lappend failures "clk reaches [expr {$sinks - $unreached}] of $sinks register clock pins and $memories of $srams SRAMs at $session"
  }
  if {$latest > $worst_latest} {
    set worst_latest $latest
    set latest_note "$latest_pin at $session"
  }
  if {$skew > $worst_skew} {
    set worst_skew $skew
    set skew_note "$earliest_pin to $latest_pin at $session"
  }
}
row "CLK insertion, latest (ns)" "<= [ns $limit(clk_insertion)]" $latest_values \
  [judge [expr {$worst_latest <= $limit(clk_insertion)}] "CLK insertion [ns $worst_latest] ns at $latest_note"]
row "CLK skew (ns)" "<= [ns $limit(clk_skew)]" $skew_values \
  [judge [expr {$worst_skew <= $limit(clk_skew)}] "CLK skew [ns $worst_skew] ns, $skew_note"]

if {![array size chains]} {
  lappend failures "no scan_out port is timed in shift mode"
}
foreach port [lsort -dictionary [array names chains]] {
  set values {}
  set ok 1
  foreach session $sessions {
    if {![info exists figure(chain,$port,$session)]} {
      lappend values -
      continue
    }
    lassign $figure(chain,$port,$session) start arrival logic
    if {$arrival eq "none"} {
      lappend values "no flop"
      set ok 0
      lappend failures "$port is not launched by a tclk flip-flop at $session"
      continue
    }
    lappend values [ns $arrival]
    if {$arrival > $limit(tclk_insertion)} {
      set ok 0
      lappend failures "TCLK insertion [ns $arrival] ns at $start ($port) at $session"
    }
    if {[llength $logic]} {
      set ok 0
      lappend failures "$port is driven through $logic at $session"
    }
  }
  row "TCLK insertion, $port end (ns)" "<= [ns $limit(tclk_insertion)]" $values [expr {$ok ? "ok" : "FAIL"}]
}

# Write the summary
set summary [open $out/summary.txt w]
set header [list Figure Limit {*}$sessions Verdict]
foreach line [linsert $table 0 $header] {
  set text [format "%-36s %-8s" [lindex $line 0] [lindex $line 1]]
  foreach value [lrange $line 2 end-1] {
    append text [format " %10s" $value]
  }
  append text "  [lindex $line end]"
  puts $text
  puts $summary $text
}
puts $summary "Insertion is the late, derated arrival of the rising clock edge from the package pin. Skew is the spread of\nthose arrivals over every CLK register and SRAM clock pin at one corner."
if {[info exists latest_note]} {
  puts $summary "Latest CLK sink: $latest_note"
  puts $summary "Skew: $skew_note"
}
foreach failure $failures {
  puts $summary "FAIL: $failure"
}
close $summary
puts "flat_timing: summary in $out/summary.txt"

if {[llength $failures]} {
  set shown [lrange $failures 0 4]
  if {[llength $failures] > 5} {
    lappend shown "and [expr {[llength $failures] - 5}] more"
  }
  fail [join $shown "; "]
}
puts "flat_timing: PASS"
