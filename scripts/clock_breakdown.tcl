set step $::env(BREAKDOWN_STEP)
set out $::env(BREAKDOWN_OUT)

proc fail {text} {
  puts "CLOCK BREAKDOWN FAIL: $text"
  exit 1
}

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# PATH CLASSES
# Every register of the top belongs to one of these modules, found by the
# prefix of its instance name. A register or port outside them stops the run.
# A bare gate ends a path only under set_max_delay (the reset bypass muxes).
set modules {
  {^u_input_[a-z]+[.]} input
  {^u_multicast_[a-z]+[.]} multicast
  {^u_router[.]} router
  {^u_config[.]} config
  {^g_north\[[0-9]+\][.]u_station[.]} north_station
  {^g_south\[[0-9]+\][.]u_station[.]} south_station
  {^u_merge[.]} merge
  {^u_reset_sync[.]} reset_stage
  {^g_reset\[[0-9]+\][.]u_stage[.]} reset_stage
  {^_[0-9]+_/} gate
}
set ports {
  {^hit_[a-z]+_(valid|data|ready)} north_port
  {^trip_(ready|valid|data)} south_port
  {^scan_(in|out)} scan_port
  {^rst_n$} reset_port
  {^scan_(en|mode)$} scan_control
  {^clk$} clock_port
}
set group_titles {
  broadcast "north inputs to stations"
  steering "router and config to stations"
  north_band "within the north band"
  to_partition "stations to partitions"
  from_partition "partitions to stations"
  to_merge "stations to merge"
  merge_out "merge to outputs"
  scan "scan hops"
  reset "reset stages and tree"
  other "other"
}
set groups [dict keys $group_titles]

proc role_of {pin roles} {
  if {[dict exists $roles $pin]} { return [dict get $roles $pin] }
  return data
}

# {module role}: the module (or port class) of a start or end pin and the role of the pin
proc pin_kind {name} {
  if {[regexp {^u_partition[0-9]+/([a-z_]+)} $name -> base]} {
    return [list partition [role_of $base {scan_in scan scan_out scan rst_n reset scan_en control scan_mode control clk clock}]]
  }
  if {[string first / $name] < 0} {
    foreach {pattern kind} $::ports {
      if {[regexp $pattern $name]} { return [list $kind [expr {$kind eq "scan_port" ? "scan" : "data"}]] }
    }
    fail "port $name is of no known class"
  }
  set pin [lindex [split $name /] end]
  foreach {pattern kind} $::modules {
    if {[regexp $pattern $name]} {
      return [list $kind [role_of $pin {SCD scan SCE control RESET_B reset GATE gate}]]
    }
  }
  fail "pin $name belongs to no known module"
}

proc path_group {start end} {
  lassign [pin_kind $start] from from_role
  lassign [pin_kind $end] to to_role
  set stations {north_station south_station}
  if {"scan" in [list $from_role $to_role]} { return scan }
  if {$from in {reset_stage reset_port} || $to eq "reset_stage" || $to_role eq "reset"} { return reset }
  if {$from in {input multicast north_port} && $to in $stations} { return broadcast }
  if {$from in {router config} && $to in $stations} { return steering }
  if {$from in {north_port input multicast router config} && $to in {north_port input multicast router config}} {
    return north_band
  }
  if {$from in $stations && $to eq "partition"} { return to_partition }
  if {$from eq "partition" && $to in $stations} { return from_partition }
  if {$from in $stations && $to eq "merge"} { return to_merge }
  if {$from eq "merge" && $to in {merge south_port}} { return merge_out }
  return other
}

proc path_detail {start end} {
  lassign [pin_kind $start] from from_role
  lassign [pin_kind $end] to to_role
  set detail "$from>$to"
  if {$to_role ne "data"} { append detail ":$to_role" }
  return $detail
}

