# Clock distribution by hand above the tree builder's leaves. Each clock's sinks are grouped by
# region, and by whether they are bank clock gates, and each group gets a tap at its centre.
# From the clock's root beside the pin, a line of inverters runs to each row of taps, up the
# west margin and then east along the row. Every repeater of a row line also drives local
# inverters, each of which drives a few taps within half a spacing of it, so that no repeater
# carries more than its next wire and a few inputs. The tree builder then
# builds only the leaves below the direct taps and the gates, and the taps are padded
# afterwards to the latest of them.

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point inside a macro or its halo moves to the nearest edge of that keep-out, and every
# point stays inside the core.
proc free_point {x y} {
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [um 12])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [um 3])}]
  foreach box $::clock_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      if {$x == $x0} {
        set x [expr {$x - [um 12]}]
      }
      if {$y == $y0} {
        set y [expr {$y - [um 3]}]
      }
    }
  }
  return [list $x $y]
}

proc add_buffer {master name x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output_net [odb::dbNet_create $::block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] connect $output_net
  lassign [free_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# keep-outs
set clock_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [um $macro_halo]
    lappend clock_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc find_one {pattern} {
  set matches [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $matches] != 1} {
    error "clock taps: $pattern matches [llength $matches] instances"
  }
  return [$::block findInst [lindex $matches 0]]
}

# bank gates
# The placer puts a bank gate between its enable logic and its registers, up to 600 um from
# them, and the tree below it then starts that far away. Each gate moves to the middle of
# the box of the registers that it clocks. A gate whose registers spread wider than
# clock_lone_gate_span has the longest tree below it, and gets a tap of its own.
set moved 0
set lone_gates {}
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]
      || 1 in [lmap pattern $divider_gates {string match $pattern [$inst getName]}]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [iterm_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$span > [um $clock_lone_gate_span]} {
    lappend lone_gates [$inst getName]
  }
  lassign [free_point $x $y] x y
  $inst setLocation $x $y
  incr moved
}
puts "clock taps: $moved bank gates moved to the middle of their registers, [llength $lone_gates] on taps of their own"

# roots
# clk_core's line starts beside the pin, and the divider gates stay on the port's own net.
# Each divided clock's line starts at its divider gate.
set port_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set dividers [lmap pattern $divider_gates {find_one $pattern}]
set divider_names [lmap divider $dividers {$divider getName}]
set roots [list core $port_net [expr {[$core xMin] + [um 20]}] [$pin_box yMin]]
foreach divider $dividers domain {half qtr} {
  lappend roots $domain [[$divider findITerm GCLK] getNet] {*}[$divider getLocation]
}

