# OLONGAPO-TL1 build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 8
SIGNOFF_CONFIG := signoff/tl1.toml

.PHONY: help ci bench mutants early check-floorplan signoff model

help:
	@echo "make ci          the CI run: lock, design, bench, mutants, flow to placement, early sign-off, floorplan check"
	@echo "make bench       lock, design and bench checks of signoff"
	@echo "make synth | floorplan | place    flow stages"
	@echo "make signoff     every level from a clean checkout to GDS, then signoff and the own scripts"
	@echo "make model       the Murphi models (outside CI)"

# Function checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

include flow/flow.mk
include model/model.mk
