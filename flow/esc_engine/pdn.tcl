# Engine power grid

# The engine's share of the static drop is 0.5% (3.15 mV at 0.63 V) on each
# net. The leaf SRAMs draw 2.5 mW on 1,556 um2, 1.6 W/mm2 or 2.5 uA/um2. An
# M5 strap of width w collects that over its pitch p, and between two of the
# top's via stacks a distance d apart it drops I p (Rs / w) d^2 / 8, with M5 at
# 0.46 ohm/sq. Straps of 0.216 um every 2.7 um per net drop 1.7 mV at
# d = 30 um, and the top lands a via stack on every strap every 10 um.
# The SRAMs' M4 supply pins reach only from strap to strap, and with straps
# every 5.4 um a node SRAM's ground dropped 0.604% at the end of its pins
# (run engine-r1). At 2.7 um the longest end of a pin beyond its last strap
# is 1.5 um. The straps take 16% of M5.

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the supply pins on the M5 straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 2.7 -offset 1.35 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join each SRAM's M4 supply pins to the M5 straps above it
# The vias that pdngen makes here fill the 96 nm pins with M4, an even
# multiple of the layer's width, which the deck forbids. POST_PDN_TCL
# (sram_vias.tcl) cuts them to one cut in 72 nm of M4.
define_pdn_grid -name sram -macro -cells {fakeram7_64x28 fakeram7_64x256} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
