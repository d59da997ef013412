# Stage check: one spare input moved to another tie

# Move input A of the spare NAND2 nearest the die's lower-left corner from
# its group's low tie to the high one. The spare's output stays unloaded,
# so the function is unchanged while two nets are rerouted.
set spare [claim_spare [find_spare NAND2x1_* {0 0}]]
set group [lindex [split [$spare getName] _] 1]
set high [$block findNet spare_${group}_high]
if { $high eq "NULL" } {
  utl::error FLW 987 "Group $group has no high tie net"
}
attach [$spare findITerm A] $high
puts "ECO: [$spare getName] A now on [$high getName]"
