# Leave the first scan input of the netlist open
0,/\.SI([^)]*)/s/\.SI([^)]*)/.SI()/
