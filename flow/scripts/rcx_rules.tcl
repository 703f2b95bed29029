# Writes a copy of an extraction rules file with every capacitance scaled:
# tclsh rcx_rules.tcl RULES FACTOR OUT
lassign $argv source factor target

set input [open $source]
set output [open $target.part w]
set section ""
while {[gets $input line] >= 0} {
  if {[regexp {^Metal \d+ (\w+)} $line -> kind]} {
    set section $kind
  }

  # Table rows are distance, coupling, fringe and resistance. The RESOVER
  # tables hold resistance alone and stay as they are.
  set fields [regexp -inline -all {\S+} $line]
  if {$section ne "RESOVER" && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
    lassign $fields distance coupling fringe resistance
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
  }
  puts $output $line
}
close $input
close $output
file rename -force $target.part $target