# Parting cell of the launch and capture clock paths, by the tree's own names
proc parting_class {pin} {
  # A path from a register back to itself parts at its own clock pin
  if {[string match */CLK $pin]} { return register }
  set cell [lindex [split $pin /] 0]
  foreach {pattern kind} {
    {^clk$} port
    {^clk_trunk_} trunk
    {^clk_(partition|registers)[0-9]+_delay} tap
    {^clk_(partition|registers)[0-9]+$} tap
    {^clkbuf_} local
    {u_gate[.]u_cell$} gate
  } {
    if {[regexp $pattern $cell]} { return $kind }
  }
  fail "clock pin $pin is of no known tree stage"
}

if {$step eq "report"} {
  # REPORT
  proc read_facts {file} {
    if {![file readable $file]} { fail "no file $file: run the timing sessions first" }
    set stream [open $file]
    set records [lmap line [split [string trimright [read $stream] \n] \n] { split $line \t }]
    close $stream
    if {[lindex $records end 0] ne "end"} { fail "$file ends early" }
    return $records
  }

  proc median {values} { lindex [lsort -real $values] [expr {[llength $values] / 2}] }

  proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
      set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set line {{cells widths} {
      string trimright [join [lmap cell $cells width $widths { format %-${width}s $cell }] "  "]
    }}
    set text [list $rule [apply $line $header $widths] $rule]
    foreach row $rows { lappend text [apply $line $row $widths] }
    lappend text $rule ""
    return [join $text \n]
  }

  set sessions {func_slow func_fast shift_slow shift_fast}
  foreach session $sessions {
    set facts($session) [read_facts $out/facts_$session.tsv]
  }
  set text {}
  proc say {args} { global text; lappend text {*}$args }

  # Paths of every traced cell. Shift counts for the scan hops alone.
  set worst_of {}
  set groups_of {}
  set served {}
  foreach session $sessions {
    foreach record $facts($session) {
      if {[lindex $record 0] ne "path"} continue
      lassign $record - cell start finish slack group detail
      if {[string match shift_* $session] && $group ne "scan"} continue
      if {![dict exists $worst_of $cell] || $slack < [lindex [dict get $worst_of $cell] 0]} {
        dict set worst_of $cell [list $slack $group]
      }
      dict set groups_of $cell $group $detail 1
      if {![string match hold* $cell]} continue
      if {![dict exists $served $session $group $finish] || $slack < [dict get $served $session $group $finish]} {
        dict set served $session $group $finish $slack
      }
    }
  }

  set repairs {}
  foreach session {func_slow func_fast} {
    foreach record $facts($session) {
      if {[lindex $record 0] ne "repair"} continue
      lassign $record - kind cell master slack delay needed
      dict set repairs $cell kind $kind
      dict set repairs $cell master $master
      dict set repairs $cell $session [list $slack $delay $needed]
    }
  }
  set hold_cells [lsort [lmap {cell data} $repairs { if {[dict get $data kind] ne "hold"} continue; set cell }]]
  set rebuffers [lmap {cell data} $repairs { if {[dict get $data kind] ne "rebuffer"} continue; set cell }]

  say "Clock breakdown of hcm_top" "==========================" ""
  lassign [lindex $facts(func_slow) 0] - - - database spef
  say "Database [file normalize $database], timed in OpenSTA with the sign-off parasitics" \
    "(for example [file normalize $spef]), one corner and one mode a session, derates and" \
    "reconvergence removal as the constraints set them." ""

  # WORST SLACKS
  set rows {}
  foreach session $sessions {
    set row [list [string map {_ " "} $session]]
    foreach record $facts($session) {
      switch [lindex $record 0] {
        worst { lappend row [lindex $record 2] }
        underated { lappend row [lindex $record 2] [lindex $record 4] }
        crpr_check { set check "[lindex $record 3] / [lindex $record 4]" }
      }
    }
    lappend rows [list {*}$row $check]
  }
  say "Worst slacks" "------------" ""
  say [table {Session "Hold (ns)" "Setup (ns)" "Hold, derate 1" "Setup, derate 1" "CRPR of worst hold path, report / clock pins"} $rows]

  # GROUP RULES
  say "Path groups" "-----------" ""
  say "Each start and end pin is given the module of its instance by the name prefix (u_input_* input," \
    "u_multicast_* multicast, u_router router, u_config config, g_north\[n\].u_station north station," \
    "g_south\[n\].u_station south station, u_merge merge, u_reset_sync and g_reset\[n\].u_stage reset stage)," \
    "a partition pin u_partitionN/* its pin name, and a port its stream (hit_* north, trip_* south, scan_*, rst_n)." \
    "A name outside these stops the run. The first rule that matches gives the group:" ""
  say [table {Group Rule} {
    {"scan hops" "ends on SCD, a partition scan_in or scan_out, or starts at scan_in or a partition scan_out"}
    {"reset stages and tree" "starts at a reset stage or rst_n, or ends on RESET_B or a reset stage"}
    {"north inputs to stations" "input register, multicast or hit port to a station"}
    {"router and config to stations" "router or config register to a station"}
    {"within the north band" "between hit ports, input registers, multicast, router and config"}
    {"stations to partitions" "station to a partition data pin"}
    {"partitions to stations" "partition data pin to a station"}
    {"stations to merge" "station to a merge register"}
    {"merge to outputs" "merge register to a merge register or a trip port"}
    {"other" "anything else, listed below"}
  }]

  # HOLD BUFFERS BY GROUP
  set masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set by_group {}
  set untimed {}
  foreach cell $hold_cells {
    if {![dict exists $worst_of $cell]} { lappend untimed $cell; continue }
    dict lappend by_group [lindex [dict get $worst_of $cell] 1] $cell
  }
  set rows {}
  foreach group $groups {
    if {![dict exists $by_group $group]} continue
    set cells [dict get $by_group $group]
    set shared {}
    set sharing 0
    foreach cell $cells {
      set others [lsearch -all -inline -not -exact [dict keys [dict get $groups_of $cell]] $group]
      if {[llength $others]} { incr sharing }
      foreach other $others { dict incr shared $other }
    }
    set shared_text [expr {$sharing ? "$sharing ([join [lmap {other count} $shared { list $other $count }] {, }])" : "0"}]
    set mix [lmap master $masters { llength [lmap cell $cells { if {[dict get $repairs $cell master] ne $master} continue; set cell }] }]
    set needed [llength [lmap cell $cells { if {![lindex [dict get $repairs $cell func_fast] 2]} continue; set cell }]]
    lappend rows [list [dict get $group_titles $group] [llength $cells] $shared_text {*}$mix $needed]
  }
  lappend rows [list untimed [llength $untimed] - {*}[lmap master $masters { llength [lmap cell $untimed {
    if {[dict get $repairs $cell master] ne $master} continue; set cell }] }] -]
  say "Hold buffers by group" "---------------------" ""
  say "The database holds [llength $hold_cells] hold buffers (instances hold<N>) and [llength $rebuffers] other" \
    "repair cells (rebuffer<N>). A buffer serves the paths that the timer finds through its output, in function" \
    "mode at both corners and, for the scan hops, in shift mode. It is counted once, under the group of its worst" \
    "hold path. Shared gives the buffers that also serve other groups. Needed counts the buffers whose worst hold" \
    "slack through them is below their own early delay at the fast corner, so that a wire in their place would" \
    "fail hold." ""
  say [table {Group Buffers Shared buf_1 buf_2 buf_4 dly1 dly2 dly3 Needed} $rows]

  set details {}
  foreach cell [concat {*}[lmap {group cells} $by_group { if {$group ne "other"} continue; set cells }]] {
    foreach detail [dict keys [dict get $groups_of $cell other]] { dict incr details $detail }
  }
  if {[dict size $details]} {
    say "What the buffers of group other sit on (start>end module, a buffer once for each kind):" ""
    say [table {Kind Buffers} [lsort -integer -decreasing -index 1 [lmap {detail count} $details { list $detail $count }]]]
  }
  if {[llength $untimed]} {
    set kinds {}
    foreach record $facts(func_fast) {
      if {[lindex $record 0] eq "untimed" && [lindex $record 1] in $untimed} { dict set kinds [lindex $record 1] [lindex $record 4] 1 }
    }
    set counts {}
    dict for {cell found} $kinds { foreach detail [dict keys $found] { dict incr counts $detail } }
    say "Untimed buffers have no constrained path through them in either mode. Their cones hold:" ""
    say [table {Kind Buffers} [lmap {detail count} $counts { list $detail $count }]]
  }

  # OTHER REPAIR CELLS
  set rows {}
  foreach cell $rebuffers {
    set holds 0
    foreach session {func_slow func_fast} { incr holds [lindex [dict get $repairs $cell $session] 2] }
    if {!$holds} continue
    lassign [dict get $repairs $cell func_fast] slack delay
    set kinds [expr {[dict exists $groups_of $cell] ? [join [dict keys [dict get $groups_of $cell]] ", "] : "-"}]
    lappend rows [list $cell [dict get $repairs $cell master] $slack $delay $kinds]
  }
  say "Repair cells other than hold buffers that carry hold (the same test, at either corner):" ""
  say [expr {[llength $rows] ? [table {Cell Master "Slack fast (ns)" "Delay fast (ns)" Groups} $rows] : "none\n"}]

  # HOLD SLACK AND CLOCKS BY GROUP
  proc clock_rows {session tags} {
    global facts group_titles
    set rows {}
    foreach record $facts($session) {
      lassign $record kind tag group slack start finish detail part class lu ld cu cd charge crpr skew
      if {$kind ne "clock" || $tag ni $tags} continue
      lappend rows [list $group $tag $slack $start $finish $detail $part $class $lu $ld $cu $cd $charge $crpr $skew]
    }
    return $rows
  }
  set slack_rows {}
  set clock_table {}
  set path_list {}
  set counted {}
  foreach session $sessions {
    foreach record $facts($session) {
      if {[lindex $record 0] eq "endpoint"} { dict incr counted "$session [lindex $record 1]" }
    }
  }
  foreach group $groups {
    foreach session $sessions {
      if {[string match shift_* $session] && $group ne "scan"} continue
      if {![dict exists $served $session $group]} continue
      set slacks [dict values [dict get $served $session $group]]
      set all [expr {[dict exists $counted "$session $group"] ? [dict get $counted "$session $group"] : 0}]
      lappend slack_rows [list [dict get $group_titles $group] [string map {_ " "} $session] [llength $slacks] $all \
        [tcl::mathfunc::min {*}$slacks] [median $slacks]]
      foreach row [clock_rows $session {hold_worst hold_median}] {
        if {[lindex $row 0] ne $group} continue
        lassign $row - tag slack start finish detail part class lu ld cu cd charge crpr skew
        set key [llength $path_list]
        lappend path_list "$key. $start -> $finish ($detail)"
        lappend clock_table [list [dict get $group_titles $group] [string map {_ " "} $session] \
          [string map {hold_ ""} $tag] $key $slack $part $class $lu $ld $cu $cd $charge $crpr $skew]
      }
    }
  }
  say "Hold slack by group" "-------------------" ""
  say "Endpoints behind the hold buffers of each group, and all endpoints whose worst hold path falls in the" \
    "group. Slacks in ns." ""
  say [table {Group Session "Behind buffers" "All" Worst Median} $slack_rows]

  set clock_header {Group Session Path "#" Slack "Parting pin" Stage "Launch" "Launch der." "Capture" "Capture der." Derate CRPR Skew}
  say "Clocks of the worst and median hold paths" "-----------------------------------------" ""
  say "From the parting pin, the last pin common to the launch and capture clock paths, to the register clock" \
    "pins, underated and as derated (ns). Stage is where the paths part: trunk (clk_trunk_*), tap (clk_partition*," \
    "clk_registers* and their delay cells), local tree (clkbuf_*), a clock gate, or the clk port. Derate is what" \
    "the 5% early and late derates charge on that part, CRPR the credit for the common part, and skew the capture" \
    "less the launch delay as derated. A path from a port has no launch clock (-)." ""
  say [table $clock_header $clock_table]
  say "Paths:" "" {*}[lmap line $path_list { string cat "  " $line }] ""

  # NEAR-CRITICAL SETUP PATHS
  set setup [clock_rows func_slow setup]
  set rows {}
  set clock_table {}
  set path_list {}
  foreach group $groups {
    set members [lsort -real -index 2 [lsearch -all -inline -index 0 -exact $setup $group]]
    if {![llength $members]} continue
    set stages {}
    foreach member $members { dict incr stages [lindex $member 7] }
    lappend rows [list [dict get $group_titles $group] [llength $members] [lindex $members 0 2] \
      [lindex $members [expr {[llength $members] / 2}] 2] [join [lmap {stage count} $stages { list $stage $count }] ", "]]
    foreach {tag member} [list worst [lindex $members 0] median [lindex $members [expr {[llength $members] / 2}]]] {
      lassign $member - - slack start finish detail part class lu ld cu cd charge crpr skew
      set key [llength $path_list]
      lappend path_list "$key. $start -> $finish ($detail)"
      lappend clock_table [list [dict get $group_titles $group] "func slow" $tag $key $slack $part $class \
        $lu $ld $cu $cd $charge $crpr $skew]
    }
  }
  set limit [lindex [lsearch -inline -index 1 -exact [lsearch -all -inline -index 0 -exact $facts(func_slow) worst] setup] 2]
  say "Setup paths near the worst" "--------------------------" ""
  say "Endpoints at the slow corner in function mode within 0.5 ns of the worst setup slack ($limit ns)," \
    "one path an endpoint, with the stage where the clock paths part." ""
  say [table {Group Endpoints Worst Median "Parting stages"} $rows]
  say [table $clock_header $clock_table]
  say "Paths:" "" {*}[lmap line $path_list { string cat "  " $line }] ""

  # SUMMARY
  set rows {}
  foreach session {func_slow func_fast} {
    set early {}
    set late {}
    set middle {}
    foreach record $facts($session) {
      if {[lindex $record 0] ne "insertion"} continue
      lappend early [lindex $record 2]
      lappend late [lindex $record 3]
      lappend middle [expr {([lindex $record 2] + [lindex $record 3]) / 2}]
    }
    set mean {{values} { format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }}
    lappend rows [list [lindex [split $session _] 1] [llength $middle] [apply $mean $middle] [apply $mean $early] \
      [apply $mean $late] [format %.3f [tcl::mathfunc::min {*}$middle]] [format %.3f [tcl::mathfunc::max {*}$middle]] \
      [format %.3f [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]]]
  }
  say "Summary" "-------" ""
  say "Clock insertion from the clk port to the top's own rising-edge registers (partitions and clock gates left" \
    "out), each register midway between its early and late arrival, in ns:" ""
  say [table {Corner Registers Mean "Mean early" "Mean late" Least Most Spread} $rows]
  set cells [lrange [lsearch -inline -index 0 -exact $facts(func_slow) cells] 1 end]
  set all [dict get $cells all]
  set fill [dict get $cells fill]
  set tap [dict get $cells tap]
  set partitions [dict get $cells block]
  say [table {Instances Count} [list [list all $all] [list "less fill" [expr {$all - $fill}]] \
    [list "less fill and tap" [expr {$all - $fill - $tap}]] \
    [list "less fill, tap and the partitions" [expr {$all - $fill - $tap - $partitions}]]]]

  set report $out/clock_breakdown.rst
  set stream [open $report w]
  puts $stream [join $text \n]
  close $stream
  puts "CLOCK BREAKDOWN: report $report"
  exit 0
}

