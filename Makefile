# Rigaudon-DPE build
SHELL := /bin/bash
.DEFAULT_GOAL := all

include $(sort $(wildcard mk/*.mk))

.PHONY: all cases
all: top-place

cases:
	python3 tests/gen_cases.py
	python3 tests/check_model.py
