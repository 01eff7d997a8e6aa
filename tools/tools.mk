# Aquifer-DCF tools

# Tools
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
OPENROAD := openroad

# Threads for any one run
THREADS := 8

# Command lines
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit
OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -no_splash -exit
OPENROAD_GUI = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui
SIM = $(SIM_TOOL) sim
EQUIV = $(EQUIV_TOOL) --config
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# Synthesis log line with the cell count and the slack estimate
SYNTH_SUMMARY := FLOW-040

# Repair on extracted wires, which the finish stage sources before fill
ROUTED_REPAIR_HOOK := tools/routed_repair.tcl
export ROUTED_REPAIR_HOOK
-include tools/equiv.mk
