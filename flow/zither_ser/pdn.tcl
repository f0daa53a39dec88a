# zither_ser power grid: M1/M2 rails, M5 straps over the top's own rows, M6
# and M7 straps over everything, joined to each partition's M5 straps

source $::env(TOP_FLOW)/load.tcl
read_db $build/4_pins.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 pair repeats every 5.4 um, its lower strap centred 1.35 um above
# every partition's lower edge (all of them sit on that pitch, and the core
# starts 0.54 um up). The partition's own drop is judged from these crossings.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.81
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch break the spacing rule, so they are spread
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# The rows stop 1.08 um from each partition, and their last rail lies on
# that line. With the grid's halo there as well, the vias of the M5 straps
# to a VSS rail on that line would reach into the halo, so the straps stopped
# one rail short, and the rail under banks 3 to 7 was fed only from far
# along it (4.29% drop at (223.1, 20.5) um on run r9's layout). The halo is
# half the rows' own.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ser_bank \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

check_supply_pins

write_db $build/5_pdn.odb
