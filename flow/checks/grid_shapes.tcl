# Supply wiring of a final layout as plain lines for grid_current.py: every
# special-wire box of each supply net (net, layer, box in um) and every via of
# that wiring with its cut layer and number of cuts. Reads GRID_DEF with the
# LEFs and writes GRID_SHAPES.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL settings/$name: not set"
    puts "0 passed, 1 failed"
    exit 1
  }
  return $::env($name)
}

set def [setting GRID_DEF]
foreach file [list [setting TECH_LEF] [setting CELL_LEF] {*}[setting MACRO_LEFS] $def] {
  if {![file readable $file]} {
    puts "FAIL files: missing $file"
    puts "0 passed, 1 failed"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { format %.4f [expr {$value / $::dbu}] }

# cuts of a via master: its parameters if generated, else its cut boxes
proc via_cuts {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  if {$via eq "NULL"} {
    return {}
  }
  if {[$via hasParams]} {
    set params [$via getViaParams]
    set layer [$params getCutLayer]
    return [list [$layer getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
  }
  set cut_layer ""
  set cuts 0
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
      incr cuts
    }
  }
  return [list $cut_layer $cuts]
}

set out [open [setting GRID_SHAPES] w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set coords "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
      if {[$box isVia]} {
        lassign [via_cuts $box] cut_layer cuts
        puts $out "via $name $cut_layer $coords $cuts"
      } else {
        puts $out "wire $name [[$box getTechLayer] getName] $coords"
      }
    }
  }
}
close $out
puts "wrote [setting GRID_SHAPES]"
