# Floorplan fault: in_valid moved down beside the window macros
/^    - in_valid + NET/,/PLACED/ s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 100000 )/
