# Nyons-OBR build entry points
SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all help
all: help

help:
	@echo "make test      CI checks: lock, design, bench, early sign-off, partition flow to global placement"
	@echo "make signoff   both levels from a clean checkout through the full sign-off"
	@echo "make mutant-tests  directed tests on the RTL and on two mutant copies"

-include mk/*.mk
-include flow/*.mk
