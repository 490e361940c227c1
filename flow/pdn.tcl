# Power grid

set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]

# Strap sizes for the 3% static drop per rail at 1.8 V (54 mV). The placed estimate at the
# default activity is 0.54 W, of which the SRAMs take 0.04 W (3 mA each), so the logic
# draws about 0.5 W / 1.8 V = 280 mA over a 4.6 mm2 band, j = 60 nA/um2; the SRAMs'
# 11 nA/um2 is less than the logic they displace.
# Fed only at its west and east ends, a met5 strap (0.0285 ohm/sq) serving a stripe of
# height p over a length L drops j p L^2 / 8 * 0.0285 / w:
#   p = 27.2 um, L = 3050 um: 34 mV (1.9%) at w = 1.6 um, 17 mV (0.9%) at w = 3.2 um.
# met5 carries no signals, so it takes 3.2 um and leaves two thirds of the limit to the
# chip grid above, which shares it. Each strap then carries 5 mA, against 32 mA allowed.
# Between met5 straps a met4 strap (0.047 ohm/sq, 1.6 um, 55.2 um pitch) drops 0.01 mV,
# and a met1 rail (0.125 ohm/sq, 0.48 um) over 55.2 um drops 16 uV.

# Join the supply pins of cells and SRAMs
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid: rails on met1, met4 upright, met5 across and over the SRAMs
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join met5 to the met4 rings of each SRAM
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

write_stage pdn
