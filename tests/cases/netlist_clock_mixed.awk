# Clock the first fabric-domain scan flop from the core clock port

/^ *SDFH/ {
    flop = 1
}

flop && !done && /\.CLK\([^)]*fabric_clk\)/ {
    sub(/\.CLK\([^)]*\)/, ".CLK(core_clk)")
    done = 1
}

/;[ \t]*$/ {
    flop = 0
}

{ print }
