# Stages of a derived level

# Run a parent level's stage script as this level's
# The script text is read and its settings, constraints and view names are mapped to the derived level's before
# it runs, so both levels share one copy of every stage that their floorplans do not change. Each further edit is
# a pair of old and new text, and the old text must occur exactly once.
proc derived_stage {parent level stage {edits {}}} {
  set file [open flow/$parent/$stage.tcl]
  set text [read $file]
  close $file
  set names [list \
    flow/$parent/settings.tcl flow/$level/settings.tcl \
    constraints/${parent}_ constraints/${level}_ \
    views/$parent. views/$level. \
    views/${parent}_ views/${level}_ \
    modes/${parent}_ modes/${level}_ \
    "-library_name ${parent}_" "-library_name ${level}_"]
  set text [string map $names $text]
  foreach {old new} $edits {
    set count [regsub -all -- ***=$old $text {} unused]
    if {$count != 1} {
      puts "flow: ERROR the edit of $stage.tcl finds its text $count times"
      exit 1
    }
    set at [string first $old $text]
    set text [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
  }
  uplevel #0 $text
}
