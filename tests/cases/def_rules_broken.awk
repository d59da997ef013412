# Break the pin plan and the spare rules in a DEF
# pin and edge move one pin onto the north or south edge, offset_um from
# its middle, loose unfixes one cell and shifts it a site east, and swap
# turns one XOR2x1 into an XNOR2x1, so that its group differs from the
# others. Each is left out when its variable is empty.

/^UNITS DISTANCE MICRONS/ {
  units = $4
}

/^DIEAREA / {
  die_x = $7
  die_y = $8
}

/^PINS / {
  pins = 1
}

/^END PINS/ {
  pins = 0
}

# Move the pin
pins && $1 == "-" {
  in_pin = (pin != "" && $2 == pin)
}

pins && in_pin && /\+ (PLACED|FIXED) \(/ {
  for (field = 1; field <= NF; field++) {
    if ($field == "PLACED" || $field == "FIXED") {
      $(field + 2) = int(die_x / 2 + offset_um * units)
      $(field + 3) = (edge == "north") ? die_y : 0
      moved_pin = 1
    }
  }
}

# Loosen one cell and change another
$1 == "-" && $2 == loose && $4 == "+" && $5 == "FIXED" {
  $5 = "PLACED"
  $7 = $7 + 54
  loosened = 1
}

$1 == "-" && $2 == swap && sub(/^XOR2x1_/, "XNOR2x1_", $3) {
  swapped = 1
}

{
  print
}

END {
  if ((pin != "" && !moved_pin) || (loose != "" && !loosened) || (swap != "" && !swapped)) {
    print "def_rules_broken: pin " moved_pin ", loose " loosened ", swap " swapped " of 1 each applied" > "/dev/stderr"
    exit 1
  }
}
