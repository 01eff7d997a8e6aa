# Aquifer-DCF GDS of the final layout

source [file join [file dirname [info script]] settings.tcl]

# Merge the drawn layouts of the cells and SRAMs into the final DEF
set lefs [list $tech_lef $cell_lef {*}$macro_lefs]
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] merge_gds.py] \
    --def $::env(STAGE_INPUT) --map $layer_map --lef {*}$lefs --gds $cell_gds {*}$macro_gds \
    --top $::env(TOP) --out $::env(STAGE_OUTPUT) >@ stdout 2>@ stderr
