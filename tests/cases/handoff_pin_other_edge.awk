# qdr0_cmd_valid moved from the south edge to a free met3 track of the west edge
$1 == "PIN" && $2 == "qdr0_cmd_valid" { inside = 1 }
inside && $1 == "LAYER" {
  sub(/LAYER .*/, "LAYER met3 ;")
}
inside && $1 == "RECT" {
  sub(/RECT .*/, "RECT  0 1012.71 2 1013.01 ;")
  moved++
}
$1 == "END" && $2 == "qdr0_cmd_valid" { inside = 0 }
{ print }
END {
  if (moved != 1) {
    print "handoff_pin_other_edge.awk: qdr0_cmd_valid needs exactly one shape" > "/dev/stderr"
    exit 1
  }
}
