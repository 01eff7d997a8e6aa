# Floorplan fault: the derivative's placed layout in the released die of 2,670.72 x 1,682.10 um
s/^DIEAREA ( 0 0 ) ( 2520960 1583820 ) ;/DIEAREA ( 0 0 ) ( 2670720 1682100 ) ;/
