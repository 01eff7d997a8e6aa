# Supply feed fault: the middle TopMetal1 strap of VDD left out of the derivative
/NEW TopMetal1 2200 + SHAPE STRIPE ( 1271080 [0-9]* ) ( 1271080 [0-9]* )/d
