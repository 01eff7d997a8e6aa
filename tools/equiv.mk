# Equivalence of the netlists with the RTL

EQUIV_BUILD := $(BUILD)/equiv
EQUIV_TOP := aquifer_dcf
EQUIV_RTL = $(or $(RTL_FILES),$(shell cat rtl/files.f 2>/dev/null))
EQUIV_JOB := tools/equiv.yaml
EQUIV_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
EQUIV_MACROS := \
	RM_IHPSG13_1P_512x64_c2_bm_bist \
	RM_IHPSG13_1P_512x16_c2_bm_bist \
	RM_IHPSG13_1P_256x64_c2_bm_bist \
	RM_IHPSG13_1P_256x16_c2_bm_bist \
	RM_IHPSG13_1P_64x64_c2_bm_bist
EQUIV_REFERENCE := $(EQUIV_BUILD)/reference/ref.v
EQUIV_SYNTH_NETLIST := $(BUILD)/synth/$(EQUIV_TOP).v
EQUIV_PLACED_DB := $(BUILD)/flow/placed.odb
EQUIV_PLACED_NETLIST := $(EQUIV_BUILD)/placed.v
EQUIV_SWAPPED_NETLIST := $(EQUIV_BUILD)/swapped_gate.v

.PHONY: equiv equiv-synth equiv-place equiv-fault

# The last netlist of the flow is the placed one
equiv: equiv-place

equiv-synth: $(EQUIV_REFERENCE) $(EQUIV_SYNTH_NETLIST)
	$(call equiv_run,synth,$(EQUIV_SYNTH_NETLIST))

equiv-place: $(EQUIV_REFERENCE) $(EQUIV_PLACED_NETLIST)
	$(call equiv_run,place,$(EQUIV_PLACED_NETLIST))

# Must fail: the synthesized netlist with a two-input NAND made a NOR. The NAND is the first one with an APB
# address bit at an input, so that the fault shows at the ports within a few cycles. The first NAND of the
# netlist can lie deep in the pipeline, where the disproof's search can run out of budget and give no verdict.
equiv-fault: $(EQUIV_REFERENCE) $(EQUIV_SYNTH_NETLIST)
	@mkdir -p $(EQUIV_BUILD)
	@awk '{ line[NR] = $$0 } END { for (i = 1; i <= NR; i++) { if (!done && line[i] ~ /^  sg13g2_nand2_1 / && (line[i + 2] line[i + 3]) ~ /\(apb_paddr\[/) { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1", line[i]); done = 1 } print line[i] } }' \
		$(EQUIV_SYNTH_NETLIST) > $(EQUIV_SWAPPED_NETLIST)
	@if cmp -s $(EQUIV_SYNTH_NETLIST) $(EQUIV_SWAPPED_NETLIST); then echo "equiv: FAIL fault: no gate was swapped"; exit 1; fi
	@echo "equiv: fault: instance $$(diff $(EQUIV_SYNTH_NETLIST) $(EQUIV_SWAPPED_NETLIST) | awk '/^>/ { print $$3 }') is sg13g2_nor2_1 in place of sg13g2_nand2_1"
	$(call equiv_run,fault,$(EQUIV_SWAPPED_NETLIST))

# Write the reference from the RTL, with the SRAM macros as boxes
$(EQUIV_REFERENCE): $(EQUIV_RTL) rtl/files.f tools/equiv.mk
	$(call equiv_reference,$@,$(EQUIV_RTL))

# Write a reference from RTL files; arguments: reference, RTL files
define equiv_reference
	@test -n "$(2)" || { echo "equiv: FAIL no RTL files for $(1)"; exit 1; }
	@mkdir -p $(dir $(1))
	@echo "equiv: reference from $(words $(2)) RTL files"
	@$(SYNTH_TOOL) ref --top $(EQUIV_TOP) --lib $(EQUIV_CELLS) \
	  $(foreach macro,$(EQUIV_MACROS),--blackbox $(macro)) --remove-port scan_out \
	  --findings $(dir $(1))findings.txt -o $(1) \
	  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_SRAM_MODELS)/$(macro).v) $(2) > $(dir $(1))ref.log 2>&1 \
	  || { tail -20 $(dir $(1))ref.log; echo "equiv: FAIL the reference was not written, see $(dir $(1))ref.log"; rm -f $(1); exit 1; }
	@test -s $(1).boxes || { echo "equiv: FAIL no boxes file beside the reference"; rm -f $(1); exit 1; }
	@echo "equiv: reference findings: $$(awk '$$1 !~ /^(wire|file|module|memory)$$/ { count[$$1]++ } END { for (kind in count) printf "%s %d, ", kind, count[kind] }' $(dir $(1))findings.txt)boxes $$(grep -c '^module' $(1).boxes)"
