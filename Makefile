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
# The views that chip integration takes, under the design's name.
HANDOFF := build/handoff
.PHONY: handoff
handoff: views
	mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/final.gds $(HANDOFF)/rosalind_ilp.gds
	cp $(FLOW_BUILD)/final.lef $(HANDOFF)/rosalind_ilp.lef
	cp $(FLOW_BUILD)/final_slow.lib $(HANDOFF)/rosalind_ilp_slow.lib
	cp $(FLOW_BUILD)/final_fast.lib $(HANDOFF)/rosalind_ilp_fast.lib
	cp $(FLOW_BUILD)/final.v $(HANDOFF)/rosalind_ilp.v
	cp $(FLOW_BUILD)/final.spef $(HANDOFF)/rosalind_ilp.spef
	cp constraints/func.sdc constraints/shift.sdc flow/pin_order.txt $(HANDOFF)/

cases:
	python3 model/gen_cases.py

selftest:
	python3 model/ilp_model.py selftest