# INPUTS
set mode $::env(BREAKDOWN_MODE)
set corner $::env(BREAKDOWN_CORNER)
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set liberty_files [list $::env(BREAKDOWN_KIT_LIB)/sg13g2_stdcell_$cells.lib \
  $::env(BREAKDOWN_VIEWS)/hcm_partition_$corner.lib]
set spef $::env(BREAKDOWN_SPEF_DIR)/$cells.spef
set sdc $::env(BREAKDOWN_SDC_DIR)/hcm_top.$mode.sdc
foreach file [concat $liberty_files [list $::env(BREAKDOWN_DB) $spef $sdc]] {
  if {![file readable $file]} { fail "no file $file" }
}

# DESIGN
suppress_message STA 1212
foreach file $liberty_files { read_liberty $file }
read_db $::env(BREAKDOWN_DB)

# PARASITICS AND CONSTRAINTS
# The SDC asks for the mean register arrival, after which the timer keeps each
# net's reduced model, so the parasitics are read again after it, as sign-off
# does.
proc load_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
load_parasitics $spef
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
load_parasitics $spef

set facts [open $out/facts_${mode}_$corner.tsv w]
proc emit {args} { puts $::facts [join $args \t] }
emit session $mode $corner [file normalize $::env(BREAKDOWN_DB)] [file normalize $spef]
emit worst hold [ns [sta::worst_slack_cmd min]]
emit worst setup [ns [sta::worst_slack_cmd max]]

