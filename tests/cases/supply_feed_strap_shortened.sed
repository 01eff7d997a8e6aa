# Supply feed fault: the east TopMetal1 strap of VSS shortened at its top, so that the layouts differ
s/NEW TopMetal1 2200 + SHAPE STRIPE ( 2594080 11120 ) ( 2594080 1670980 )/NEW TopMetal1 2200 + SHAPE STRIPE ( 2594080 11120 ) ( 2594080 1600000 )/
