# Floorplan fault: signals routed up to TopMetal2
source flow/settings.tcl
set signal_layers Metal2-TopMetal2
