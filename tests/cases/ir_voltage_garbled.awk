# Garble the voltage of the thousandth node

BEGIN { FS = OFS = "," }

NR == 1001 { $6 = "n/a" }

{ print }
