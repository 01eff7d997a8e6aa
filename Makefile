# Aquifer-DCF build

BUILD ?= build
export BUILD

.PHONY: all help
all: place

help:
	@echo "make test       bench on the RTL (the CI test command is .ci/run)"
	@echo "make synth      synthesis"
	@echo "make floorplan  floorplan, scan swap and power grid"
	@echo "make place      global placement, scan stitch and detailed placement"
	@echo "make placed-def the placed DEF, for the early sign-off run"
	@echo "make picture    doc/images/placed.png from the placed DEF"
	@echo "make check-floorplan         floorplan and scan check of the placed design"
	@echo "make check-floorplan-faults  the same check on planted faults, each of which must fail"
	@echo "make model      reference model runs"

include tools/tools.mk
include $(wildcard flow/flow.mk tb/bench.mk tb/unit/*.mk model/model.mk)
