#!/bin/sh
# ----------------------------------------------------------------------------
# drop_ports.sh : copy a netlist without some output ports
# ----------------------------------------------------------------------------
# Usage: drop_ports.sh NETLIST COPY [PORT ..]
# Each named output of the first module becomes a plain wire, so that its
# drivers stay and only the port goes.

set -e
netlist=$1
copy=$2
shift 2

awk -v ports="$*" '
BEGIN {
  count = split(ports, list, " ")
  for (i = 1; i <= count; i++) dropped[list[i]] = 1
}

# Port list of the first module, up to its closing parenthesis
state == 0 && /^[ \t]*module[ \t]/ { state = 1; header = "" }
state == 1 {
  header = header $0 " "
  if ($0 !~ /\);/) next
  first = index(header, "(")
  last = length(header) - index(reverse(header), ")") + 1
  count = split(substr(header, first + 1, last - first - 1), names, ",")
  kept = ""
  for (i = 1; i <= count; i++) {
    name = names[i]
    gsub(/^[ \t]+|[ \t]+$/, "", name)
    if (name in dropped) continue
    kept = kept (kept == "" ? "" : ",\n    ") name
  }
  print substr(header, 1, first) kept ");"
  state = 2
  next
}

# Declarations of the dropped outputs
state == 2 && /^[ \t]*output[ \t]/ {
  line = $0
  sub(/;.*/, "", line)
  name = line
  sub(/.*[ \t\]]/, "", name)
  if (name in dropped) {
    sub(/output/, "wire")
    found[name] = 1
  }
}
state == 2 && /^[ \t]*endmodule/ { state = 3 }
{ print }

END {
  for (name in dropped) if (!(name in found)) {
    print "drop_ports.sh: no output " name " in the first module" > "/dev/stderr"
    exit 1
  }
}

function reverse(text,    result, i) {
  result = ""
  for (i = length(text); i > 0; i--) result = result substr(text, i, 1)
  return result
}
' "$netlist" > "$copy"
