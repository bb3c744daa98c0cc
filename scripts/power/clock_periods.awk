# period in ns of each clock port of dut in a VCD with a 1 ps timescale, from its first to its last edge
$1 == "$timescale" && $2 != "1ps" { print "clock_periods: timescale " $2 ", not 1ps" > "/dev/stderr"; exit 1 }
$1 == "$scope" { depth++; scope[depth] = $3 }
$1 == "$upscope" { depth-- }
$1 == "$var" && scope[depth] == "dut" && ($5 == "core_clk" || $5 == "apb_clk") { code[$4] = $5 }
/^#/ { time = substr($0, 2) }
/^[01]/ && (substr($0, 2) in code) {
  name = code[substr($0, 2)]
  if (name in first) {
    edges[name]++
    last[name] = time
  } else {
    first[name] = time
  }
}
END {
  for (name in edges) {
    printf "%s %.4f\n", name, 2 * (last[name] - first[name]) / edges[name] / 1000
  }
}
