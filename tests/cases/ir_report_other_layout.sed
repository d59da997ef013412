# Name another partition GDS in the partition's sign-off report
s/\("build\/auth_port\/results\/6_final\.gds": "\)[0-9a-f]*"/\10000000000000000000000000000000000000000000000000000000000000000"/