endef

# Write the placed netlist from the router's database
$(EQUIV_PLACED_NETLIST): $(EQUIV_PLACED_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DATABASE=$< NETLIST_OUTPUT=$@ $(PNR) scripts/write_netlist.tcl > $(EQUIV_BUILD)/placed_netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_BUILD)/placed_netlist.log; echo "equiv: FAIL no netlist from $<"; rm -f $@; exit 1; }
	@echo "equiv: placed netlist $@"

# Prove one netlist in a run folder of its own; only exit 0 passes
# arguments: run name, netlist, and a reference named ref.v other than the RTL's own
define equiv_run
	@rm -rf $(EQUIV_BUILD)/$(1)
	@mkdir -p $(EQUIV_BUILD)/$(1)/in
	@cp $(or $(3),$(EQUIV_REFERENCE)) $(or $(3),$(EQUIV_REFERENCE)).boxes $(EQUIV_BUILD)/$(1)/in/
	@cp $(EQUIV_CELLS) $(EQUIV_BUILD)/$(1)/in/cells.lib
	@cp $(EQUIV_JOB) $(EQUIV_BUILD)/$(1)/job.yaml
	@tclsh scripts/drop_output.tcl $(2) $(EQUIV_BUILD)/$(1)/in/net.v scan_out > /dev/null \
	  || { echo "equiv: FAIL $(1): scan_out could not be taken off $(2)"; exit 1; }
	@echo "equiv: $(1): proving $(2) against the RTL in $$(realpath $(EQUIV_BUILD)/$(1))"
	@cd "$$(realpath $(EQUIV_BUILD)/$(1))" || exit 1; \
	  start=$$(date +%s); \
	  $(EQUIV) job.yaml > run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  sed -n 's/.*Verdict: /equiv: verdict: /p' run.log | cut -c1-400; \
	  grep 'diagnosis:' run.log | head -4 | sed 's/.*diagnosis: /equiv: diagnosis: /' | cut -c1-300; \
	  case $$status in \
	      0) echo "equiv: PASS $(1): $(2) is equivalent to the RTL ($$seconds s)";; \
	      1) echo "equiv: FAIL $(1): $(2) is not equivalent to the RTL, exit 1 ($$seconds s), see $(EQUIV_BUILD)/$(1)/run.log"; exit 1;; \
	      2) echo "equiv: FAIL $(1): no answer, exit 2 ($$seconds s), see $(EQUIV_BUILD)/$(1)/run.log"; exit 1;; \
	      *) tail -5 run.log; echo "equiv: FAIL $(1): the check did not run, exit $$status ($$seconds s), see $(EQUIV_BUILD)/$(1)/run.log"; exit 1;; \
	    esac
endef

# Four-state runs of the check benches, with the SRAM models' functional view and no timing checks
CHECK_SIM = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 +define+FUNCTIONAL -nospecify --timescale 1ns/1ps

-include scripts/checks.mk

