# Aquifer-DCF second stepping settings

# REVISION bits and their values in this stepping
set revision_bits {0 0 1 1 2 0 3 0}