# CLOCK PATHS
proc pin_object {name} {
  if {[string first / $name] < 0} { return [get_ports $name] }
  return [get_pins $name]
}

# The arrival of one clock edge at a clock pin, early (min) or late (max).
proc clock_at {pin edge side} {
  global clock_cache
  set key "$pin $edge $side"
  if {[info exists clock_cache($key)]} { return $clock_cache($key) }
  set found ""
  set vertex [lindex [[pin_object $pin] vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark] || $mark ne $edge} continue
      set time [$path arrival]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} { set found $time }
    }
    $paths finish
  }
  if {$found eq ""} { fail "no $side arrival of clock edge $edge at $pin" }
  set clock_cache($key) $found
  return $found
}

# Launch and capture clock pins from the source on, the clock edge of each and
# the parting pin. A port start has no launch clock.
proc clock_split {end} {
  set data [$end path]
  set start [get_full_name [get_property $end startpoint]]
  set launch {}
  foreach pin [lreverse [$data pins]] {
    set name [get_full_name $pin]
    if {$name eq $start} break
    lappend launch $name
  }
  set capture {}
  set target [$end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set capture [lmap pin [lreverse [$target pins]] { get_full_name $pin }]
    regexp {^\S+ \S+ \S+ \S+ ([v^])} [$target tag] -> capture_edge
  }
  if {![llength $launch] || ![llength $capture]} { return {} }
  regexp {^\S+ \S+ \S+ \S+ ([v^])} [[$data start_path] tag] -> launch_edge
  set common 0
  while {$common < [llength $launch] && [lindex $launch $common] eq [lindex $capture $common]} { incr common }
  if {$common == 0} { fail "clock paths to $start share no pin" }
  return [list [lindex $launch $common-1] [lindex $launch end] $launch_edge [lindex $capture end] $capture_edge]
}

