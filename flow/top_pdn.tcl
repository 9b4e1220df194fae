# mapper_top power grid: followpins and M5 straps in the strip, M8 and M9 mesh over the die
source flow/top_setup.tcl
read_db $out/floorplan.odb

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Followpins and M5 straps serve the strip, the channels and the margins.
# The keep-out's routing blockage stops them there, and the partitions'
# own M5 blocks them over the partitions.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7

# Mesh
# Each M8 pair stands 7.2 um from the next, so every M5 strap of a partition
# gets a via stack at least every 7.2 um along its length, over the macro
# columns too. M9 feeds the M8 straps from the bump sites.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 7.2 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 3.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9}

# Partitions: their M5 supply pins join the M8 straps by via stacks
define_pdn_grid -name partitions -macro -cells mapper_port -halo {1 1 1 1} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M5 M8}

# Counter banks: their M4 rails join the M5 straps that cross them
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/pdn.odb
