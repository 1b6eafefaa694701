OPENROAD ?= openroad
STA ?= sta
PYTHON_EXE ?= python3

MEASURE_DIR ?= build/measure
MEASURE_WORK ?= build/measure_work
MEASURE_NODELET_DB ?= build/nodelet/8_finish.odb
MEASURE_TILE_DB ?= build/tile/8_finish.odb
MEASURE_NODELET_VIEWS ?= build/nodelet_views
MEASURE_TILE_VIEWS ?= build/tile_views
MEASURE_NODELET_NETLIST ?= $(MEASURE_NODELET_VIEWS)/nodelet.v
MEASURE_TILE_NETLIST ?= $(MEASURE_TILE_VIEWS)/tile.v
MEASURE_SOURCES ?= signoff/tile.toml
MEASURE_SIGNOFF_TILE_IR ?= build/signoff/tile/ir
MEASURE_SIGNOFF_NODELET_IR ?= build/signoff/nodelet/ir

MEASURE_CORNERS := slow fast
MEASURE_MODES := func shift capture
MEASURE_SESSIONS := $(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES),$(mode)-$(corner)))

MEASURE_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads 1
MEASURE_STA = $(STA) -no_init -no_splash -threads 1 -exit

# parasitics of a level at a corner: one file for each corner where the views have them, else the
# single extraction; $(1) views folder, $(2) level, $(3) corner
measure_spef = $(or $(wildcard $(1)/$(2)_$(3).spef),$(1)/$(2).spef)

.PHONY: FORCE measure measure-fails measure-slvt measure-slvt-fails measure-hold-buffers measure-hold-buffers-fails \
  measure-utilization measure-utilization-fails measure-clock-skew measure-clock-skew-fails measure-flat-timing \
  measure-flat-timing-fails measure-shift-ir measure-shift-ir-fails measure-ir-maps measure-ir-maps-fails \
  measure-shift-ir-sessions measure-route-markers measure-route-markers-fails

measure: measure-slvt measure-hold-buffers measure-utilization measure-clock-skew measure-flat-timing \
  measure-shift-ir measure-ir-maps measure-route-markers

measure-fails: measure-slvt-fails measure-hold-buffers-fails measure-utilization-fails measure-clock-skew-fails \
  measure-flat-timing-fails measure-shift-ir-fails measure-ir-maps-fails measure-route-markers-fails

# Sessions of a check write a log each and never stop make, so that every corner and mode is
# reported; the check then fails unless each log ends in PASS. $(1) check, $(2) logs.
define measure_judge
	@status=0; for log in $(2); do \
	  if [ ! -s $$log ]; then echo "FAIL $(1): $$log is missing"; status=1; continue; fi; \
	  grep -h '^FIGURE \|^PASS \|^FAIL ' $$log; \
	  if ! grep -q '^PASS ' $$log; then \
	    grep -q '^FAIL ' $$log || echo "FAIL $(1): $$log ends without a verdict"; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS $(1)"; else echo "FAIL $(1)"; fi; exit $$status
endef

# A bad input must be rejected by the check itself, for the reason given. $(1) log, $(2) pattern in the
# FAIL line.
define measure_rejects
	@grep -h '^FIGURE \|^FAIL ' $(1); \
	if grep -q '^PASS ' $(1) || ! grep -q '^FAIL .*$(2)' $(1); then \
	  echo "the bad input in $(1) was not rejected for '$(2)'"; exit 1; \
	fi; \
	echo "rejected as expected"
endef

# cell counts of both levels
MEASURE_LEVELS = NODELET_DB=$(MEASURE_NODELET_DB) TILE_DB=$(MEASURE_TILE_DB)

measure-slvt:
	$(MEASURE_LEVELS) $(MEASURE_OPENROAD) scripts/slvt_share.tcl

measure-hold-buffers:
	$(MEASURE_LEVELS) $(MEASURE_OPENROAD) scripts/hold_buffer_area.tcl

