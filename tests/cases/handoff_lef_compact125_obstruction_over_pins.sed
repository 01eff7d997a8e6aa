# Close Metal3 along the whole west edge of the derivative again, over the shot input's pins
/^    LAYER Metal3 ;$/a\
     RECT  0.000 0.000 1.500 1583.820 ;
