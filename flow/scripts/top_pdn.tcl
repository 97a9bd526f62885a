set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH
# Each rail has an M9 strap every 25 um, so that a bump grid of 50 um for each rail lands on the straps. The straps
# over the SRAM field, which draws about twice the power density of the tiles, are wider. Their centres stay where
# the bump points were taken, so the widths grow into the gap of each pair only.
set field_east 0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set field_east [expr {max($field_east, [[$inst getBBox] xMax])}]
  }
}
set mesh_pitch 25.0
# The offset puts two crossings of each rail on every 42 um SRAM row (y 86.4 and 235.5 um), which had one.
set mesh_offset 15.0
set field_straps [expr {int(ceil($field_east / double($dbu) / $mesh_pitch))}]
set die_straps [expr {int(floor([[$block getDieArea] xMax] / double($dbu) / $mesh_pitch))}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# The M5 straps are as wide as the SRAM grid's, which gives their stacks to M8 three columns of cuts. A pair every
# 5.4 um, the platform's own pitch: at 10.8 um the worst static drop of run top-route-6 (3.48% on VDD, 3.30% on
# VSS) sat on rails that a single strap feeds from one side, such as the rail at y 262.44 um in the channel east of
# u_twiddle_6, where two clock buffers 4.7 um from the channel's only VSS strap read 23.1 mV, 13 mV of it on the rail.
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 2.0
# M8 takes its widest strap (2 um) four times in each pitch, to carry current between the M9 straps, half of which
# have no bump. The post-grid script removes most of the stacks to M5 under the added straps (LATERAL STRAPS).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch [expr {$mesh_pitch / 4}] \
  -offset [expr {fmod($mesh_offset, $mesh_pitch / 4)}]
add_pdn_stripe -grid top -layer M9 -width 3.8 -spacing 1.0 -pitch $mesh_pitch -offset 4.0 -number_of_straps $field_straps
add_pdn_stripe -grid top -layer M9 -width 2.2 -spacing 1.0 -pitch $mesh_pitch \
  -offset [expr {4.0 + $field_straps * $mesh_pitch}] -number_of_straps [expr {$die_straps - $field_straps}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Two rows of cuts at each crossing with the M8 straps. Full arrays (24 rows) fill the strap's height on M6 at
# every crossing, which left the M6 gcells under the M8 straps of the SRAM field without capacity and overflowed
# there in run top-grt-2. pdngen's default cut pitch puts the V6 cuts of these stacks 34 nm apart, against the
# deck's 45 nm.
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps cross the SRAMs' M4 supply stripes and climb to the mesh. M6 stays free over the macros for the bank
# lanes, the only layer that runs east and west across them.
# The halo is half the rows' (MACRO_ROWS_HALO_X and _Y), so that the straps of the mesh reach the last rail beside
# each SRAM. With a halo as wide as the rows', pdngen cut them back to the rail before: in run top-route-6 the top row
# under u_bank_11 and u_bank_12 (rail y 276.75 um) had no stack over 43 um, and its VDD drop (24.4 mV, 3.48%) was
# the unit's worst.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x34} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.264 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 2 -cut_pitch 0.078

# TILE GRID
# M7 straps over each tile land on its M6 supply pins and reach the mesh. The vias between M6 and M7 keep 45 nm
# apart, which the deck asks for and pdngen's default arrays do not give.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells bru_tile -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8}
