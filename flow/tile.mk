TILE_THREADS := 4
TILE_TOP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))

.PHONY: nodelet-views tile-synth tile-floorplan tile-pdn tile-gpl tile-place tile-image

# nodelet views from its newest database; until the nodelet is routed they are estimates
NODELET_VIEW_SOURCE ?= $(firstword $(wildcard build/nodelet/8_finish.odb build/nodelet/5_place.odb \
  build/nodelet/4_gpl.odb build/nodelet/3_pdn.odb))
NODELET_VIEWS := build/nodelet_views/nodelet.lef build/nodelet_views/nodelet_slow.lib \
  build/nodelet_views/nodelet_fast.lib build/nodelet_views/nodelet_typical.lib

# one session for the abstract and one for each corner; clocks are ideal until the tree is built
NODELET_VIEW_CLOCKS = $(if $(filter %/8_finish.odb,$(NODELET_VIEW_SOURCE)),propagated,ideal)

define view_stage
$(call run_stage,nodelet_views,$(1),LEVEL=nodelet OUT_DIR=build/nodelet_views THREADS=1 \
  IN=$(NODELET_VIEW_SOURCE) VIEW=$(1) CLOCKS=$(NODELET_VIEW_CLOCKS) \
  $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/lib/views.tcl)
endef

build/nodelet_views/views.stamp: FORCE
	$(call stamp,$(NODELET_VIEW_SOURCE) flow/lib/views.tcl flow/lib/platform.tcl flow/nodelet/setup.tcl \
	  $(wildcard constraints/nodelet/*.sdc),$(NODELET_VIEW_SOURCE) $(NODELET_VIEW_CLOCKS))

build/nodelet_views/nodelet.lef: build/nodelet_views/views.stamp
	$(call view_stage,lef)

build/nodelet_views/nodelet_%.lib: build/nodelet_views/views.stamp
	$(call view_stage,$*)

nodelet-views: $(NODELET_VIEWS)

# tile stages, with the nodelet as a black box from its views
define tile_stage
$(call run_stage,tile,$(1),LEVEL=tile OUT_DIR=build/tile THREADS=$(TILE_THREADS) IN=$(2) \
  $(OPENROAD) -exit -no_init -no_splash -threads $(TILE_THREADS) flow/lib/$(3).tcl)
endef

TILE_SETUP := flow/tile/setup.tcl $(NODELET_VIEWS)

build/tile/1_synth.stamp: FORCE | $(NODELET_VIEWS)
	$(call stamp,$(TILE_TOP_RTL) flow/lib/synth.tcl flow/lib/platform.tcl $(TILE_SETUP),$(TILE_TOP_RTL))

build/tile/1_synth.v: build/tile/1_synth.stamp
	$(call run_stage,tile,1_synth,LEVEL=tile OUT_DIR=build/tile RTL_FILES="$(TILE_TOP_RTL)" \
	  $(YOSYS) -q -c flow/lib/synth.tcl)

build/tile/2_floorplan.stamp: FORCE | build/tile/1_synth.v
	$(call stamp,build/tile/1_synth.v flow/lib/floorplan.tcl flow/lib/pins.tcl flow/tile/floorplan.tcl \
	  $(FLOW_COMMON) $(TILE_SETUP))

build/tile/2_floorplan.odb: build/tile/2_floorplan.stamp
	$(call tile_stage,2_floorplan,build/tile/1_synth.v,floorplan)

build/tile/3_pdn.stamp: FORCE | build/tile/2_floorplan.odb
	$(call stamp,build/tile/2_floorplan.odb flow/lib/pdn.tcl flow/tile/pdn.tcl $(FLOW_COMMON) $(TILE_SETUP))

build/tile/3_pdn.odb: build/tile/3_pdn.stamp
	$(call tile_stage,3_pdn,build/tile/2_floorplan.odb,pdn)

# bump feed points for the sign-off drop analysis, on the M9 straps under each pad
build/tile/power_sources.toml: build/tile/3_pdn.odb flow/tile/bumps.tcl flow/tile/setup.tcl
	$(call run_stage,tile,power_sources,IN=build/tile/3_pdn.odb OUT=$@ \
	  $(OPENROAD) -exit -no_init -no_splash flow/tile/bumps.tcl)

build/tile/4_gpl.stamp: FORCE | build/tile/3_pdn.odb
	$(call stamp,build/tile/3_pdn.odb flow/lib/global_place.tcl flow/lib/checks.tcl $(FLOW_COMMON) \
	  $(TILE_SETUP) $(wildcard constraints/tile/*.sdc))

build/tile/4_gpl.odb: build/tile/4_gpl.stamp
	$(call tile_stage,4_gpl,build/tile/3_pdn.odb,global_place)

build/tile/5_place.stamp: FORCE | build/tile/4_gpl.odb
	$(call stamp,build/tile/4_gpl.odb flow/lib/place.tcl flow/lib/checks.tcl $(FLOW_COMMON) \
	  $(TILE_SETUP) $(wildcard constraints/tile/*.sdc))

build/tile/5_place.odb: build/tile/5_place.stamp
	$(call tile_stage,5_place,build/tile/4_gpl.odb,place)

tile-synth: build/tile/1_synth.v
tile-floorplan: build/tile/2_floorplan.odb
tile-pdn: build/tile/3_pdn.odb build/tile/power_sources.toml
tile-gpl: build/tile/4_gpl.odb
tile-place: build/tile/5_place.odb

# layout picture of the placed tile
runs/tile_place.png: build/tile/5_place.odb flow/lib/picture.tcl flow/lib/picture.py
	IN=$< OUT=build/tile/picture.txt $(OPENROAD) -exit -no_init -no_splash flow/lib/picture.tcl > build/tile/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py build/tile/picture.txt $@

tile-image: runs/tile_place.png