# Clock figures of one path end, as timed; the underated part is added later.
set clock_rows {}
proc clock_row {tag end side} {
  global clock_rows
  set split [clock_split $end]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set group [path_group $start $finish]
  set row [list $tag $group [ns [$end slack]] $start $finish [path_detail $start $finish]]
  if {![llength $split]} {
    lappend clock_rows [concat $row [list - - - - - - - - - -]]
    return
  }
  lassign $split part launch_pin launch_edge capture_pin capture_edge
  lassign [dict get {min {min max} max {max min}} $side] launch_side capture_side
  set launch [expr {[clock_at $launch_pin $launch_edge $launch_side] - [clock_at $part $launch_edge $launch_side]}]
  set capture [expr {[clock_at $capture_pin $capture_edge $capture_side] - [clock_at $part $capture_edge $capture_side]}]
  set crpr [expr {[clock_at $part $launch_edge max] - [clock_at $part $launch_edge min]}]
  lappend clock_rows [concat $row [list $part [parting_class $part] $launch $capture $crpr \
    $side $launch_pin $launch_edge $capture_pin $capture_edge]]
}

# CROSS-CHECK
# The timer's path ends go stale after a search with -through or a report, so
# every search without -through runs first, and names are kept, not path ends. The worst hold path of the session is reported by the timer as well, and its
# reconvergence credit must agree with the one read from the clock pins.
set worst ""
foreach end [find_timing_paths -path_delay min -group_path_count 1] {
  if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
}
clock_row hold_check $worst min
set worst_start [get_full_name [get_property $worst startpoint]]
set worst_end [get_full_name [get_property $worst endpoint]]
set report $out/worst_hold_${mode}_$corner.rpt
report_checks -path_delay min -from [pin_object $worst_start] -to [pin_object $worst_end] \
  -format full_clock_expanded -digits 4 > $report
