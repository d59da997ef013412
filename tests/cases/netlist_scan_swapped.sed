# Swap the drivers of scan_out[0] and scan_out[1]
s/(scan_out\[0\])/(scan_out_swap)/
s/(scan_out\[1\])/(scan_out[0])/
s/(scan_out_swap)/(scan_out[1])/
