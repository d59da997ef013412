# Set the register behind rsp_data[0] on every clock
/^ *SDFH[^ ]* \\u_install\.count_rest\[32\]\$_/,/;$/s/\.D([^)]*)/.D(1'b1)/
