# Supply feed fault: VSS chip straps moved up to end past the top of the derivative's TopMetal1 straps
source flow/chip_feed_compact125.tcl
set chip_strap_first(VSS) 370.0
