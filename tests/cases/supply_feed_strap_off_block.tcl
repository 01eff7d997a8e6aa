# Supply feed fault: a tenth VDD chip strap above the block
source flow/chip_feed.tcl
set chip_strap_count(VDD) 10
