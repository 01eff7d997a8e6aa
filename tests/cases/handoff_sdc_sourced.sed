# Source the budget procedures again, as the block's own constraints do
/^# Clocks$/i\
source /opt/signoff/sdc.tcl\

