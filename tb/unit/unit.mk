# Unit bench of the registers, the crossing and the wrappers

BUILD ?= build
UNIT_CONFIG_DIR = $(BUILD)/config
UNIT_CONFIG_SEED ?= 1
UNIT_CONFIG_TOP = config_tb

KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

UNIT_CONFIG_RTL = \
	rtl/sync_bit.v \
	rtl/reset_sync.v \
	rtl/clock_gate.v \
	rtl/sram_single_port.v \
	rtl/apb_registers.v \
	rtl/config_crossing.v

UNIT_CONFIG_KIT = \
	$(KIT_CELL_MODELS)/sg13g2_stdcell.v \
	$(KIT_CELL_MODELS)/sg13g2_udp.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

UNIT_CONFIG_FILES = $(UNIT_CONFIG_RTL) tb/unit/config_tb.sv $(UNIT_CONFIG_KIT)

UNIT_CONFIG_BINARY = $(UNIT_CONFIG_DIR)/verilator/V$(UNIT_CONFIG_TOP)

.PHONY: unit-config

# Build the bench with the kit's own cell and SRAM models
$(UNIT_CONFIG_BINARY): $(UNIT_CONFIG_FILES)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(UNIT_CONFIG_DIR)
	verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--top-module $(UNIT_CONFIG_TOP) -Mdir $(UNIT_CONFIG_DIR)/verilator \
		$(UNIT_CONFIG_FILES) > $(UNIT_CONFIG_DIR)/verilator-build.log 2>&1 \
		|| { tail -n 20 $(UNIT_CONFIG_DIR)/verilator-build.log; exit 1; }

# Run it and pass only on its closing line
unit-config: $(UNIT_CONFIG_BINARY)
	$(UNIT_CONFIG_BINARY) +seed=$(UNIT_CONFIG_SEED) > $(UNIT_CONFIG_DIR)/unit-config.log 2>&1; \
		status=$$?; \
		grep -v '^- ' $(UNIT_CONFIG_DIR)/unit-config.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS$$' $(UNIT_CONFIG_DIR)/unit-config.log \
		&& ! grep -q '^FAIL' $(UNIT_CONFIG_DIR)/unit-config.log
