# Taveuni-MTC: build, test and sign-off entry points.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff

RTL_LIB := $(sort $(wildcard rtl/lib/*.sv))
RTL_NODELET := $(sort $(wildcard rtl/nodelet/*.sv))
RTL_TILE := $(sort $(wildcard rtl/tile/*.sv))
SIM_MODELS := $(sort $(wildcard sim/macros/*.v)) sim/cells/asap7_cells.v

.PHONY: all lint bench model hop ci signoff-ci signoff clean

all: ci

-include flow/flow.mk

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module tile \
	  $(RTL_LIB) $(SIM_MODELS) $(RTL_NODELET) $(RTL_TILE)

model:
	$(MAKE) -C model

hop:
	bash tests/hop/run.sh

# the checks that run on every landing
signoff-ci:
	$(SIGNOFF) run signoff/nodelet.toml -j $(THREADS) --only lock,design,bench --out build/signoff/nodelet.ci
	$(SIGNOFF) run signoff/tile.toml -j $(THREADS) --only lock,design,bench --out build/signoff/tile.ci

ci: lint hop signoff-ci

clean:
	rm -rf build/*