set stream [open $report]
set text [read $stream]
close $stream
if {![regexp {(-?[0-9.]+)\s+[0-9.]+\s+clock reconvergence pessimism} $text -> reported]} {
  set reported 0.0
}
set measured [lindex $clock_rows end 10]
if {$measured ne "-" && abs(abs($reported) - $measured * 1e9) > 0.002} {
  fail "reconvergence credit of the worst hold path: timer [format %.4f $reported] ns, clock pins [ns $measured] ns"
}
if {$measured ne "-"} { set measured [ns $measured] }
emit crpr_check $worst_start $worst_end [format %.4f [expr {abs($reported)}]] $measured

# EVERY ENDPOINT
set hold_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
foreach end $hold_ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set group [path_group $start $finish]
  emit endpoint $group $finish $start [ns [$end slack]] [path_detail $start $finish]
}


# NEAR-CRITICAL SETUP PATHS
if {$mode eq "func" && $corner eq "slow"} {
  set limit [expr {[sta::worst_slack_cmd max] * 1e9 + 0.5}]
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit] {
    clock_row setup $end max
  }
}

# HOLD BUFFERS
# A buffer serves the paths the timer finds through its output. One run of
# the search for each buffer holds every start of each endpoint behind it.
proc paths_through {instance} {
  set output [get_pins -of_objects $instance -filter "direction == output"]
  if {[catch {find_timing_paths -through $output -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 100 -unique_paths_to_endpoint} ends]} { return {} }
  return $ends
}

