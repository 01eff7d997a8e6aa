# Supply feed fault: the east TopMetal1 strap of VSS left out
/NEW TopMetal1 2200 + SHAPE STRIPE ( 2594080 11120 ) ( 2594080 1670980 )/d
