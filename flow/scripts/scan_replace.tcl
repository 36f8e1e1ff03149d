# Swap each flip-flop for its scan twin, keeping every connection. The scan
# enable is joined now; the scan data pins are stitched after global placement.
# This is a database edit because the scan commands are not available, and it
# runs before the power grid is built.

set db [ord::get_db]
set scan_enable NULL
set enable_pin [core_pin_of_port $::env(SCAN_ENABLE_PORT)]
if {$enable_pin ne ""} {
  set scan_enable [[lindex $enable_pin 1] getNet]
}
if {$scan_enable eq "NULL"} {
  error "scan enable port $::env(SCAN_ENABLE_PORT) has no net"
}

set swapped 0
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_(\d+)$} $master -> q_only drive]} {
    continue
  }
  set twin [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $::block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_replace: $swapped flip-flops swapped for scan flip-flops"
set ::scan_flops $swapped
