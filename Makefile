# Ushuaia-L1D build
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build
SIGNOFF := signoff
NUM_CORES ?= 8
export NUM_CORES

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make test      reference model tests"
	@echo "make bench     signoff lock, design and bench at both levels"
	@echo "make model     protocol model checks (rumur, outside CI)"
	@echo "make flow-place partition synthesis through placement"
	@echo "make views     hand-off views of both levels into build/views"
	@echo "make signoff   every level to GDS, then signoff and the own checks"
