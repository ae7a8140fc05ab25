# Top wire estimates

# Take the kit's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance
# The platform leaves them at zero, which stops the flow's own drop
# analysis of the mesh (PSM-0021).
set_layer_rc -layer M8 -resistance 8.45e-03
set_layer_rc -layer M9 -resistance 8.89e-03

# Estimate signal wires on the bus plan's layers
# The top's long nets run on M4 to M7, where the platform's average over
# M2 to M7 would double their resistance.
set_wire_rc -signal -layers {M4 M5 M6 M7}
