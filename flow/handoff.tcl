source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set final_name [expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "cbus_final"}]

if {$::env(VIEW) eq "abstract"} {
  read_db $results/$final_name.odb

  # The met5 straps are the block's power pins. Their wires and vias are taken out of this
  # session's copy, so that the abstract blocks every layer up to met4 and leaves met5 to
  # the pins, where the chip's straps land.
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getName] eq "met5"} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "abstract: $removed strap and via shapes on met5 left out"

  write_abstract_lef -bloat_occupied_layers $handoff/cbus.lef
} else {
  # One corner a session, because with both loaded the fast model takes the slow corner's
  # clock latency.
  set corner $::env(CORNER)
  read_corners $corner
  read_db $results/$final_name.odb
  read_constraints_with_tree func
  read_parasitics $final_name

  # Drivers without a load (unused SRAM outputs, tie cells and a few buffers) count as
  # unannotated, so the figure is reported and not held to zero.
  report_parasitic_annotation

  # The setup and hold arcs carry the derates of the functional constraints, as sign-off times
  # the block. The delay arcs are written without them, so the chip derates the model as it
  # derates any cell.
  write_timing_model -scene func_$corner -library_name cbus_$corner -cell_name cbus $handoff/cbus_$corner.lib
}
