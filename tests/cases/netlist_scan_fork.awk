# Give the first scan input of the netlist the net of the thousandth
# Read the netlist twice: the first pass finds the net, the second writes.

NR == FNR {
    if (/\.SI\(/ && ++found == 1000) {
        match($0, /\.SI\([^)]*\)/)
        source = substr($0, RSTART, RLENGTH)
    }
    next
}

/\.SI\(/ && !done {
    sub(/\.SI\([^)]*\)/, source)
    done = 1
}

{ print }
