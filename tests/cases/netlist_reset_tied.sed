# Tie off the asynchronous clear of both core reset synchronizer stages
/^ *DFFASRHQN[^ ]* \\u_core_reset_sync\.stage[12]\$_/,/;$/s/\.RESETN([^)]*)/.RESETN(1'b1)/