measure-utilization:
	$(MEASURE_LEVELS) $(MEASURE_OPENROAD) scripts/utilization.tcl

# markers that each level's last route (its change order) left
MEASURE_ROUTE_LOGS ?= nodelet=build/nodelet/logs/8_eco.log tile=build/tile/logs/8_eco.log

measure-route-markers:
	$(PYTHON_EXE) scripts/route_markers.py $(MEASURE_ROUTE_LOGS)

# a log whose last count is r16's change order's
measure-route-markers-fails:
	@mkdir -p $(MEASURE_WORK)
	! $(PYTHON_EXE) scripts/route_markers.py nodelet=build/nodelet/logs/8_eco.log \
	  tile=tests/cases/route_markers_open.log > $(MEASURE_WORK)/route_markers_fails.log 2>&1
	$(call measure_rejects,$(MEASURE_WORK)/route_markers_fails.log,last count)

# Each is run on a copy of the nodelet made bad by a case in tests/cases. No rule here names a
# database as a prerequisite, so that a check never starts the flow's own stages.
$(MEASURE_WORK)/case_%.odb: tests/cases/%.tcl FORCE
	@mkdir -p $(@D)
	DATABASE=$(MEASURE_NODELET_DB) OUTPUT=$@ $(MEASURE_OPENROAD) $< > $(MEASURE_WORK)/case_$*.log 2>&1

measure-slvt-fails: $(MEASURE_WORK)/case_slvt_swap.odb
	! NODELET_DB=$< TILE_DB=$(MEASURE_TILE_DB) $(MEASURE_OPENROAD) scripts/slvt_share.tcl > $(MEASURE_WORK)/slvt_fails.log 2>&1
	$(call measure_rejects,$(MEASURE_WORK)/slvt_fails.log,above)

measure-hold-buffers-fails: $(MEASURE_WORK)/case_hold_padding.odb
	! NODELET_DB=$< TILE_DB=$(MEASURE_TILE_DB) $(MEASURE_OPENROAD) scripts/hold_buffer_area.tcl \
	  > $(MEASURE_WORK)/hold_buffers_fails.log 2>&1
	$(call measure_rejects,$(MEASURE_WORK)/hold_buffers_fails.log,not under)

measure-utilization-fails: $(MEASURE_WORK)/case_unplace_cell.odb
	! NODELET_DB=$< TILE_DB=$(MEASURE_TILE_DB) $(MEASURE_OPENROAD) scripts/utilization.tcl \
	  > $(MEASURE_WORK)/utilization_fails.log 2>&1
	$(call measure_rejects,$(MEASURE_WORK)/utilization_fails.log,not placed)

# clock skew at the nodelet boundaries and insertion delay of each level, one session for each level,
# mode and corner
MEASURE_SKEW_LOGS := $(foreach level,nodelet tile,$(foreach session,$(MEASURE_SESSIONS), \
  $(MEASURE_DIR)/clock_skew/$(level)-$(session).log))

$(MEASURE_DIR)/clock_skew/nodelet-%.log: FORCE
	@mkdir -p $(@D)
	-LEVEL=nodelet MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) DATABASE=$(MEASURE_NODELET_DB) \
	  SPEF=$(call measure_spef,$(MEASURE_NODELET_VIEWS),nodelet,$(word 2,$(subst -, ,$*))) \
	  $(MEASURE_OPENROAD) scripts/clock_skew.tcl > $@ 2>&1

$(MEASURE_DIR)/clock_skew/tile-%.log: FORCE
	@mkdir -p $(@D)
	-LEVEL=tile MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) DATABASE=$(MEASURE_TILE_DB) \
	  SPEF=$(call measure_spef,$(MEASURE_TILE_VIEWS),tile,$(word 2,$(subst -, ,$*))) \
	  NODELET_VIEW=$(MEASURE_NODELET_VIEWS)/nodelet_$(word 2,$(subst -, ,$*)).lib \
	  $(MEASURE_OPENROAD) scripts/clock_skew.tcl > $@ 2>&1

