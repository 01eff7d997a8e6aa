# Put the in_valid pin on Metal4, a layer that the west edge does not use
/^  PIN in_valid$/,/^  END in_valid$/s/LAYER Metal3 ;/LAYER Metal4 ;/
