# CELL USE
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# WIRE ESTIMATES
# Clock nets are estimated on M5 (19 ohm/um) where the tree will run, in place
# of the platform's blended 51 ohm/um.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
