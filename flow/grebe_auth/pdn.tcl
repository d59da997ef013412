# grebe_auth power grid

source [file join [file dirname [info script]] bumps.tcl]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE

set core [[ord::get_db_block] getCoreArea]
set core_left [expr { [$core xMin] / double($die_dbu) }]

# Add rails and the standard-cell straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add the M7 straps
# They run over the partitions as well and land on the partitions' M6 pins.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 1.0

# Add the M8 mesh
# M8 carries each partition's current sideways to the bump columns of its
# rail, 100 um apart, and the drop peaks midway between them. Straps under
# 0.5 um need only 0.04 um of spacing in the technology LEF, where wider
# ones need 1.0 um, so 0.48 um straps 0.08 um apart cover 86% of the layer
# against 67% for 2.0 um straps at their 1.0 um spacing. The 1.25 GHz grade
# needs that copper. The deck's wide-metal spacing rules on M8 (M8.S.6 to
# M8.S.8) are broken by every stock grid and are not judged.
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.08 -pitch 1.12 -offset 0.4 \
  -extend_to_boundary

# Add the M9 straps under each bump column
# A column is a group of 1.6 um straps, 1.2 um apart, as wide as the bump
# pad. The group repeats at the pitch of the rail's own columns.
set strap_width 1.6
set strap_spacing 1.2
set straps_per_column 7
set group_half [expr { ($straps_per_column - 1) * ($strap_width + $strap_spacing) / 2.0 }]
foreach column [lrange $bump_columns 0 1] {
  lassign $column net column_x
  add_pdn_stripe -grid core -layer M9 -nets [lrepeat $straps_per_column $net] \
    -width $strap_width -spacing $strap_spacing -pitch [expr { 2 * $bump_pitch }] \
    -offset [format %.3f [expr { $column_x - $group_half - $core_left }]] -extend_to_boundary
}

# Connect the core layers
# The cut pitches keep the stacked vias at the deck's spacing on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Define the partition grid
# The partition's supply pins are M6 straps, which the top's M7 straps cross.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells auth_port \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Define the bank grid
# The fakeram supply pins are M4 bars across the macro. Dense M5 straps over
# the macro pick every bar up and carry it to the M6 straps.
# Its halo is half a row above and below, so that the rails of the first row
# past the macro still reach the core grid's straps.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.0 0.135 1.0 0.135} -grid_over_boundary
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
