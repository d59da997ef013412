# Name another partition GDS in the partition's sign-off report, of either product
s/\("build\/auth_port[a-z_]*\/results\/6_final\.gds": "\)[0-9a-f]*"/\10000000000000000000000000000000000000000000000000000000000000000"/
