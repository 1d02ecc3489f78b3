# Fails with: ring out setup: negative slack
# Every clock-to-output delay on core_clk 400 ps longer, past the ring's output budget
/^ *timing\(\) \{/ { on_core = 0; launch = 0; delay = 0 }
/related_pin : "core_clk";/ { on_core = 1 }
/timing_type : rising_edge;/ { launch = 1 }
/^ *cell_(rise|fall)\(/ { delay = on_core && launch }
/^ *(rise|fall)_transition\(/ { delay = 0 }
delay && /^ *(values\()?"/ {
  rest = $0
  line = ""
  while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
    line = line substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 400)
    rest = substr(rest, RSTART + RLENGTH)
  }
  $0 = line rest
}
{ print }
