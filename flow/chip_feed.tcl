# Aquifer-DCF supply feed from the chip

# TopMetal2 straps of the chip across the block, in the block's coordinates (um). Each net has a strap
# every chip_strap_pitch; VSS straps lie half a pitch above the VDD straps, and both sets lie symmetrically
# about y = 841.05 um, inside the block's TopMetal1 straps.
set chip_strap_layer TopMetal2
set chip_strap_width 10.0
set chip_strap_pitch 200.0
set chip_strap_first(VDD) 41.05
set chip_strap_count(VDD) 9
set chip_strap_first(VSS) 141.05
set chip_strap_count(VSS) 8
