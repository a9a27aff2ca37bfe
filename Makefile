SHELL := /bin/bash

.PHONY: all
all: place

include flow/flow.mk

# CHECKS ON EVERY LANDING
.PHONY: ci cases selftest
ci:
	bash scripts/ci.sh

cases:
	python3 model/gen_cases.py

selftest:
	python3 model/ilp_model.py selftest
