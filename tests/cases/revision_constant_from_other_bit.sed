# REVISION fault: bit 1's multiplexer takes its constant from bit 0's tie cell
# Fails with: bit 1: reads [01] from revision_bit0_tie
s/ ( revision_bit1_mux A1 )//
s/^    - revision_bit0_value /&( revision_bit1_mux A1 ) /
