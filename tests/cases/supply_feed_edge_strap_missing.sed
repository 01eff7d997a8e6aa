# Supply feed fault: the east TopMetal1 strap of VSS left out
/NEW TopMetal1 2200 + SHAPE STRIPE ( 2594080 [0-9]* ) ( 2594080 [0-9]* )/d
