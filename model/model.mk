# Reference model targets

MODEL_DIR := $(BUILD)/model

.PHONY: model model-test

model:
	mkdir -p $(MODEL_DIR)
	cd model && python3 workload_report.py --out $(abspath $(MODEL_DIR))/workload_report.txt
	cd model && python3 second_stepping_report.py --jobs $(or $(THREADS),1) --out $(abspath $(MODEL_DIR))/second_stepping_report.txt

model-test:
	cd model && python3 -m unittest -v test_model
