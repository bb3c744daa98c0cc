# The dump of dut alone from a Verilator VCD of the whole bench. Verilator traces every signal whatever scope
# $dumpvars names, so the bench's real and event variables come too, and OpenSTA's read_vcd parses a real's
# value change "r0.842 #x*" as a time stamp when the identifier begins with '#' (it then stops in stoll).
# Declarations outside dut and the value changes of their identifiers are left out; scopes stay as they are.
function keep_value(id) { return id in kept }
BEGIN { header = 1; print "$comment dut alone, by dut_scope.awk $end" }
header && $1 == "$scope" { depth++; scope[depth] = $3; under[depth] = under[depth - 1] || (depth == 2 && scope[1] == "lucerne_gme_tb" && $3 == "dut"); print; next }
header && $1 == "$upscope" { depth--; print; next }
header && $1 == "$var" {
  if (under[depth]) { kept[$4] = 1; variables++; print }
  next
}
header && $1 == "$enddefinitions" { header = 0; print; next }
header { print; next }
/^#/ || /^\$/ || /^$/ { print; next }
/^[bBrR]/ { if (keep_value($2)) print; next }
{ if (keep_value(substr($0, 2))) print }
END {
  if (header) { print "dut_scope: no $enddefinitions" > "/dev/stderr"; exit 1 }
  if (!variables) { print "dut_scope: no variable under lucerne_gme_tb.dut" > "/dev/stderr"; exit 1 }
}
