# The first global route of the clock tree stage's database, with the flow's adjustments, as
# guides, a DEF and a congestion report, for the channel budget (scripts/channel_budget.py). It
# runs before any repair, so it judges a floorplan even where global route would stop.
source [file join [file dirname [info script]] common.tcl]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $results/8_cts.odb

set_routing_adjustments
global_route -allow_congestion -verbose -congestion_report_file $reports/channels.congestion.rpt
write_guides $results/channels.guide
write_def $results/channels.def
