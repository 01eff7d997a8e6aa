# Floorplan fault: one scan data pin cut off its chain
0,/ SCD )/ s/ ( [^ ]* SCD )//
