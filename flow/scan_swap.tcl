source [file join [file dirname [info script]] common.tcl]

read_db $results/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# plain flops to scan flops
# The scan twins have two more pins, which the database can not swap in place, so each
# flop is made again under its own name. Its scan data input takes its own output until
# the chains are stitched by location after global placement, so no input floats untimed.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "no scan flop $twin for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_q]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCD] connect $output
  incr swapped
}
puts "scan: $swapped flops swapped"

write_db $results/2_scan.odb
