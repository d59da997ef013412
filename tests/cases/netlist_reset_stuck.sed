# Hold the partition's reset input asserted
s/\.A(core_rst_n)/.A(1'b0)/
