# Unit benches of the pipeline units

UNIT_DIR = $(BUILD)/unit
UNIT_SEED ?= 1
UNIT_NAMES := shot_input interval_tree window_manager neighbor_cache dose_checker refracture output_buffer
UNIT_RTL = $(or $(RTL_FILES),$(wildcard rtl/*.v))
UNIT_KIT = \
	$(KIT_CELL_MODELS)/sg13g2_stdcell.v \
	$(KIT_CELL_MODELS)/sg13g2_udp.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(KIT_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

.PHONY: units

# Build one unit bench, unoptimized, since each runs only seconds
$(UNIT_DIR)/%/V%_tb: tb/unit/%_tb.sv $(UNIT_RTL)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(UNIT_DIR)/$*
	@echo "unit: building $*_tb"
	@verilator --binary --timing --build-jobs 4 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
		--top-module $*_tb -Mdir $(UNIT_DIR)/$* -o V$*_tb \
		tb/unit/$*_tb.sv $(UNIT_RTL) $(UNIT_KIT) > $(UNIT_DIR)/$*/build.log 2>&1 \
		|| { tail -n 20 $(UNIT_DIR)/$*/build.log; echo "unit: FAIL $*: the bench does not build"; exit 1; }

# Run one; it passes only on a clean exit whose last line says PASS, with no FAIL line
unit-%: $(UNIT_DIR)/%/V%_tb
	@$(UNIT_DIR)/$*/V$*_tb +seed=$(UNIT_SEED) > $(UNIT_DIR)/$*/run.log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $(UNIT_DIR)/$*/run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && echo "$$last" | grep -q PASS && ! grep -q 'FAIL' $(UNIT_DIR)/$*/run.log; then \
	    echo "unit: PASS $*: $$last"; \
	  else \
	    grep -m 3 'FAIL\|ERROR\|%Error' $(UNIT_DIR)/$*/run.log; \
	    echo "unit: FAIL $*: exit $$status, see $(UNIT_DIR)/$*/run.log"; exit 1; \
	  fi

# Listed misses: benches that fail on the RTL as it stands, each with its reason (none at present)
UNIT_MISSES ?=

# Run every unit bench; a listed miss that passes fails too, so that the list stays true
units:
	@failed=0; missed=0; for name in config $(UNIT_NAMES); do \
	  if $(MAKE) --no-print-directory unit-$$name; then \
	    case " $(UNIT_MISSES) " in *" $$name "*) echo "unit: $$name passes but is listed as a miss"; failed=$$((failed + 1));; esac; \
	  else \
	    case " $(UNIT_MISSES) " in *" $$name "*) echo "unit: $$name is a listed miss"; missed=$$((missed + 1));; \
	      *) failed=$$((failed + 1));; esac; \
	  fi; \
	done; \
	echo "unit: $$failed of $(words config $(UNIT_NAMES)) unit benches failed, $$missed listed misses"; test $$failed -eq 0
