# Tie off the asynchronous clear of both stages of both reset synchronizers
/^ *DFFASRHQN[^ ]* \\u_\(core\|fabric\)_reset_sync\.stage[12]\$_/,/;$/s/\.RESETN([^)]*)/.RESETN(1'b1)/
