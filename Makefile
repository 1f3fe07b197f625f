# Greenling-DDRC build and sign-off.
SHELL := /bin/bash
PROJECT := $(CURDIR)
BUILD := build
JOBS ?= 8
SIGNOFF_CONFIG := signoff/ddrc.toml

export PROJECT BUILD

.PHONY: all ci signoff-function signoff-early signoff signoff-own views clean

all: bench

include tb/bench.mk
include model/model.mk
include flow/flow.mk

# SIGNOFF, CI SUBSET
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/function

signoff-early: place-check
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out $(BUILD)/signoff/early

ci: signoff-function place-check signoff-early floorplan-check floorplan-check-fault

# SIGNOFF, WHOLE RUN
signoff: route
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(BUILD)/signoff/ddrc

clean:
	rm -rf $(BUILD)/*
