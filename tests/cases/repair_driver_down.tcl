# the signal buffer with the most loads is cut down to the smallest drive, which breaks the
# slew limit on its net and slows every path through it
set block [ord::get_db_block]
set chosen ""
set most 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {__buf_(8|12|16)$} $master_name] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_en* [$net getName]]} {
    continue
  }
  set loads [llength [$net getITerms]]
  if {$loads > $most} {
    set most $loads
    set chosen $inst
  }
}
if {$chosen eq ""} {
  error "planted fault: no signal buffer to size down"
}
puts "planted fault: [$chosen getName] ([[$chosen getMaster] getName], [expr {$most - 1}] loads) sized down to buf_1"
replace_cell [$chosen getName] sky130_fd_sc_hd__buf_1
