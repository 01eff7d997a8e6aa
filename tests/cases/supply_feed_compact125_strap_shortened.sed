# Supply feed fault: the east TopMetal1 strap of VSS in the derivative shortened at its top, so that the
# layouts differ
s/NEW TopMetal1 2200 + SHAPE STRIPE ( 2442880 \([0-9]*\) ) ( 2442880 [0-9]* )/NEW TopMetal1 2200 + SHAPE STRIPE ( 2442880 \1 ) ( 2442880 1500000 )/
