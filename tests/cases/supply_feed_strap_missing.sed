# Supply feed fault: the middle TopMetal1 strap of VDD left out
/NEW TopMetal1 2200 + SHAPE STRIPE ( 1346680 [0-9]* ) ( 1346680 [0-9]* )/d
