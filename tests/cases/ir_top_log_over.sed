# Give the top's ground report the worst drop of the raised u_port3 node
s/^Worstcase IR drop: .*/Worstcase IR drop: 2.00e-02 V/
