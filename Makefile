# Taveuni-MTC: build, test and sign-off entry points.

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff

RTL_LIB := $(sort $(wildcard rtl/lib/*.sv))
RTL_NODELET := $(sort $(wildcard rtl/nodelet/*.sv))
RTL_TILE := $(sort $(wildcard rtl/tile/*.sv))
SIM_MODELS := $(sort $(wildcard sim/macros/*.v)) sim/cells/asap7_cells.v

.PHONY: all lint bench model hop xreset xreset-fails nodelet-reset nodelet-reset-fails formal formal-fails ci signoff-ci early check-floorplan-gpl check-chains-gpl signoff clean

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

# cycles per context against a fixed memory read latency, run by hand and kept out of CI
.PHONY: latency
latency:
	sh tests/latency/run.sh

# four-state reset simulation of the RTL; xreset-fails shows the check failing without a reset
xreset:
	sh tests/xreset/run.sh

xreset-fails:
	sh tests/xreset/run.sh fails

# the nodelet alone, with 16 and 32 threads: its control outputs in and after a reset, and the credits it owes
# after one; nodelet-reset-fails shows the check failing on a lost reset of the ingress credit
nodelet-reset:
	sh tests/nodelet_reset/run.sh

nodelet-reset-fails:
	sh tests/nodelet_reset/run.sh fails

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

ci: lint hop xreset nodelet-reset nodelet-reset-fails formal formal-fails signoff-ci nodelet-gpl check-floorplan-gpl check-chains-gpl early

# Every level from the RTL to GDS and its hand-off views, then the whole sign-off run of the nodelet and
# of the tile, each recorded in runs/signoff.csv, and the project's own checks. Every check runs, a
# check made of several (measure) runs every part, and the target fails at the end if any missed.
# Each check waits only for what it reads, so that with make -j the nodelet's sign-off run and checks
# go on beside the tile's flow; the measurements read both runs' drop analyses.
# SIGNOFF_THREADS_nodelet and SIGNOFF_THREADS_tile set each sign-off run's threads.
OWN_CHECKS := hop xreset nodelet-reset xreset-synth xreset-final measure \
  check-chains.nodelet check-chains.tile scan-sim.nodelet scan-sim.tile
SIGNOFF_THREADS ?= $(THREADS)
OWN_RESULTS := build/own_checks

.PHONY: signoff-nodelet signoff-tile $(addprefix own-,$(OWN_CHECKS))

signoff-nodelet: $(HANDOFF_nodelet)
# the tile's run reads the nodelet's: its levels check wants the nodelet's own judgement of its GDS, and its
# power and drop take the nodelet's power from it
signoff-tile: views signoff-nodelet
signoff-nodelet signoff-tile: signoff-%:
	-$(SIGNOFF) run signoff/$*.toml -j $(or $(SIGNOFF_THREADS_$*),$(SIGNOFF_THREADS)) --record --out build/signoff/$*

own-check-chains.nodelet own-scan-sim.nodelet: $(HANDOFF_nodelet)
own-xreset-synth own-xreset-final own-check-chains.tile own-scan-sim.tile: views
own-measure: signoff-nodelet signoff-tile
$(addprefix own-,$(OWN_CHECKS)): own-%:
	@mkdir -p $(OWN_RESULTS); rm -f $(OWN_RESULTS)/$*.result; \
	check=$*; target=$${check%%.*}; level=$${check#*.}; [ "$$level" = "$$check" ] && level=nodelet; \
	if $(MAKE) -k $$target LEVEL=$$level > build/$$check.log 2>&1; then result="PASS $$check"; \
	else result="FAIL $$check (build/$$check.log)"; fi; echo "$$result" | tee $(OWN_RESULTS)/$$check.result

signoff: signoff-nodelet signoff-tile $(addprefix own-,$(OWN_CHECKS))
	@status=0; for check in $(OWN_CHECKS); do \
	  result=$$(cat $(OWN_RESULTS)/$$check.result 2>/dev/null); \
	  echo "$${result:-FAIL $$check (no result)}"; case "$$result" in "PASS "*) ;; *) status=1;; esac; \
	done; \
	for level in nodelet tile; do \
	  verdict=$$($(PYTHON_EXE) -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	    build/signoff/$$level/report.json 2>/dev/null); \
	  echo "$${verdict:-NONE} signoff $$level"; [ "$$verdict" = PASS ] || status=1; \
	done; exit $$status

clean:
	rm -rf build/*
