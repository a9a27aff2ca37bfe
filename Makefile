SHELL := /bin/bash

.PHONY: all
all: place

include flow/flow.mk
include scripts/netlist/netlist.mk

# CHECKS ON EVERY LANDING
.PHONY: ci cases selftest signoff
ci:
	bash scripts/ci.sh

# Builds to GDS and runs the sign-off and the project's own checks; hours, so outside CI.
signoff:
	bash scripts/signoff.sh

# HAND-OFF
# The views that chip integration takes, under the design's name. The drop maps are drawn from the sign-off's
# voltage files, and a build that has not run the sign-off gets them from a run of its IR check alone. The project's
# SDCs need the sign-off's SDC procedures, so the hand-off takes the stand-alone ones and drops any left by an older hand-off.
HANDOFF := build/handoff
HANDOFF_IR := $(if $(wildcard $(IR_DIR)/VDD.voltage.csv),$(IR_DIR),build/signoff/handoff/ir)
.PHONY: handoff
handoff: views check-lef check-views check-handoff-sdc $(HANDOFF_IR)/VDD.voltage.csv
	mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF)/rosalind_ilp.gds
	cp $(FLOW_BUILD)/final.lef $(HANDOFF)/rosalind_ilp.lef
	cp $(FLOW_BUILD)/final_slow.lib $(HANDOFF)/rosalind_ilp_slow.lib
	cp $(FLOW_BUILD)/final_fast.lib $(HANDOFF)/rosalind_ilp_fast.lib
	cp $(FLOW_BUILD)/final_slow_min.lib $(HANDOFF)/rosalind_ilp_slow_min.lib
	cp $(FLOW_BUILD)/final_fast_min.lib $(HANDOFF)/rosalind_ilp_fast_min.lib
	cp $(FLOW_BUILD)/final.v $(HANDOFF)/rosalind_ilp.v
	cp $(FLOW_BUILD)/final.spef $(HANDOFF)/rosalind_ilp.spef
	cp $(FLOW_BUILD)/scan_chains.txt $(HANDOFF)/rosalind_ilp_scan_chains.txt
	rm -f $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc
	for sdc in func_slow func_fast shift_slow shift_fast; do \
	  cp $(FLOW_BUILD)/handoff_$$sdc.sdc $(HANDOFF)/rosalind_ilp_$$sdc.sdc || exit 1; done
	cp flow/pin_order.txt $(HANDOFF)/
	$(MAKE) ir-maps IR_DIR=$(HANDOFF_IR) IR_MAP_OUT=$(HANDOFF)
	ls -l $(HANDOFF)

build/signoff/handoff/ir/VDD.voltage.csv: $(FLOW_BUILD)/final.gds
	mkdir -p $(HANDOFF)
	set -o pipefail && signoff run signoff/rosalind_ilp.toml --only ir --out build/signoff/handoff 2>&1 | \
	  tee $(HANDOFF)/ir_check.log
	grep -q "^PASS  ir" $(HANDOFF)/ir_check.log || { rm -f $@; exit 1; }

cases:
	python3 model/gen_cases.py

selftest:
	python3 model/ilp_model.py selftest
