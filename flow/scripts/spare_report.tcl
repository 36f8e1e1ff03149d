# Spare cell report of a stage's database: clusters with their cells, kinds
# and places, area share, and the largest Manhattan distance from a standard
# cell, and from a row site, to the nearest cluster centre.

set ::checkpoint $::env(BUILD)/$::env(STAGE).odb
source flow/scripts/load.tcl

set dbu [$::block getDbUnitsPerMicron]
proc um {value} {
  format %.1f [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

# cells of each cluster
set clusters {}
set spare_area 0
set cell_area 0
set cells {}
foreach inst [$::block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(spare_c\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    dict lappend clusters $cluster [list $kind [$master getName] $inst]
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend cells $inst
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a cluster's centre is the mean of its cells' centres
set centres {}
dict for {cluster members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign [centre_of [lindex $member 2]] x y
    incr sum_x $x
    incr sum_y $y
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc nearest {point centres} {
  set best_distance inf
  set best ""
  dict for {cluster centre} $centres {
    set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $cluster
    }
  }
  list $best $best_distance
}

set worst_cell 0
set worst_cell_name ""
if {[dict size $centres]} {
  foreach inst $cells {
    lassign [nearest [centre_of $inst] $centres] cluster distance
    if {$distance > $worst_cell} {
      set worst_cell $distance
      set worst_cell_name [$inst getName]
    }
  }
}

# row sites, every row and every 5 um
set worst_site 0
set worst_site_place ""
if {[dict size $centres]} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {5 * $dbu}]} {
      lassign [nearest [list $x $y] $centres] cluster distance
      if {$distance > $worst_site} {
        set worst_site $distance
        set worst_site_place "([um $x], [um $y])"
      }
    }
  }
}

set out [open $::env(SPARE_REPORT) w]
puts $out "spare report of $::env(LEVEL) at $::env(STAGE), written by flow/scripts/spare_report.tcl (make spare-report)"
puts $out "clusters [dict size $clusters]"
puts $out "spare_cells [expr {[llength [join [dict values $clusters]]]}]"
puts $out [format "spare_area_um2 %.1f" $spare_area]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "spare_area_pct %.2f" [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]]
puts $out "max_cell_distance_um [um $worst_cell] $worst_cell_name"
puts $out "max_site_distance_um [um $worst_site] $worst_site_place"
puts $out ""
puts $out "cluster centre_x centre_y cell kind master x y status"
dict for {cluster members} $clusters {
  lassign [dict get $centres $cluster] cx cy
  foreach member [lsort -index 0 $members] {
    lassign $member kind master inst
    lassign [$inst getLocation] x y
    puts $out "$cluster [um $cx] [um $cy] [$inst getName] $kind $master [um $x] [um $y] [$inst getPlacementStatus]"
  }
}
close $out
