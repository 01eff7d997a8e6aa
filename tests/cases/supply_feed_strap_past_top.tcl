# Supply feed fault: VSS chip straps moved up to end past the top of the TopMetal1 straps
source flow/chip_feed.tcl
set chip_strap_first(VSS) 315.0
