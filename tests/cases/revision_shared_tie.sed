# REVISION fault: bits 2 and 3 share bit 2's tie cell
# Fails with: bit 2: tie cell revision_bit2_tie is shared
s/ ( revision_bit3_mux A1 )//
s/^    - revision_bit2_value /&( revision_bit3_mux A1 ) /
