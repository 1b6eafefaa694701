# Taveuni-MTC: build, test and sign-off entry points.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff

RTL_LIB := $(sort $(wildcard rtl/lib/*.sv))
RTL_NODELET := $(sort $(wildcard rtl/nodelet/*.sv))
RTL_TILE := $(sort $(wildcard rtl/tile/*.sv))
SIM_MODELS := $(sort $(wildcard sim/macros/*.v)) sim/cells/asap7_cells.v

.PHONY: all lint bench model hop xreset xreset-fails ci signoff-ci early check-floorplan-gpl signoff clean

all: ci

-include flow/flow.mk
-include flow/tile.mk

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module tile \
	  $(RTL_LIB) $(SIM_MODELS) $(RTL_NODELET) $(RTL_TILE)

model:
	$(MAKE) -C model

hop:
	bash tests/hop/run.sh

# four-state reset simulation of the RTL; xreset-fails shows the check failing without a reset
xreset:
	sh tests/xreset/run.sh

xreset-fails:
	sh tests/xreset/run.sh fails

# the checks that run on every landing
signoff-ci:
	$(SIGNOFF) run signoff/nodelet.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/nodelet.ci
	$(SIGNOFF) run signoff/tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/tile.ci

# floorplan and scan targets on the globally placed nodelet, for CI
check-floorplan-gpl: build/nodelet/4_gpl.odb
	DATABASE=$< LEVEL=nodelet $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_floorplan

# signoff's early checks: the nodelet on its globally placed database, the tile on its netlist synthesised
# against views of that database
EARLY_VIEWS := NODELET_VIEW_SOURCE=build/nodelet/4_gpl.odb NODELET_VIEWS_DIR=build/nodelet_views_early \
  TILE_BUILD=build/tile_early

early: build/nodelet/4_gpl.odb
	$(MAKE) tile-synth $(EARLY_VIEWS)
	$(SIGNOFF) run signoff/nodelet.toml -j $(THREADS) --early build/nodelet/4_gpl.odb --out build/signoff/nodelet.early
	$(SIGNOFF) run signoff/tile.toml -j $(THREADS) -D nodelet_views=build/nodelet_views_early \
	  --early build/tile_early/1_synth.v --out build/signoff/tile.early

ci: lint hop xreset signoff-ci nodelet-gpl check-floorplan-gpl early

# Every level from the RTL to GDS and its hand-off views, then the whole sign-off run of the nodelet and
# of the tile, each recorded in runs/signoff.csv.
signoff: views
	$(SIGNOFF) run signoff/nodelet.toml -j $(THREADS) --record --out build/signoff/nodelet
	$(SIGNOFF) run signoff/tile.toml -j $(THREADS) --record --out build/signoff/tile

clean:
	rm -rf build/*