measure-clock-skew: $(MEASURE_SKEW_LOGS)
	$(call measure_judge,clock_skew,$^)

# the nodelet's view with its insertion delay made 60 ps longer than the tile's tree was built for
measure-clock-skew-fails:
	@mkdir -p $(MEASURE_WORK)
	$(PYTHON_EXE) tests/cases/late_nodelet_view.py $(MEASURE_NODELET_VIEWS)/nodelet_slow.lib 60 \
	  $(MEASURE_WORK)/late_nodelet_slow.lib
	! LEVEL=tile MODE=func CORNER=slow DATABASE=$(MEASURE_TILE_DB) NODELET_VIEW=$(MEASURE_WORK)/late_nodelet_slow.lib \
	  SPEF=$(call measure_spef,$(MEASURE_TILE_VIEWS),tile,slow) \
	  $(MEASURE_OPENROAD) scripts/clock_skew.tcl > $(MEASURE_WORK)/clock_skew_fails.log 2>&1
	$(call measure_rejects,$(MEASURE_WORK)/clock_skew_fails.log,skew above)

# flat timing of both levels in sta, one session for each mode and corner
MEASURE_FLAT_LOGS := $(foreach session,$(MEASURE_SESSIONS),$(MEASURE_DIR)/flat_timing/$(session).log)

measure_flat = CORNER=$(2) MODE=$(1) REPORTS=$(MEASURE_DIR)/flat_timing \
  NODELET_NETLIST=$(MEASURE_NODELET_NETLIST) TILE_NETLIST=$(MEASURE_TILE_NETLIST) \
  NODELET_SPEF=$(call measure_spef,$(MEASURE_NODELET_VIEWS),nodelet,$(2)) \
  TILE_SPEF=$(call measure_spef,$(MEASURE_TILE_VIEWS),tile,$(2))

