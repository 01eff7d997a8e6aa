# Supply feed fault: the east TopMetal1 strap of VSS left out of the derivative
/NEW TopMetal1 2200 + SHAPE STRIPE ( 2442880 [0-9]* ) ( 2442880 [0-9]* )/d
