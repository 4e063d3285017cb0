# Cuts the top's M7 supply straps over one partition, all but those within a margin of its
# east and west edges, so that the partition reaches the mesh only at its ends.
# Variables: instance, width and height (the partition's outline), margin, in database units.

$1 == "-" && $2 == instance && $5 == "FIXED" {
  x0 = $7
  y0 = $8
}

/^SPECIALNETS/ {
  special = 1
}

/^END SPECIALNETS/ {
  special = 0
}

special && $0 ~ / M7 [0-9]+ \+ SHAPE STRIPE \( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ -?[0-9]+ \)$/ {
  if (x0 == "") {
    print "no placed instance " instance " ahead of the supply wiring" > "/dev/stderr"
    exit 1
  }
  n = split($0, field, " ")
  x = field[n - 6]
  low = field[n - 5]
  high = field[n - 1]
  if (x > x0 + margin && x < x0 + width - margin && low < y0 + height && high > y0) {
    indent = substr($0, 1, index($0, field[1]) - 1)
    head = field[1] == "+" ? "+ ROUTED" : "NEW"
    rest = "M7 " field[n - 11] " + SHAPE STRIPE"
    if (low < y0) {
      print indent head " " rest " ( " x " " low " ) ( " x " " y0 " )"
      head = "NEW"
    }
    if (high > y0 + height) {
      print indent head " " rest " ( " x " " y0 + height " ) ( " x " " high " )"
    }
    cut++
    next
  }
}

{
  print
}

END {
  if (cut == 0) {
    print "no M7 strap crosses " instance > "/dev/stderr"
    exit 1
  }
  print cut " M7 straps cut over " instance > "/dev/stderr"
}
