# scan chain check, scan shift simulation and four-state reset simulation of the netlists

LEVEL ?= nodelet
CHAIN_STAGE ?= 8_finish
CHAIN_DEFINITIONS ?= build/$(LEVEL)_views/$(LEVEL)_chains.json
SCAN_BUILD ?= build/scan

.PHONY: check-chains check-chains-fails scan-sim scan-sim-fails scan-memories-fails scan-rule-fails xreset-synth xreset-synth-fails xreset-final \
  xreset-final-fails

# Chains of one level, against its chain definitions unless CHAIN_DEFINITIONS is empty. The scan stage's
# own chain list carries no phase, so a phase is required only of other definitions.
CHAIN_PHASES = $(if $(filter build/$(LEVEL)/scan_chains.json,$(CHAIN_DEFINITIONS)),none,required)

check-chains: build/$(LEVEL)/$(CHAIN_STAGE).odb
	DATABASE=$< LEVEL=$(LEVEL) CHAINS=$(CHAIN_DEFINITIONS) PHASES=$(CHAIN_PHASES) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_chains

# A copy with a broken chain (nodelet) or with two chains joined across the phases (tile) must fail, and
# so must the definitions with the last chain's phase moved by half a period or left out.
check-chains-fails: build/$(LEVEL)/$(CHAIN_STAGE).odb
	@mkdir -p $(SCAN_BUILD)/cases
	if [ "$(LEVEL)" = tile ]; then \
	  DATABASE=$< JOINED=$(SCAN_BUILD)/cases/tile_joined.odb \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/join_chains.tcl; \
	else \
	  DATABASE=$< BROKEN=$(SCAN_BUILD)/cases/$(LEVEL)_broken.odb \
	    $(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/break_chain.tcl; \
	fi
	! DATABASE=$(SCAN_BUILD)/cases/$(LEVEL)_$(if $(filter tile,$(LEVEL)),joined,broken).odb LEVEL=$(LEVEL) \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_chains
	$(PYTHON_EXE) tests/cases/chain_phase.py moved $(LEVEL) $(CHAIN_DEFINITIONS) $(SCAN_BUILD)/cases/$(LEVEL)_moved_phase.json
	! DATABASE=$< LEVEL=$(LEVEL) CHAINS=$(SCAN_BUILD)/cases/$(LEVEL)_moved_phase.json \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_chains > $(SCAN_BUILD)/cases/$(LEVEL)_moved_phase.log 2>&1
	grep "^FAIL chain .*: definition gives phase" $(SCAN_BUILD)/cases/$(LEVEL)_moved_phase.log
	$(PYTHON_EXE) tests/cases/chain_phase.py missing $(LEVEL) $(CHAIN_DEFINITIONS) $(SCAN_BUILD)/cases/$(LEVEL)_missing_phase.json
	! DATABASE=$< LEVEL=$(LEVEL) CHAINS=$(SCAN_BUILD)/cases/$(LEVEL)_missing_phase.json \
	  $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_chains > $(SCAN_BUILD)/cases/$(LEVEL)_missing_phase.log 2>&1
	grep "^FAIL chain .*: definition gives no phase" $(SCAN_BUILD)/cases/$(LEVEL)_missing_phase.log

# shift, capture and shift through every chain of the final netlist
SCAN_NETLISTS := build/$(LEVEL)/8_finish.v $(if $(filter tile,$(LEVEL)),build/nodelet/8_finish.v)

scan-sim: $(SCAN_NETLISTS) $(CHAIN_DEFINITIONS)
	CHAINS=$(CHAIN_DEFINITIONS) SCAN_BUILD_DIR=$(SCAN_BUILD)/$(LEVEL) sh tests/scan/run.sh $(LEVEL)

# the same simulation with one scan input of the last chain left open must fail
scan-sim-fails: $(SCAN_NETLISTS) $(CHAIN_DEFINITIONS)
	@mkdir -p $(SCAN_BUILD)/cases
	tclsh tests/cases/open_scan_input.tcl $< $(CHAIN_DEFINITIONS) $(SCAN_BUILD)/cases/$(LEVEL)_open.v
	! NETLIST=$(SCAN_BUILD)/cases/$(LEVEL)_open.v CHAINS=$(CHAIN_DEFINITIONS) \
	  SCAN_BUILD_DIR=$(SCAN_BUILD)/$(LEVEL)_open sh tests/scan/run.sh $(LEVEL)

# the same simulation with one memory hidden from the start-at-zero list must fail before it runs
scan-memories-fails: $(SCAN_NETLISTS) $(CHAIN_DEFINITIONS)
	@mkdir -p $(SCAN_BUILD)/cases
	sed '0,/^ *fakeram7_64x21 /s//  fakeram7_64x21_hidden /' $< > $(SCAN_BUILD)/cases/$(LEVEL)_hidden_memory.v
	! NETLIST=$(SCAN_BUILD)/cases/$(LEVEL)_hidden_memory.v CHAINS=$(CHAIN_DEFINITIONS) \
	  SCAN_BUILD_DIR=$(SCAN_BUILD)/$(LEVEL)_hidden sh tests/scan/run.sh $(LEVEL) > $(SCAN_BUILD)/$(LEVEL)_hidden.log 2>&1
	grep "SCAN FAIL: .* memories start at zero" $(SCAN_BUILD)/$(LEVEL)_hidden.log

# the same simulation with scan_en dropped 1 ns after a shift edge must fail on the clock switching rule
scan-rule-fails: $(SCAN_NETLISTS) $(CHAIN_DEFINITIONS)
	@mkdir -p $(SCAN_BUILD)
	! CHAINS=$(CHAIN_DEFINITIONS) SCAN_BUILD_DIR=$(SCAN_BUILD)/$(LEVEL)_rule SCAN_DEFINES=-DBREAK_CLOCK_RULE \
	  sh tests/scan/run.sh $(LEVEL) > $(SCAN_BUILD)/$(LEVEL)_rule.log 2>&1
	grep "SCAN FAIL: test_mode or scan_en changed" $(SCAN_BUILD)/$(LEVEL)_rule.log

# the four-state reset simulation on the synthesised and final netlists, and with the reset cut
xreset-synth: build/tile/1_synth.v build/nodelet/1_synth.v
	sh tests/xreset/run.sh synth

xreset-synth-fails: build/tile/1_synth.v build/nodelet/1_synth.v
	sh tests/xreset/run.sh synth fails

xreset-final: build/tile/8_finish.v build/nodelet/8_finish.v
	sh tests/xreset/run.sh final

xreset-final-fails: build/tile/8_finish.v build/nodelet/8_finish.v
	sh tests/xreset/run.sh final fails
