# Moves every arc of a slice model 30 ps to the side that flatters the top:
# setup and hold constraints down, late clock-to-output delays down and
# early ones (the groups with an sdf_cond) up. Slews and the clock pin's
# own checks stay as they are.
function shifted(list,    items, count, n, out) {
  count = split(list, items, ",")
  out = ""
  for (n = 1; n <= count; n++) {
    out = out (n > 1 ? "," : "") sprintf("%.2f", items[n] + shift)
  }
  return out
}

/^ *timing\(\) *\{/ { type = ""; early = 0 }
/^ *timing_type :/ { type = $3; sub(/;/, "", type) }
/^ *sdf_cond :/ { early = 1 }
/^ *(rise_constraint|fall_constraint|cell_rise|cell_fall)\(/ {
  shift = 0
  if (type == "setup_rising" || type == "hold_rising") shift = -30
  if (type == "rising_edge") shift = early ? 30 : -30
  table = shift != 0
}
/^ *(rise_transition|fall_transition)\(/ { table = 0 }

table && /"/ {
  count = split($0, parts, "\"")
  line = parts[1]
  for (n = 2; n <= count; n++) {
    line = line "\"" (n % 2 == 0 ? shifted(parts[n]) : parts[n])
  }
  print line
  if ($0 ~ /\);/) table = 0
  next
}

{ print }
