# Aquifer-DCF derivative supply feed from the chip

# TopMetal2 straps of the smaller chip across the block, in the block's coordinates (um), at the pitch and
# width of the released chip. VSS straps lie half a pitch above the VDD straps, and both sets are centred
# on the block's height of 1,583.82 um. The next strap of the pattern would lie outside the die at either
# edge, so each net has one strap less than over the released outline.
set chip_strap_layer TopMetal2
set chip_strap_width 10.0
set chip_strap_pitch 200.0
set chip_strap_first(VDD) 91.91
set chip_strap_count(VDD) 8
set chip_strap_first(VSS) 191.91
set chip_strap_count(VSS) 7