proc cell_delay {instance} {
  set input [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]
  set output [get_pins -of_objects $instance -filter "direction == output"]
  set early_in [sta::vertex_worst_arrival_path [lindex [$input vertices] 0] min]
  set early_out [sta::vertex_worst_arrival_path [lindex [$output vertices] 0] min]
  if {$early_in eq "NULL" || $early_out eq "NULL"} { return "" }
  return [expr {[$early_out arrival] - [$early_in arrival]}]
}

# A repair cell holds a path if the worst hold slack through it is less than
# its own early delay, so that a wire in its place would fail hold. The load
# it isolates is not priced, so the test is an estimate.
set holding {}
foreach instance [get_cells -quiet {hold* rebuffer*}] {
  set name [get_full_name $instance]
  set output [get_pins -of_objects $instance -filter "direction == output"]
  set slack [get_property $output slack_min]
  set delay [cell_delay $instance]
  set kind [expr {[string match hold* $name] ? "hold" : "rebuffer"}]
  set needed [expr {$delay ne "" && $slack ne "INF" && $slack < [ns $delay]}]
  emit repair $kind $name [get_property $instance ref_name] $slack [expr {$delay eq "" ? "-" : [ns $delay]}] $needed
  if {$kind eq "hold" || $needed} { lappend holding $instance }
}

