# adds delta ps to the delays and constraints of one pin's arcs, not to its transitions
index($0, "pin(\"" pin "\")") {
  inside = 1
}
/^ *pin\(/ && !index($0, "pin(\"" pin "\")") {
  inside = 0
}
/_transition\(/ {
  transition = 1
}
/(cell_rise|cell_fall|_constraint)\(/ {
  transition = 0
}
inside && !transition && /values\("/ {
  start = index($0, "values(\"") + 8
  finish = index($0, "\")")
  count = split(substr($0, start, finish - start), numbers, ",")
  shifted = ""
  for (i = 1; i <= count; i++) {
    shifted = shifted (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + delta)
  }
  $0 = substr($0, 1, start - 1) shifted substr($0, finish)
  edited++
}
{
  print
}
END {
  if (!edited) {
    exit 1
  }
}
