# Supply feed fault: a ninth VDD chip strap above the derivative
source flow/chip_feed_compact125.tcl
set chip_strap_count(VDD) 9
