# Aquifer-DCF metal-only change settings

# REVISION bits and their values in this stepping
set revision_bits {0 1 1 0 2 0 3 0}

# Liberty's fanout limit, which a new load on a source net must keep
set fanout_limit 8
