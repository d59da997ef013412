# Hold the chip enable of the first memory macro high
0,/\.ce_in([^)]*)/s/\.ce_in([^)]*)/.ce_in(1'b1)/