set served {}
foreach instance $holding {
  set name [get_full_name $instance]
  set ends [paths_through $instance]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [$end slack]
    set group [path_group $start $finish]
    emit path $name $start $finish [ns $slack] $group [path_detail $start $finish]
    if {![string match hold* $name]} continue
    if {![dict exists $served $group $finish] || $slack < [lindex [dict get $served $group $finish] 0]} {
      dict set served $group $finish [list $slack $start $name]
    }
  }
  if {[llength $ends]} continue

  # Untimed in this mode: the structure still tells what it sits on.
  set input [get_pins -of_objects $instance -filter "direction == input"]
  set output [get_pins -of_objects $instance -filter "direction == output"]
  set starts [get_fanin -to $input -startpoints_only -flat]
  set finishes [get_fanout -from $output -endpoints_only -flat]
  foreach start [lrange $starts 0 4] {
    foreach finish [lrange $finishes 0 4] {
      set start_name [get_full_name $start]
      set finish_name [get_full_name $finish]
      if {[string match */CLK $finish_name]} continue
      emit untimed $name $start_name $finish_name [path_detail $start_name $finish_name]
    }
  }
}

# WORST AND MEDIAN HOLD PATH OF EACH GROUP
# One path an endpoint, the worst of those behind its hold buffers.
dict for {group ends} $served {
  set ranked [lsort -real -index 1 [lmap {finish item} $ends { list $finish {*}$item }]]
  foreach {tag index} [list worst 0 median [expr {[llength $ranked] / 2}]] {
    lassign [lindex $ranked $index] finish slack start buffer
    set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
    set chosen ""
    foreach end [find_timing_paths -through $output -to [pin_object $finish] -path_delay min \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
      if {[get_full_name [get_property $end startpoint]] eq $start} { set chosen $end; break }
    }
    if {$chosen eq ""} { fail "hold path from $start to $finish through $buffer is not found again" }
    clock_row hold_$tag $chosen min
  }
}

# REGISTER CLOCK INSERTION
# Rising-edge registers of the top alone, without the partitions and the
# clock gates. Each pin counts midway between its early and late arrival.
set insertion {}
foreach pin [all_registers -rise_clock [lindex [all_clocks] 0] -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
  if {[string match *slgcp* [get_property $instance ref_name]]} continue
  set name [get_full_name $pin]
  set early [clock_at $name ^ min]
  set late [clock_at $name ^ max]
  lappend insertion [expr {($early + $late) / 2}]
  emit insertion $name [ns $early] [ns $late]
}

# UNDERATED CLOCK DELAYS
# The same clock pins again with every derate at 1.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
array unset clock_cache
emit underated hold [ns [sta::worst_slack_cmd min]] setup [ns [sta::worst_slack_cmd max]]
foreach row $clock_rows {
  lassign $row tag group slack start finish detail part class launch capture crpr side launch_pin launch_edge \
    capture_pin capture_edge
  if {$part eq "-"} {
    emit clock {*}[lrange $row 0 5] - - - - - - - - -
    continue
  }
  lassign [dict get {min {min max} max {max min}} $side] launch_side capture_side
  set launch_underated [expr {[clock_at $launch_pin $launch_edge $launch_side] - [clock_at $part $launch_edge $launch_side]}]
  set capture_underated [expr {[clock_at $capture_pin $capture_edge $capture_side] - [clock_at $part $capture_edge $capture_side]}]
  # Hold loses by an early launch and a late capture, setup the other way.
  set sign [expr {$side eq "min" ? 1 : -1}]
  set charge [expr {$sign * ($launch_underated - $launch + $capture - $capture_underated)}]
  set skew [expr {$capture - $launch}]
  emit clock {*}[lrange $row 0 5] $part $class [ns $launch_underated] [ns $launch] [ns $capture_underated] \
    [ns $capture] [ns $charge] [ns $crpr] [ns $skew]
}

# CELL COUNT
set block [ord::get_db_block]
set counts {all 0 fill 0 tap 0 block 0}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  dict incr counts all
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]]} { dict incr counts fill }
  if {[$master getType] eq "CORE_WELLTAP"} { dict incr counts tap }
  if {[$master isBlock]} { dict incr counts block }
}
emit cells {*}$counts
emit end
close $facts
puts "CLOCK BREAKDOWN: $mode $corner, [llength $holding] cells traced, [llength $clock_rows] clock rows"
