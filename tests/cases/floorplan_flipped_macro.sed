# Floorplan fault: level-8 tree macro mirrored
/^    - u_tree\.u_level8_ram\..* RM_IHPSG13_1P_256x64_c2_bm_bist / s/ N ;$/ FS ;/
