# REVISION fault: bit 3's tie-low cell made a tie-high
# Fails with: bit 3: reads 1 from revision_bit3_tie
s/^\(    - revision_bit3_tie \)sg13g2_tielo /\1sg13g2_tiehi /
s/( revision_bit3_tie L_LO )/( revision_bit3_tie L_HI )/