$(MEASURE_DIR)/flat_timing/%.log: FORCE
	@mkdir -p $(@D)
	-$(call measure_flat,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  $(MEASURE_STA) scripts/flat_timing.tcl > $@ 2>&1

measure-flat-timing: $(MEASURE_FLAT_LOGS)
	$(call measure_judge,flat_timing,$^)

# the functional constraints with the core clock at 400 ps
measure-flat-timing-fails:
	@mkdir -p $(MEASURE_WORK)
	! $(call measure_flat,func,slow) SDC_FILES="tests/cases/short_period.sdc constraints/tile/budgets.sdc" \
	  REPORTS=$(MEASURE_WORK) $(MEASURE_STA) scripts/flat_timing.tcl > $(MEASURE_WORK)/flat_timing_fails.log 2>&1
	$(call measure_rejects,$(MEASURE_WORK)/flat_timing_fails.log,slack)

# Static drop in shift at the typical corner: the nodelet fed at its pins, then the tile fed at the
# bumps with each nodelet drawing the nodelet's own shift power.
MEASURE_SHIFT_IR := $(MEASURE_DIR)/shift_ir

measure_shift_ir_nodelet = $(PYTHON_EXE) scripts/ir_settings.py nodelet $(1) && \
  LEVEL=nodelet OUT_DIR=$(1) DATABASE=$(MEASURE_NODELET_DB) \
  SPEF=$(call measure_spef,$(MEASURE_NODELET_VIEWS),nodelet,typical) \
  $(MEASURE_OPENROAD) scripts/shift_ir.tcl > $(1).log 2>&1

measure_shift_ir_tile = $(PYTHON_EXE) scripts/ir_settings.py tile $(1) $(2) && \
  LEVEL=tile OUT_DIR=$(1) DATABASE=$(MEASURE_TILE_DB) SPEF=$(call measure_spef,$(MEASURE_TILE_VIEWS),tile,typical) \
  NODELET_VIEW=$(MEASURE_NODELET_VIEWS)/nodelet_typical.lib NODELET_POWER=$(MEASURE_SHIFT_IR)/nodelet/power_mw \
  $(MEASURE_OPENROAD) scripts/shift_ir.tcl > $(1).log 2>&1

measure-shift-ir-sessions:
	@mkdir -p $(MEASURE_SHIFT_IR)
	@rm -f $(MEASURE_SHIFT_IR)/nodelet/power_mw
	-$(call measure_shift_ir_nodelet,$(MEASURE_SHIFT_IR)/nodelet)
	-$(call measure_shift_ir_tile,$(MEASURE_SHIFT_IR)/tile,$(MEASURE_SOURCES))

measure-shift-ir: measure-shift-ir-sessions
	$(call measure_judge,shift_ir,$(MEASURE_SHIFT_IR)/nodelet.log $(MEASURE_SHIFT_IR)/tile.log)

# one bump of each rail, at the west end of the strip
measure-shift-ir-fails:
	@mkdir -p $(MEASURE_WORK)
	test -s $(MEASURE_SHIFT_IR)/nodelet/power_mw || { $(call measure_shift_ir_nodelet,$(MEASURE_SHIFT_IR)/nodelet); }
	! { $(call measure_shift_ir_tile,$(MEASURE_WORK)/shift_ir_fails,tests/cases/one_bump.toml); }
	$(call measure_rejects,$(MEASURE_WORK)/shift_ir_fails.log,static drop)

# Drop maps of the tile with each nodelet's own drop drawn inside it: shift from the analysis above,
# functional from signoff's runs of both levels.
measure-ir-maps: measure-shift-ir-sessions
	@mkdir -p $(MEASURE_DIR)
	@DATABASE=$(MEASURE_TILE_DB) OUTPUT=$(MEASURE_DIR)/tile_blocks.txt $(MEASURE_OPENROAD) scripts/block_boxes.tcl \
	  > $(MEASURE_DIR)/tile_blocks.log 2>&1 || { tail -3 $(MEASURE_DIR)/tile_blocks.log; exit 1; }
	@status=0; \
	$(PYTHON_EXE) scripts/ir_map.py --name ir_map_shift --folder $(MEASURE_SHIFT_IR)/tile \
	  --limits signoff/tile.limits.toml --boxes $(MEASURE_DIR)/tile_blocks.txt --inner-master nodelet \
	  --inner-folder $(MEASURE_SHIFT_IR)/nodelet --inner-limits signoff/nodelet.limits.toml \
	  $(MEASURE_DIR)/ir_map_shift.png || status=1; \
	$(PYTHON_EXE) scripts/ir_map.py --name ir_map_func --folder $(MEASURE_SIGNOFF_TILE_IR) \
	  --limits signoff/tile.limits.toml --boxes $(MEASURE_DIR)/tile_blocks.txt --inner-master nodelet \
	  --inner-folder $(MEASURE_SIGNOFF_NODELET_IR) --inner-limits signoff/nodelet.limits.toml \
	  $(MEASURE_DIR)/ir_map_func.png || status=1; \
	exit $$status

# a voltage file cut off in the middle of a line
measure-ir-maps-fails:
	@mkdir -p $(MEASURE_WORK)/ir_map_fails
	cp tests/cases/cut_voltage.csv $(MEASURE_WORK)/ir_map_fails/VDD.voltage.csv
	cp tests/cases/cut_voltage.csv $(MEASURE_WORK)/ir_map_fails/VSS.voltage.csv
	! $(PYTHON_EXE) scripts/ir_map.py --name ir_map_fails --folder $(MEASURE_WORK)/ir_map_fails \
	  --limits signoff/tile.limits.toml $(MEASURE_WORK)/ir_map_fails.png > $(MEASURE_WORK)/ir_map_fails.log 2>&1
	$(call measure_rejects,$(MEASURE_WORK)/ir_map_fails.log,is not a node)
