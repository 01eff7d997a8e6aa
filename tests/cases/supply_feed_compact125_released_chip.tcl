# Supply feed fault: the released chip's straps on the derivative, whose top VDD strap lies above its die
source flow/chip_feed.tcl
