# Resize a DEF's die from its lower-left corner
# Set height_um or width_um, or both. Pins within 0.1 um of the north and
# east edges move with their edge, and the north pins also move east by half
# the growth, so that they keep their distance from the centre of the north
# edge. Pins of the west edge stay.

/^UNITS DISTANCE MICRONS/ {
  units = $4
}

# Grow the die
/^DIEAREA / {
  old_x = $7
  old_y = $8
  if (height_um != "") {
    $8 = int(height_um * units + 0.5)
  }
  if (width_um != "") {
    $7 = int(width_um * units + 0.5)
  }
  grow_x = $7 - old_x
  grow_y = $8 - old_y
  resized = 1
}

/^PINS / {
  pins = 1
}

/^END PINS/ {
  pins = 0
}

# Move the pins of the north and east edges
pins && /\+ (PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/ {
  for (field = 1; field <= NF; field++) {
    if ($field == "PLACED" || $field == "FIXED") {
      x = $(field + 2)
      y = $(field + 3)
      if (x >= units && y >= old_y - units / 10) {
        $(field + 3) = y + grow_y
        $(field + 2) = x + int(grow_x / 2)
      } else if (x >= old_x - units / 10) {
        $(field + 2) = x + grow_x
      }
    }
  }
}

{
  print
}

END {
  if (!resized || !units) {
    print "def_die_resized: no DIEAREA or UNITS line" > "/dev/stderr"
    exit 1
  }
}
