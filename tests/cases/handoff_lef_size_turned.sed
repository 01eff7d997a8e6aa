# Swap width and height, as in an abstract written turned by 90 degrees
s/^\(  SIZE \)\([0-9.]*\) BY \([0-9.]*\) ;/\1\3 BY \2 ;/
