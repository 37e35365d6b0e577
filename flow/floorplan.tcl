source [file join [file dirname [info script]] common.tcl]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_timing
read_verilog $::env(NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area after the scan swap
set cell_area 0.0
set macro_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set macro_area [expr {$macro_area + $width * $height}]
    set keepout_area [expr {$keepout_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline
# Taps fill a fixed share of the rows outside the macro keep-outs, so the core solves
# (cells + macros + taps) / core = utilization directly. The die is then the core and its
# margins at the aspect ratio, which is a quadratic in the die height.
set core_area [expr {($cell_area + $macro_area - $tap_area_ratio * $keepout_area) / ($core_utilization - $tap_area_ratio)}]
set margin $core_margin
set ratio $aspect_ratio
set linear [expr {2.0 * $margin * ($ratio + 1.0)}]
set constant [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $ratio * $constant)) / (2.0 * $ratio)}]
set die_height [expr {round($die_height / 0.025) * 0.025}]
set die_width [expr {$ratio * $die_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2, die %.3f x %.3f um" \
  $cell_area $macro_area $core_area $die_width $die_height]

# The outline was frozen with the RTL, so the frozen die is used and the derived one only shown.
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
  puts [format "floorplan: frozen die %.3f x %.3f um" $die_width $die_height]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_tracks

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

proc snap_up {value origin pitch} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

proc snap_down {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Global routing overflows over an SRAM whose top edge lies 2.5 um or more above a gcell
# line, so each macro moves up by met3 pitches until its top edge is just above one.
set macro_pitch [expr {[[[$db getTech] findLayer $pin_layer_horizontal] getPitch] / double($dbu)}]
proc macro_bottom {floor height} {
  lassign $::top_edge_window low high
  set y [snap_up $floor $::core_y0 $::macro_pitch]
  for {set step 0} {$step < 32} {incr step} {
    set offset [expr {fmod($y + $height, $::gcell_pitch)}]
    if {$offset >= $low && $offset <= $high} {
      return $y
    }
    set y [expr {$y + $::macro_pitch}]
  }
  error "no position puts a macro top edge within $::top_edge_window of the gcell grid"
}

proc target_of {inst} {
  set name [$inst getName]
  foreach target $::target_names {
    if {[string first $target $name] >= 0} {
      return $target
    }
  }
  if {[regexp {\[([0-9]+)\\?\]} $name -> index] && $index < [llength $::target_names]} {
    return [lindex $::target_names $index]
  }
  error "macro $name names no target"
}

# macros by master and target
set macros [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $pull_master} {
    set kind pull
  } elseif {$master_name eq $push_master} {
    set kind push
  } else {
    continue
  }
  set target [target_of $inst]
  if {[dict exists $macros $target $kind]} {
    error "$target has two $kind buffers"
  }
  dict set macros $target $kind $inst
}
foreach target $target_names {
  foreach kind {pull push} {
    if {![dict exists $macros $target $kind]} {
      error "$target has no $kind buffer"
    }
  }
}

set size(pull,width) [expr {[[$db findMaster $pull_master] getWidth] / double($dbu)}]
set size(pull,height) [expr {[[$db findMaster $pull_master] getHeight] / double($dbu)}]
set size(push,width) [expr {[[$db findMaster $push_master] getWidth] / double($dbu)}]
set size(push,height) [expr {[[$db findMaster $push_master] getHeight] / double($dbu)}]
set orient(pull) $pull_orient
set orient(push) $push_orient

# columns
# The east pair mirrors the west one, so both pull buffers stand at the outer edges
# and the push buffers face each other across the middle column. The macro edges on
# either side of the gap inside a pair sit on gcell lines, because a gcell that a macro
# edge cuts keeps only a few of its tracks and overflows there.
# A margin setting is one width or a width for each row, and a gap setting one width or a west
# and an east width for each row.
proc row_width {setting row {side west}} {
  if {[llength $setting] == 1} {
    return $setting
  }
  set width [dict get $setting $row]
  lindex $width [expr {[llength $width] == 2 && $side eq "east" ? 1 : 0}]
}

proc gcell_gap {width} {
  expr {ceil($width / $::gcell_pitch - 1e-6) * $::gcell_pitch}
}

foreach row {A B} {
  set x($row,west,pull) [snap_up [expr {$core_x0 + [row_width $west_margin $row]}] 0.0 $gcell_pitch]
  set x($row,west,push) [snap_up [expr {$x($row,west,pull) + $size(pull,width) + [gcell_gap [row_width $pair_gap $row west]]}] \
    0.0 $gcell_pitch]
  set x($row,east,pull) [snap_down [expr {$core_x1 - [row_width $east_margin $row] - $size(pull,width)}] 0.0 $gcell_pitch]
  set x($row,east,push) [snap_down [expr {$x($row,east,pull) - [gcell_gap [row_width $pair_gap $row east]] - $size(push,width)}] \
    0.0 $site_width]
  set column($row) [expr {$x($row,east,push) - $x($row,west,push) - $size(push,width)}]
  if {$column($row) < $column_min} {
    error [format "middle column %.1f um of row %s is under %.1f um" $column($row) $row $column_min]
  }
}

# The pins below row A follow its columns.
foreach side {west east} {
  foreach kind {pull push} {
    set x($side,$kind) $x(A,$side,$kind)
  }
}

# rows
set floor(A) [expr {$core_y0 + $south_band}]
foreach row {A B} {
  if {$row eq "B"} {
    set floor(B) [expr {$row_top(A) + $row_channel}]
  }
  set row_top($row) 0.0
  dict for {target slot} $target_slots {
    lassign $slot slot_row side
    if {$slot_row ne $row} {
      continue
    }
    foreach kind {pull push} {
      set inst [dict get $macros $target $kind]
      set y [macro_bottom $floor($row) $size($kind,height)]
      if {$align_macro_tops && $kind eq "push"} {
        set y [expr {$pull_top - $size(push,height)}]
      }
      if {$kind eq "pull"} {
        set pull_top [expr {$y + $size(pull,height)}]
      }
      $inst setOrient $orient($kind)
      $inst setLocation [expr {round($x($row,$side,$kind) * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      set row_top($row) [expr {max($row_top($row), $y + $size($kind,height))}]
      puts [format "macro %s %s at %.2f %.2f %s" $target $kind $x($row,$side,$kind) $y $orient($kind)]
    }
  }
}
if {$row_top(B) > $core_y1} {
  error "macro rows do not fit under the core top"
}
puts [format "floorplan: middle column %.1f um, north band %.1f um" $column(A) [expr {$core_y1 - $row_top(B)}]]

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set macro_insts {}
dict for {target kinds} $macros {
  lappend macro_insts {*}[dict values $kinds]
}
foreach inst $macro_insts {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# channel blockages
# The placer packs logic into the vertical channels beside the macro rows and chokes their
# mouths. Soft blockages keep it out during global placement, and a strip along each macro
# face stays open for the drivers of the side pins.
set keep [expr {$macro_halo + $driver_strip}]
foreach row {A B} {
  set y0 [expr {round(($floor($row) - $macro_halo) * $dbu)}]
  set y1 [expr {round(($row_top($row) + $macro_halo) * $dbu)}]
  set channels [list \
    $core_x0 [expr {$x($row,west,pull) - $keep}] \
    [expr {$x($row,west,push) + $size(push,width) + $keep}] [expr {$x($row,east,push) - $keep}] \
    [expr {$x($row,east,pull) + $size(pull,width) + $keep}] $core_x1]
  foreach {from to} $channels {
    if {$to - $from < 1.0} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [expr {round($from * $dbu)}] $y0 [expr {round($to * $dbu)}] $y1]
    $blockage setSoft
  }
}

# A pair gap too narrow for tapped rows beside the keep-outs is closed to cells, where both
# macros face it.
dict for {target kinds} $macros {
  set pull [[dict get $kinds pull] getBBox]
  set push [[dict get $kinds push] getBBox]
  set from [expr {min([$pull xMax], [$push xMax])}]
  set to [expr {max([$pull xMin], [$push xMin])}]
  if {($to - $from) / double($dbu) >= $blocked_gap_max} {
    continue
  }
  odb::dbBlockage_create $block $from [expr {max([$pull yMin], [$push yMin])}] \
    $to [expr {min([$pull yMax], [$push yMax])}]
}

# pins
proc bits {name first last} {
  set names {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}

proc snap_track {value layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set pitch [expr {[$layer getPitch] / double($::dbu)}]
  set offset [expr {[$layer getOffset] / double($::dbu)}]
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

set placed_pins {}
proc place_edge_pins {pins edge from to} {
  set step [expr {($to - $from) / double([llength $pins])}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    incr index
    if {$edge eq "west"} {
      set layer $::pin_layer_horizontal
      set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($::dbu)}]
      set location [list [expr {$::pin_length / 2.0}] [snap_track $along $layer]]
      set size [list $::pin_length $width]
    } else {
      set layer $::pin_layer_vertical
      set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / double($::dbu)}]
      set location [list [snap_track $along $layer] [expr {$edge eq "north" ? $::die_height - $::pin_length / 2.0 : $::pin_length / 2.0}]]
      set size [list $width $::pin_length]
    }
    if {[$::block findBTerm $pin] eq "NULL"} {
      error "no port $pin"
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend ::placed_pins $pin
  }
}

# engines on the north edge
set eighth [expr {$die_width / 8.0}]
set middle_from [expr {($die_width - $north_middle_width) / 2.0}]
set middle_to [expr {$middle_from + $north_middle_width}]
for {set engine 0} {$engine < 8} {incr engine} {
  set pins [concat \
    [list "cmd_valid\[$engine\]" "cmd_ready\[$engine\]"] \
    [bits cmd_data [expr {64 * $engine}] [expr {64 * $engine + 63}]] \
    [list "pull_data_valid\[$engine\]" "pull_data_ready\[$engine\]"] \
    [bits pull_data [expr {32 * $engine}] [expr {32 * $engine + 31}]]]
  set from [expr {max($engine * $eighth, $corner_keep)}]
  set to [expr {min(($engine + 1) * $eighth, $die_width - $corner_keep)}]
  if {$engine == 3} {
    set to $middle_from
  } elseif {$engine == 4} {
    set from $middle_to
  }
  place_edge_pins $pins north $from $to
}

# shared pull request and push buses at the middle of the north edge
set pins [concat \
  push_valid\[0\] [bits push_engine 0 2] [bits push_xfer 0 6] [bits push_ctx 0 2] \
  push_last\[0\] push_err\[0\] [bits push_data 0 31] [bits push_ready 0 7] \
  [bits pull_req_valid 0 7] [bits pull_req_ready 0 7] \
  [bits pull_req_xfer 0 6] [bits pull_req_len 0 3] [bits pull_req_ctx 0 2] \
  push_valid\[1\] [bits push_engine 3 5] [bits push_xfer 7 13] [bits push_ctx 3 5] \
  push_last\[1\] push_err\[1\] [bits push_data 32 63] [bits push_ready 8 15]]
place_edge_pins $pins north $middle_from $middle_to

# coprocessors on the south edge
# Row B reaches the south edge through the outer margins, so its targets take the
# outer part of each half and row A the part under its own macros.
set split(west) [expr {$x(west,pull) + 0.4 * $size(pull,width)}]
set split(east) [expr {$x(east,pull) + 0.6 * $size(pull,width)}]
set span(A,west) [list $split(west) [expr {$x(west,push) + $size(push,width)}]]
set span(B,west) [list $corner_keep $split(west)]
set span(A,east) [list $x(east,push) $split(east)]
set span(B,east) [list $split(east) [expr {$die_width - $corner_keep}]]
dict for {target slot} $target_slots {
  lassign $slot row side
  set pins [concat \
    ${target}_cmd_valid [bits ${target}_cmd_op 0 3] [bits ${target}_cmd_len 0 3] \
    [bits ${target}_cmd_addr 0 31] [bits ${target}_cmd_arg 0 11] ${target}_cmd_credit \
    ${target}_wr_valid [bits ${target}_wr_data 0 31] ${target}_wr_last ${target}_wr_credit \
    ${target}_push_valid [bits ${target}_push_data 0 31] ${target}_push_err]
  place_edge_pins $pins south {*}$span($row,$side)
}
set middle [expr {$x(west,push) + $size(push,width) + $column(A) / 2.0}]
place_edge_pins {phase_half phase_qtr} south [expr {$middle - 10.0}] [expr {$middle + 10.0}]

# clock, resets and test at the southwest corner, scan and ring on the west edge
place_edge_pins {clk_core rst_core_n test_mode scan_en} west $core_margin [expr {$core_margin + 40.0}]
set pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {$scan_pins_between_rows} {
  place_edge_pins $pins west $row_top(A) $floor(B)
} else {
  place_edge_pins $pins west $floor(A) $row_top(B)
}
set pins [concat clk_ring rst_ring_n ring_in_valid [bits ring_in_data 0 7] ring_out_valid [bits ring_out_data 0 7]]
place_edge_pins $pins west [expr {$row_top(B) + 20.0}] [expr {$row_top(B) + 120.0}]

foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}

write_db $results/1_floorplan.odb
