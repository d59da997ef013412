# Drop the supply node of u_port2 from the top's node file
/^u_port2,/d