set groups {}
set clock_tap_nets {}
foreach {domain source_net root_x root_y} $roots {

  # groups
  set buckets [dict create]
  foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] in $divider_names} {
      continue
    }
    set kind [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "gated" : "direct"}]
    if {[string match $clock_ring_mux [$inst getName]]} {
      set kind ring
    }
    set region [um [expr {$kind eq "gated" ? $clock_gate_region : $clock_tap_region}]]
    lassign [iterm_center $iterm] x y
    set key "$kind [expr {$x / $region}] [expr {$y / $region}]"
    if {[$inst getName] in $lone_gates} {
      append key lone[lsearch -exact $lone_gates [$inst getName]]
    }
    dict lappend buckets $key $iterm
  }

  # The ring clock mux has a tap of its own. Its clk_core input serves shift mode alone,
  # where the ring tree follows it, so the tap is padded by the ring flops' arrival and
  # not by its own.

  # A gated group is split, in order of x, into taps of a few gates each, since its tap
  # drives the gates without a tree.
  set split [dict create]
  dict for {key iterms} $buckets {
    lassign $key kind column row
    if {$kind eq "direct"} {
      dict set split $key $iterms
      continue
    }
    set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [iterm_center $iterm] 0] $iterm}]]
    set part 0
    for {set first 0} {$first < [llength $sorted]} {incr first $clock_gate_tap_size} {
      set chunk [lrange $sorted $first [expr {$first + $clock_gate_tap_size - 1}]]
      dict set split "$kind $column ${row}_[incr part]" [lmap item $chunk {lindex $item 1}]
    }
  }
  set buckets $split

  # taps, and the rows in which their lines run east
  set taps {}
  set rows [dict create]
  dict for {key iterms} $buckets {
    lassign $key kind column row
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [iterm_center $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set tap_x [expr {$sum_x / [llength $iterms]}]
    set tap_y [expr {$sum_y / [llength $iterms]}]
    set line_row [expr {$tap_y / [um $clock_tap_region]}]
    dict lappend rows $line_row $tap_y
    lappend taps [list clock_tap_${domain}_${kind}_${column}_${row} $kind $tap_x $tap_y $line_row $iterms]
  }

  set row_taps [dict create]

  # root and row lines
  # Each row of taps gets a line of its own from the root, up the west margin and then east,
  # so that no row waits on the stops of another.
  set margin_x [expr {[$core xMin] + [um $clock_line_margin_x]}]
  set step [um $clock_line_spacing]
  set row_stops [dict create]
  dict for {row row_ys} $rows {
    dict set row_stops $row [expr {round([tcl::mathop::+ {*}$row_ys] / double([llength $row_ys]))}]
  }
  set root_node [add_buffer $clock_line_cell clock_line_${domain}_root $root_x $root_y $source_net]
  set root_net [[$root_node findITerm Y] getNet]
  set line_count 0
  set turns [dict create]
  dict for {row row_y} $row_stops {
    set net $root_net
    set depth 1
    set y $root_y
    while {1} {
      set repeater [add_buffer $clock_line_cell clock_line_${domain}_[incr line_count] $margin_x $y $net]
      set net [[$repeater findITerm Y] getNet]
      incr depth
      if {$y == $row_y} {
        break
      }
      set y [expr {$row_y > $y ? min($row_y, $y + $step) : max($row_y, $y - $step)}]
    }
    dict set turns $row [list $net $depth]
  }

  # row lines and local drivers
  foreach tap $taps {
    lassign $tap name kind tap_x tap_y row iterms
    dict lappend row_taps $row $tap
  }
  dict for {row members} $row_taps {
    set row_y [dict get $row_stops $row]
    lassign [dict get $turns $row] net depth
    set locals [dict create]
    foreach tap [lsort -integer -index 2 $members] {
      lassign $tap name kind tap_x tap_y
      set segment [expr {max(0, ($tap_x - $margin_x + $step / 2) / $step)}]
      dict lappend locals $segment $tap
    }
    set reached 0
    set segments [lsort -integer [dict keys $locals]]
    for {set segment 0} {$segment <= [lindex $segments end]} {incr segment} {
      if {$segment > 0} {
        set repeater [add_buffer $clock_line_cell clock_line_${domain}_[incr line_count] \
          [expr {$margin_x + $segment * $step}] $row_y $net]
        set net [[$repeater findITerm Y] getNet]
        incr depth
      }
      if {![dict exists $locals $segment]} {
        continue
      }

      # taps
      # A local inverter drives at most a few taps. The leaves keep the root's polarity, so a
      # tap behind an odd number of inverters is an inverter and one behind an even number a
      # buffer.
      set members [dict get $locals $segment]
      foreach tap $members {
        lassign $tap name kind tap_x tap_y row iterms
        if {[lsearch -exact $members $tap] % $clock_local_taps == 0} {
          set local [add_buffer $clock_line_cell clock_line_${domain}_[incr line_count] \
            [expr {$margin_x + $segment * $step}] [expr {$row_y + [um 3]}] $net]
          set local_net [[$local findITerm Y] getNet]
        }
        set master [expr {($depth + 1) % 2 ? $clock_tap_cell : $clock_tap_even_cell}]

        # A lone bank gate behind an even number of inverters hangs on its local inverter,
        # since a tap buffer would only add its own delay to that branch, which is the
        # latest of the tree where the gate's registers lie far apart.
        if {$kind eq "gated" && [llength $iterms] == 1 && $master eq $clock_tap_even_cell} {
          set iterm [lindex $iterms 0]
          $iterm disconnect
          $iterm connect $local_net
          lappend groups $name
          continue
        }
        set inst [add_buffer $master $name $tap_x $tap_y $local_net]
        set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
        set tap_net [[$inst findITerm $output] getNet]
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $tap_net
        }

        # Gates are driven from their tap unbuffered, since the tree builder would add two
        # inverters ahead of every gate.
        if {$kind eq "direct"} {
          lappend clock_tap_nets [$tap_net getName]
        }
        lappend groups $name
      }
    }
  }
}

# The tree builder builds only the nets that it is given, so every bank gate's own net and the
# ring clock's net are listed too.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master] && [$inst getName] ni $divider_names} {
    lappend clock_tap_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ring_mux [find_one $clock_ring_mux]
lappend clock_tap_nets [[[$ring_mux findITerm X] getNet] getName]
puts "clock taps: [llength $groups] taps, [llength $clock_tap_nets] nets for the tree builder"
