foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

file delete $::env(IMAGE_FILE)
set block [ord::get_db_block]

# Rows cut by the macros make the core a polygon, which the viewer draws as full-height strips
# with a line at every row end. The core is set to its bounding box to avoid those lines.
$block setCoreArea [$block getCoreArea]

# cells, macros and power straps only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Special Routing/*" visible true
gui::set_display_controls "Layers/met5" visible true
gui::set_display_controls "Layers/met5" color "#121216"
gui::set_display_controls "Misc/Labels" visible true

# units by instance name
# Each unit takes one of the eight highlight groups, whose colours are fixed: green, yellow,
# cyan, magenta, red, dark green, dark magenta and blue.
set units {
  0 "command ports" {g_port*}
  1 "arbiter and buses" {u_arb.* u_bus.*}
  2 "command queues" {g_target*.u_queue.*}
  3 "target interfaces" {g_target*.u_tgt.*}
  4 "clock divider" {u_clkgen.* clock_line_* clock_tap_* clock_pad_*}
  5 "CSR and ring node" {u_csr.* u_ring_node.* u_ring_resp.*}
  6 "push arbiter" {u_push.*}
  7 "pull engine" {u_pull.*}
}
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  foreach {group title patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set unit_of($name) $group
        break
      }
    }
    if {[info exists unit_of($name)]} {
      break
    }
  }
  if {![info exists unit_of($name)] && ![string match clkbuf* $name]} {
    lappend unnamed $name
  }
}

# unnamed logic by its neighbours
# Synthesis leaves gates and repair buffers with flat names. Each takes the unit that most of
# its neighbours on signal nets belong to, repeated until nothing changes. Nets of more than
# 24 pins are skipped, so that scan enable and resets do not join units.
foreach name $unnamed {
  set neighbours {}
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 24} {
      continue
    }
    foreach pin $pins {
      lappend neighbours [[$pin getInst] getName]
    }
  }
  set neighbours_of($name) $neighbours
}
while {[llength $unnamed] > 0} {
  set left {}
  set found {}
  foreach name $unnamed {
    array unset votes
    foreach neighbour $neighbours_of($name) {
      if {[info exists unit_of($neighbour)]} {
        incr votes($unit_of($neighbour))
      }
    }
    set best ""
    set most 0
    foreach {group count} [array get votes] {
      if {$count > $most} {
        set best $group
        set most $count
      }
    }
    if {$best eq ""} {
      lappend left $name
    } else {
      lappend found $name $best
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {name group} $found {
    set unit_of($name) $group
  }
  set unnamed $left
}
puts "picture: [array size unit_of] cells shaded, [llength $unnamed] not drawn"

foreach {name group} [array get unit_of] {
  gui::highlight_inst $name $group
}

# clock lines
# The routed wires of every net that a line inverter, tap or pad delay drives or loads are
# drawn in the clock colour. A placed design has none of them yet.
set clock_lines 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^clock_(line|tap|pad)_} [[$iterm getInst] getName]]} {
      gui::highlight_net [$net getName] 4
      incr clock_lines
      break
    }
  }
}

# macro labels
set targets {qdr0 qdr1 dram hash}
set macros 0
foreach inst [$block getInsts] {
  if {![regexp {^g_target\\?\[([0-9])\\?\]\.u_tgt\.u_(pull|push)_buffer\.u_macro$} [$inst getName] -> index buffer]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x $y] -color white -size 20 "[lindex $targets $index] $buffer"
  incr macros
}
if {$macros != 8} {
  error "picture: $macros of the eight buffer macros found"
}

# spare groups, marked at their tie cells
set spare_groups 0
foreach inst [$block getInsts] {
  if {![string match spare_*_tie [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x $y] -color white -size 14 "\u25cb"
  incr spare_groups
}

# legend
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set legend_x [expr {$die_width + 80}]
set legend_y [expr {$die_height - 60}]
foreach {group title patterns} $units {
  if {$group == 4 && $clock_lines > 0} {
    append title " and lines"
  }
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color [lindex $colours $group] \
    -size 16 "\u25a0"
  add_label -position [list [expr {$legend_x + 80}] $legend_y] -anchor "left center" -color "#d0d0d0" \
    -size 12 $title
  set legend_y [expr {$legend_y - 100}]
}
if {$spare_groups > 0} {
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color white -size 16 "\u25cb"
  add_label -position [list [expr {$legend_x + 80}] $legend_y] -anchor "left center" -color "#d0d0d0" \
    -size 12 "spare cell groups"
}

save_image -area [list -20 -20 [expr {$die_width + 760}] [expr {$die_height + 20}]] -width 1200 \
  $::env(IMAGE_FILE)
if {![file exists $::env(IMAGE_FILE)]} {
  error "picture: $::env(IMAGE_FILE) was not written"
}
