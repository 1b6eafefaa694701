# Taveuni-MTC: build, test and sign-off entry points.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff

RTL_LIB := $(sort $(wildcard rtl/lib/*.sv))
RTL_NODELET := $(sort $(wildcard rtl/nodelet/*.sv))
RTL_TILE := $(sort $(wildcard rtl/tile/*.sv))
SIM_MODELS := $(sort $(wildcard sim/macros/*.v)) sim/cells/asap7_cells.v

.PHONY: all lint bench model hop xreset xreset-fails formal formal-fails ci signoff-ci early check-floorplan-gpl check-chains-gpl signoff clean

all: ci

-include flow/flow.mk
-include flow/tile.mk
-include flow/scan.mk
-include flow/measure.mk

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

# proofs that the mutants which sign-off leaves undecided change no output; formal-fails shows each failing
formal:
	sh tests/formal/run.sh

formal-fails:
	sh tests/formal/run.sh fails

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

# chains of the globally placed nodelet against their definitions, and the check failing on a broken chain
check-chains-gpl: build/nodelet/4_gpl.odb
	$(MAKE) check-chains check-chains-fails LEVEL=nodelet CHAIN_STAGE=4_gpl \
	  CHAIN_DEFINITIONS=build/nodelet/scan_chains.json

ci: lint hop xreset formal formal-fails signoff-ci nodelet-gpl check-floorplan-gpl check-chains-gpl early

# Every level from the RTL to GDS and its hand-off views, then the whole sign-off run of the nodelet and
# of the tile, each recorded in runs/signoff.csv, and the project's own checks. Every check runs, and
# the target fails at the end if any did.
OWN_CHECKS := hop xreset xreset-synth xreset-final measure \
  check-chains.nodelet check-chains.tile scan-sim.nodelet scan-sim.tile

signoff: views
	-$(SIGNOFF) run signoff/nodelet.toml -j $(THREADS) --record --out build/signoff/nodelet
	-$(SIGNOFF) run signoff/tile.toml -j $(THREADS) --record --out build/signoff/tile
	@status=0; for check in $(OWN_CHECKS); do \
	  target=$${check%%.*}; level=$${check#*.}; [ "$$level" = "$$check" ] && level=nodelet; \
	  if $(MAKE) $$target LEVEL=$$level > build/$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check (build/$$check.log)"; status=1; fi; \
	done; \
	for level in nodelet tile; do \
	  verdict=$$($(PYTHON_EXE) -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	    build/signoff/$$level/report.json 2>/dev/null); \
	  echo "$$verdict signoff $$level"; [ "$$verdict" = PASS ] || status=1; \
	done; exit $$status

clean:
	rm -rf build/*
