# The global route of a layout as guides and a DEF of the same database, for the channel
# budget (scripts/channel_budget.py), which counts the nets that cross each vertical channel
# beside the macro rows.
source [file join [file dirname [info script]] common.tcl]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $results/9_route_global.odb
write_guides $results/9_route_global.guide
write_def $results/9_route_global.def
