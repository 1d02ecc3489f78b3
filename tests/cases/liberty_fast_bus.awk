# Fails with: ahb out setup: model is .* optimistic beyond
# Every clock-to-output delay on hclk 20 ps shorter than the netlist's
/^ *timing\(\) \{/ { on_hclk = 0; launch = 0; delay = 0 }
/related_pin : "hclk";/ { on_hclk = 1 }
/timing_type : rising_edge;/ { launch = 1 }
/^ *cell_(rise|fall)\(/ { delay = on_hclk && launch }
/^ *(rise|fall)_transition\(/ { delay = 0 }
delay && /^ *(values\()?"/ {
  rest = $0
  line = ""
  while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
    line = line substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) - 20)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
{ print }
