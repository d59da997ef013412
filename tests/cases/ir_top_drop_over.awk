# Raise the ground node of u_port3 to 20 mV, which with the partition's own
# drop is over 3% of 0.7 V at 1.2 times the power

BEGIN { FS = OFS = "," }

$1 == "u_port3" { $6 = "0.020000" }

{ print }
