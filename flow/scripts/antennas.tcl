# Gate and diffusion areas of the cell pins in LEF files, as a dict keyed by
# {master pin gate} and {master pin diff}, in um2. They are read from the
# text, because odb's getters for them take a vector that Tcl cannot pass.
proc lef_antenna_areas {files} {
  set areas {}
  foreach lef $files {
    set file [open $lef]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
      if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
        set key [list $master $pin [string tolower $kind]]
        if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
          dict set areas $key $value
        }
      }
    }
    close $file
  }
  return $areas
}

# The free site nearest to a point for one cell of a master, as
# {distance x y orient} in database units, or empty when none lies within
# the search distance. Taken holds the boxes to keep clear of.
proc nearest_free_site {block master x y taken search} {
  set width [$master getWidth]
  set height [$master getHeight]
  set near {}
  foreach box $taken {
    if {[$box xMax] > $x - $search - $width && [$box xMin] < $x + $search + $width &&
        [$box yMax] > $y - $search - $height && [$box yMin] < $y + $search + $height} {
      lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set row_distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$row_distance > $search || ($best ne "" && $row_distance >= [lindex $best 0])} continue
    set site [$row getSpacing]
    set first [$row_box xMin]
    set last [expr {[$row_box xMax] - $width}]
    set ideal [expr {$first + $site * round(($x - $width / 2 - $first) / double($site))}]
    for {set step 0} {$step * $site <= $search} {incr step} {
      foreach left [list [expr {$ideal - $step * $site}] [expr {$ideal + $step * $site}]] {
        if {$left < $first || $left > $last} continue
        set free 1
        foreach box $near {
          lassign $box x0 y0 x1 y1
          if {$left < $x1 && $left + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
            set free 0
            break
          }
        }
        if {!$free} continue
        set distance [expr {abs($left + $width / 2 - $x) + $row_distance}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $left $row_y [$row getOrient]]
        }
      }
      if {$best ne "" && $step * $site + $row_distance >= [lindex $best 0]} break
    }
  }
  return $best
}
