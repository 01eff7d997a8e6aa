# Second stepping: miss reads ahead of shot writes, in the derivative's outline at 125 MHz

REV2_SETTINGS := flow/rev2_settings.tcl
REV2_SIGNOFF_CONFIG := signoff/aquifer_dcf_rev2_125.toml

# The second stepping's patched RTL, whose REVISION reads 2 from the bits of its own settings
REV2_SYNTH_RTL = $(patsubst rtl/%,$(REV2_BUILD)/rtl/%,$(RTL_FILES))
$(REV2_SYNTH_RTL): $(REV2_COPY) ;
REV2_REFERENCE := $(REV2_BUILD)/equiv/reference/ref.v
REV2_REVISION_SETTINGS := eco/rev2_settings.tcl

$(eval $(call derivative_rules,rev2,REV2,the netlist of the second stepping))

# Reference of the patched RTL, with the SRAM macros as boxes
$(REV2_REFERENCE): $(REV2_SYNTH_RTL) tools/equiv.mk
	$(call equiv_reference,$@,$(REV2_SYNTH_RTL))
