# cmd_valid[3] moved one met2 track (0.46 um) east
$1 == "PIN" && $2 == "cmd_valid[3]" { inside = 1 }
inside && $1 == "RECT" {
  sub(/RECT .*/, sprintf("RECT  %.3f %s %.3f %s ;", $2 + 0.46, $3, $4 + 0.46, $5))
  moved++
}
$1 == "END" && $2 == "cmd_valid[3]" { inside = 0 }
{ print }
END {
  if (!moved) {
    print "handoff_pin_moved.awk: no shape of cmd_valid[3]" > "/dev/stderr"
    exit 1
  }
}
