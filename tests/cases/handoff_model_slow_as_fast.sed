# Label the slow model as the fast one, which is what a fast view written with the slow corner loaded carries
s/^library (\(.*\)_slow_1p08V_125C) {/library (\1_fast_1p32V_m40C) {/
s/^  nom_temperature : 125.0;/  nom_temperature : -40.0;/
s/^  nom_voltage : 1.08;/  nom_voltage : 1.32;/
s/^  voltage_map("VDD", 1.08);/  voltage_map("VDD", 1.32);/
