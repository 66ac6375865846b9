# Power grid trial: trial t1, for scripts/ir_split/run.sh

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Add rails on M1 and M2
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add straps over the whole core
# The macros block M1 to M4 only, so the M6 and M7 straps run across them. Run 009 dropped 8.9% with an M7 pair every 10.8 um, so the pairs stand 5.4 um apart, at the widest M7 width that the kit allows.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart by the LEF, and the DRC deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Tie the macros' M4 supply pins to dense M5 and M6 straps above them
# A macro's current leaves its thin M4 rails only where an M5 strap crosses them. With the core's 5.4 um pitch the three record SRAMs had two VDD crossings each and dropped 25 mV more than the cells around them (run 009), so over the macros a pair of M5 straps stands every 1.08 um.
# The macro's M5 straps end at its first and last rail, so a 6 um record SRAM can fall between two core M6 straps 5.4 um apart, as record[2] did (run 013). The macro grid therefore has M6 straps of its own every 2.7 um, joined to the core's M7 straps.
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells {fakeram_256x64 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.08 0.08}

define_pdn_grid -name records -macro -voltage_domains CORE \
    -cells {fakeram7_64x28} -halo {2.0 0.2 2.0 0.2}
add_pdn_stripe -grid records -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid records -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid records -layers {M4 M5}
add_pdn_connect -grid records -layers {M5 M6}
add_pdn_connect -grid records -layers {M6 M7} -cut_pitch {0.08 0.08}
