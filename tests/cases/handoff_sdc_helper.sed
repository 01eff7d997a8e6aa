# Read the budget helper again, as the block's own constraints do
/^# Clocks$/i\
source /opt/signoff/sdc.tcl\

