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
	@echo "make model      reference model runs"

include tools/tools.mk
include $(wildcard flow/flow.mk tb/bench.mk model/model.mk)
