# Supply feed fault: the east TopMetal1 strap of VSS shortened at its top, so that the layouts differ
s/NEW TopMetal1 2200 + SHAPE STRIPE ( 2594080 \([0-9]*\) ) ( 2594080 [0-9]* )/NEW TopMetal1 2200 + SHAPE STRIPE ( 2594080 \1 ) ( 2594080 1600000 )/