# Prove a netlist against a reference that it must differ from: the proof must not pass. A disproof (exit 1)
# writes the points at which it shows the difference to a file. No answer (exit 2) leaves the file empty, and
# the caller must show the difference by other means. A pass or a run that was refused fails.
# arguments: run name, netlist, reference named ref.v, points file
define equiv_differs
	@rm -rf $(EQUIV_BUILD)/$(1) $(4)
	@mkdir -p $(EQUIV_BUILD)/$(1)/in $(dir $(4))
	@cp $(3) $(3).boxes $(EQUIV_BUILD)/$(1)/in/
	@cp $(EQUIV_CELLS) $(EQUIV_BUILD)/$(1)/in/cells.lib
	@cp $(EQUIV_JOB) $(EQUIV_BUILD)/$(1)/job.yaml
	@tclsh scripts/drop_output.tcl $(2) $(EQUIV_BUILD)/$(1)/in/net.v scan_out > /dev/null \
	  || { echo "equiv: FAIL $(1): scan_out could not be taken off $(2)"; exit 1; }
	@echo "equiv: $(1): proving $(2) against $(3), which it must differ from"
	@cd "$$(realpath $(EQUIV_BUILD)/$(1))" || exit 1; \
	  start=$$(date +%s); \
	  $(EQUIV) job.yaml > run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  sed -n 's/.*Verdict: /equiv: verdict: /p' run.log | cut -c1-400; \
	  echo $$status > status; \
	  case $$status in \
	      1) echo "equiv: PASS $(1): $(2) differs from $(3), by a disproof ($$seconds s)";; \
	      2) echo "equiv: $(1): the proof fails with no answer, exit 2 ($$seconds s): no disproof was found";; \
	      0) echo "equiv: FAIL $(1): $(2) is proved equal to $(3), exit 0 ($$seconds s)"; exit 1;; \
	      *) tail -5 run.log; echo "equiv: FAIL $(1): the check did not run, exit $$status ($$seconds s), see $(EQUIV_BUILD)/$(1)/run.log"; exit 1;; \
	    esac
	@python3 -c 'import json, sys; status = int(open(sys.argv[3]).read()); report = json.load(open(sys.argv[1])); \
	  points = [difference["golden"] for difference in report.get("comparison", {}).get("differences", [])] if status == 1 else []; \
	  open(sys.argv[2], "w").write("".join(point + "\n" for point in points)); \
	  sys.exit("equiv: FAIL the disproof lists no point" if status == 1 and not points else 0)' \
	  $(EQUIV_BUILD)/$(1)/report.json $(4) $(EQUIV_BUILD)/$(1)/status
endef

# List the registers whose next state differs between a netlist and an earlier one of the same layout, paired
# by name; every point must be decided
# arguments: run name, earlier netlist, netlist, reference named ref.v (for its boxes), points file
define equiv_points
	@rm -rf $(EQUIV_BUILD)/$(1) $(5)
	@mkdir -p $(EQUIV_BUILD)/$(1)/in $(dir $(5))
	@cp $(4).boxes $(EQUIV_BUILD)/$(1)/in/
	@cp $(EQUIV_CELLS) $(EQUIV_BUILD)/$(1)/in/cells.lib
	@cp tools/equiv_points.yaml $(EQUIV_BUILD)/$(1)/job.yaml
	@tclsh scripts/drop_output.tcl $(2) $(EQUIV_BUILD)/$(1)/in/golden.v scan_out > /dev/null \
	  || { echo "equiv: FAIL $(1): scan_out could not be taken off $(2)"; exit 1; }
	@tclsh scripts/drop_output.tcl $(3) $(EQUIV_BUILD)/$(1)/in/net.v scan_out > /dev/null \
	  || { echo "equiv: FAIL $(1): scan_out could not be taken off $(3)"; exit 1; }
	@echo "equiv: $(1): comparing $(3) with $(2) register by register"
	@cd "$$(realpath $(EQUIV_BUILD)/$(1))" || exit 1; \
	  $(EQUIV) job.yaml > run.log 2>&1; \
	  status=$$?; \
	  sed -n 's/.*Verdict: /equiv: verdict: /p' run.log | cut -c1-400; \
	  case $$status in 0|2) ;; *) echo "equiv: FAIL $(1): exit $$status, see $(EQUIV_BUILD)/$(1)/run.log"; exit 1;; esac
	@python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	  reasons = [reason for reason in report["reasons"] if reason["code"] == "points-left"]; \
	  undecided = [reason for reason in reasons if not re.search(r"\b0 are not decided", reason["detail"])]; \
	  objects = [item for reason in reasons for item in reason["objects"]]; \
	  points = sorted({re.sub(r"(\$$\S*)?:[^:]*$$", "", item[len("differs "):]) for item in objects if item.startswith("differs ")}); \
	  open(sys.argv[2], "w").write("".join(point + "\n" for point in points)); \
	  sys.exit("equiv: FAIL some points were not decided" if undecided or len(objects) != len([item for item in objects if item.startswith("differs ")]) else 0)' \
	  $(EQUIV_BUILD)/$(1)/report.json $(5)
	@echo "equiv: $(1): $$(wc -l < $(5)) registers differ, listed in $(5)"
endef
