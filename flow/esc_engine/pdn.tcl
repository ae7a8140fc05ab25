# Engine power grid

# The engine's share of the static drop is 0.5% (3.15 mV at 0.63 V) on each
# net. The leaf SRAMs draw 2.5 mW on 1,556 um2, 1.6 W/mm2 or 2.5 uA/um2. An
# M5 strap of width w collects that over its pitch p, and between two of the
# top's via stacks a distance d apart it drops I p (Rs / w) d^2 / 8, with M5 at
# 0.46 ohm/sq (19.3 ohm/um at 0.024 um). Straps of 0.312 um every 5.4 um per
# net drop 2.3 mV at d = 30 um, and the rails and the M2 to M5 via stacks add
# under 0.3 mV at this pitch. The top must therefore land a via stack on
# every strap at least every 30 um. The straps take 12% of M5.

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the supply pins on the M5 straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.312 -pitch 5.4 -offset 1.35 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join each SRAM's M4 supply pins to the M5 straps above it
define_pdn_grid -name sram -macro -cells {fakeram7_64x28 fakeram7_64x256} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
