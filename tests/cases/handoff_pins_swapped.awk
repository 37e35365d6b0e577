# cmd_valid[3] and cmd_ready[3], neighbours on the north edge, trade places
$1 == "PIN" && ($2 == "cmd_valid[3]" || $2 == "cmd_ready[3]") { pin = $2 }
pin != "" && $1 == "RECT" {
  rects[pin]++
  where[pin] = NR
}
$1 == "END" && $2 == pin { pin = "" }
{ line[NR] = $0 }
END {
  if (rects["cmd_valid[3]"] != 1 || rects["cmd_ready[3]"] != 1) {
    print "handoff_pins_swapped.awk: cmd_valid[3] and cmd_ready[3] need one shape each" > "/dev/stderr"
    exit 1
  }
  held = line[where["cmd_valid[3]"]]
  line[where["cmd_valid[3]"]] = line[where["cmd_ready[3]"]]
  line[where["cmd_ready[3]"]] = held
  for (number = 1; number <= NR; number++)
    print line[number]
}
