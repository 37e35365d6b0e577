set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set dbu [$block getDbUnitsPerMicron]

# placed cells and macros
set macro_boxes {}
set cell_bins [dict create]
set bin_size [expr {round($spare_grid_radius * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set margin [expr {round($spare_macro_clearance * $dbu)}]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    continue
  }
  if {[[$inst getMaster] getName] eq $tap_master} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend cell_bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] [list $x $y]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# centre of the registers that a pattern names, matched without the escapes of their names
proc spare_anchor {patterns} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no instance matches $patterns"
  }
  return [list [median $xs] [median $ys] [llength $xs]]
}

# cells near a point, from the bins around it
proc spare_neighbours {x y} {
  set bx [expr {$x / $::bin_size}]
  set by [expr {$y / $::bin_size}]
  set found {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bx + $dx}],[expr {$by + $dy}]
      if {[dict exists $::cell_bins $key]} {
        lappend found {*}[dict get $::cell_bins $key]
      }
    }
  }
  return $found
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# one group of spares around a point
proc place_spare_group {name anchor_x anchor_y contents} {
  set masters {}
  foreach {master count} $contents {
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }
  set tie [odb::dbInst_create $::block [$::db findMaster $::tie_cell] ${::spare_prefix}_${name}_tie]
  set tie_net [odb::dbNet_create $::block ${::spare_prefix}_${name}_lo]
  [$tie findITerm LO] connect $tie_net
  set cells [linsert $masters [expr {[llength $masters] / 2}] $::tie_cell]
  set rows [expr {([llength $cells] + $::spare_row_cells - 1) / $::spare_row_cells}]
  set index 0
  for {set row 0} {$row < $rows} {incr row} {
    set row_cells [lrange $cells [expr {$row * $::spare_row_cells}] [expr {($row + 1) * $::spare_row_cells - 1}]]
    set width 0
    foreach master $row_cells {
      incr width [expr {[[$::db findMaster $master] getWidth] + 2 * $::site_width}]
    }
    set x [expr {$anchor_x - $width / 2}]
    set y [expr {$anchor_y + ($row - $rows / 2) * $::row_height}]
    foreach master $row_cells {
      if {$master eq $::tie_cell} {
        set inst $tie
      } else {
        regsub {^sky130_fd_sc_hd__} $master {} kind
        set inst [odb::dbInst_create $::block [$::db findMaster $master] ${::spare_prefix}_${name}_${kind}_$index]
        incr index
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr x [expr {[[$inst getMaster] getWidth] + 2 * $::site_width}]
    }
  }
  $tie_net setDoNotTouch 1
  return [expr {[llength $masters]}]
}

# groups at the registers they serve
set spare_report {}
set anchors {}
foreach {kind anchor_list} [list register $spare_register_anchors general $spare_general_anchors] {
  set contents [expr {$kind eq "register" ? $spare_register_group : $spare_general_group}]
  foreach {name patterns} $anchor_list {
    lassign [spare_anchor $patterns] x y matched
    set count [place_spare_group $name $x $y $contents]
    lappend anchors [list $x $y]
    lappend spare_report [format "%-12s %-8s %8.1f %8.1f %4d %6d" $name $kind \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count $matched]
  }
}

# groups across the rest of the core
# A grid point takes a group where enough logic stands around it and no other group or macro
# is close. The group goes to the nearest placed cell.
set core [$block getCoreArea]
set pitch [expr {round($spare_grid_pitch * $dbu)}]
set clearance [expr {round($spare_grid_clearance * $dbu)}]
set grid_index 0
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    if {[inside_macro $gx $gy]} {
      continue
    }
    set near [spare_neighbours $gx $gy]
    if {[llength $near] < $spare_grid_min_cells} {
      continue
    }
    set taken 0
    foreach anchor $anchors {
      lassign $anchor ax ay
      if {abs($ax - $gx) < $clearance && abs($ay - $gy) < $clearance} {
        set taken 1
        break
      }
    }
    if {$taken} {
      continue
    }
    set best ""
    set best_distance 0
    foreach point $near {
      lassign $point px py
      set distance [expr {abs($px - $gx) + abs($py - $gy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lassign $best x y
    set name grid_$grid_index
    incr grid_index
    set count [place_spare_group $name $x $y $spare_general_group]
    lappend anchors [list $x $y]
    lappend spare_report [format "%-12s %-8s %8.1f %8.1f %4d %6d" $name general \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count [llength $near]]
  }
}

set spare_file [open $reports/6_place_detail.spares.txt w]
puts $spare_file [format "%-12s %-8s %8s %8s %4s %6s" group kind x_um y_um gates near]
puts $spare_file [join $spare_report \n]
close $spare_file
puts "spares: [llength $spare_report] groups"
puts [join $spare_report \n]
