# Derivative in a smaller outline: the next stepping's function at 125 MHz in a fixed core, with spare cells

COMPACT125_BUILD := $(BUILD)/compact125
COMPACT125_SETTINGS := flow/compact125_settings.tcl
COMPACT125_SIGNOFF_CONFIG := signoff/aquifer_dcf_compact125.toml

# The metal-only revision's patched copy, whose REVISION reads 1, in the order of the design's file list
COMPACT125_SYNTH_RTL = $(patsubst rtl/%,$(METAL125_BUILD)/rtl/%,$(RTL_FILES))
$(COMPACT125_SYNTH_RTL): $(METAL125_COPY) ;
COMPACT125_REFERENCE := $(COMPACT125_BUILD)/equiv/reference/ref.v

$(eval $(call derivative_rules,compact125,COMPACT125,the netlist of the derivative))

# Reference of the patched copy, with the SRAM macros as boxes
$(COMPACT125_REFERENCE): $(COMPACT125_SYNTH_RTL) tools/equiv.mk
	$(call equiv_reference,$@,$(COMPACT125_SYNTH_RTL))
