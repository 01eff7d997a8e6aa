# Derivative in a smaller outline: the next stepping's function at 125 MHz in a fixed core, with spare cells

COMPACT125_BUILD := $(BUILD)/compact125
COMPACT125_SETTINGS := flow/compact125_settings.tcl
COMPACT125_SIGNOFF_CONFIG := signoff/aquifer_dcf_compact125.toml

# The metal-only revision's patched RTL, whose REVISION reads 1
COMPACT125_SYNTH_RTL = $(METAL125_SYNTH_RTL)
COMPACT125_REFERENCE = $(METAL125_REFERENCE)

$(eval $(call derivative_rules,compact125,COMPACT125,the netlist of the derivative))
