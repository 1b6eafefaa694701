# The tile's stages run at a pinned thread count, since the router's and resizer's results depend on it;
# the tile runs of the run records used 12.
TILE_THREADS ?= 12
TILE_TOP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv))

.PHONY: nodelet-views tile-views tile-synth tile-floorplan tile-pdn tile-gpl tile-place tile-cts tile-grt tile-route \
  tile-finish tile-gds tile-image

# The tile is built on the routed nodelet's views. CI's early checks build it instead on views of the
# globally placed nodelet, with ideal clocks, in folders of their own.
NODELET_VIEW_SOURCE ?= build/nodelet/8_finish.odb
NODELET_VIEWS_DIR ?= build/nodelet_views
TILE_BUILD ?= build/tile
NODELET_VIEW_CLOCKS = $(if $(filter %/8_finish.odb,$(NODELET_VIEW_SOURCE)),propagated,ideal)
NODELET_VIEWS := $(NODELET_VIEWS_DIR)/nodelet.lef $(NODELET_VIEWS_DIR)/nodelet_slow.lib \
  $(NODELET_VIEWS_DIR)/nodelet_fast.lib $(NODELET_VIEWS_DIR)/nodelet_typical.lib

# Views of a level, one session each: $(1) level, $(2) source database, $(3) folder, $(4) clocks,
# $(5) further inputs. With propagated clocks the Liberty views are timed on the extracted parasitics.
define view_rules
$(3)/views.stamp: FORCE | $(2)
	$$(call stamp,$(2) flow/lib/views.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl $(5) \
	  $(wildcard constraints/$(1)/*.sdc),$(2) $(4))

$(3)/$(1).spef $(3)/$(1).v &: $(3)/views.stamp
	$$(call view_session,$(1),$(2),$(3),$(4),netlist)

$(3)/$(1).lef: $(3)/views.stamp
	$$(call view_session,$(1),$(2),$(3),$(4),lef)

$(3)/$(1)_%.lib: $(3)/views.stamp $(if $(filter propagated,$(4)),$(3)/$(1).spef)
	$$(call view_session,$(1),$(2),$(3),$(4),$$*)

$(3)/$(1)_%.sdc: $(3)/views.stamp $(3)/$(1).spef
	$$(call view_session,$(1),$(2),$(3),$(4),$$*)
endef

define view_session
$(call run_stage,$(notdir $(3)),$(5),LEVEL=$(1) OUT_DIR=$(3) THREADS=1 IN=$(2) VIEW=$(5) CLOCKS=$(4) \
  NODELET_VIEWS_DIR=$(NODELET_VIEWS_DIR) $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/lib/views.tcl)
endef

$(eval $(call view_rules,nodelet,$(NODELET_VIEW_SOURCE),$(NODELET_VIEWS_DIR),$(NODELET_VIEW_CLOCKS),))

nodelet-views: $(NODELET_VIEWS)

# tile stages, with the nodelet as a black box from its views
define tile_stage
$(call run_stage,$(notdir $(TILE_BUILD)),$(1),LEVEL=tile OUT_DIR=$(TILE_BUILD) THREADS=$(TILE_THREADS) IN=$(2) \
  NODELET_VIEWS_DIR=$(NODELET_VIEWS_DIR) $(OPENROAD) -exit -no_init -no_splash -threads $(TILE_THREADS) flow/lib/$(3).tcl)
endef

TILE_SETUP := flow/tile/setup.tcl $(NODELET_VIEWS)

$(TILE_BUILD)/1_synth.stamp: FORCE | $(NODELET_VIEWS)
	$(call stamp,$(TILE_TOP_RTL) flow/lib/synth.tcl flow/lib/platform.tcl $(TILE_SETUP),$(TILE_TOP_RTL))

$(TILE_BUILD)/1_synth.v: $(TILE_BUILD)/1_synth.stamp
	$(call run_stage,$(notdir $(TILE_BUILD)),1_synth,LEVEL=tile OUT_DIR=$(TILE_BUILD) RTL_FILES="$(TILE_TOP_RTL)" \
	  NODELET_VIEWS_DIR=$(NODELET_VIEWS_DIR) $(YOSYS) -q -c flow/lib/synth.tcl)

$(TILE_BUILD)/2_floorplan.stamp: FORCE | $(TILE_BUILD)/1_synth.v
	$(call stamp,$(TILE_BUILD)/1_synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/tile/floorplan.tcl \
	  $(FLOW_COMMON) $(TILE_SETUP))

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/2_floorplan.stamp
	$(call tile_stage,2_floorplan,$(TILE_BUILD)/1_synth.v,floorplan)

$(TILE_BUILD)/3_pdn.stamp: FORCE | $(TILE_BUILD)/2_floorplan.odb
	$(call stamp,$(TILE_BUILD)/2_floorplan.odb flow/lib/pdn.tcl flow/tile/pdn.tcl $(FLOW_COMMON) $(TILE_SETUP))

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/3_pdn.stamp
	$(call tile_stage,3_pdn,$(TILE_BUILD)/2_floorplan.odb,pdn)

# bump feed points for the sign-off drop analysis, on the M9 straps under each pad
$(TILE_BUILD)/power_sources.toml: $(TILE_BUILD)/3_pdn.odb flow/tile/bumps.tcl flow/tile/setup.tcl
	$(call run_stage,$(notdir $(TILE_BUILD)),power_sources,IN=$(TILE_BUILD)/3_pdn.odb OUT=$@ \
	  NODELET_VIEWS_DIR=$(NODELET_VIEWS_DIR) $(OPENROAD) -exit -no_init -no_splash flow/tile/bumps.tcl)

$(TILE_BUILD)/4_gpl.stamp: FORCE | $(TILE_BUILD)/3_pdn.odb
	$(call stamp,$(TILE_BUILD)/3_pdn.odb flow/lib/global_place.tcl flow/lib/scan.tcl flow/lib/checks.tcl $(FLOW_COMMON) \
	  $(TILE_SETUP) $(wildcard constraints/tile/*.sdc))

$(TILE_BUILD)/4_gpl.odb: $(TILE_BUILD)/4_gpl.stamp
	$(call tile_stage,4_gpl,$(TILE_BUILD)/3_pdn.odb,global_place)

$(TILE_BUILD)/5_place.stamp: FORCE | $(TILE_BUILD)/4_gpl.odb
	$(call stamp,$(TILE_BUILD)/4_gpl.odb flow/lib/place.tcl flow/lib/checks.tcl $(FLOW_COMMON) \
	  $(TILE_SETUP) $(wildcard constraints/tile/*.sdc))

$(TILE_BUILD)/5_place.odb: $(TILE_BUILD)/5_place.stamp
	$(call tile_stage,5_place,$(TILE_BUILD)/4_gpl.odb,place)

# back-end stages, and the GDS with the nodelet's merged in
GDS_LEFS_tile := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(NODELET_VIEWS_DIR)/nodelet.lef
GDS_FILES_tile := $(CELL_GDS) build/nodelet/8_finish.gds
$(eval $(call backend_rules,tile,$(TILE_SETUP) flow/lib/balance.tcl flow/lib/restitch.tcl flow/lib/scan.tcl,$(TILE_THREADS)))
build/tile/8_finish.gds: build/nodelet/8_finish.gds

tile-synth: $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb $(TILE_BUILD)/power_sources.toml
tile-gpl: $(TILE_BUILD)/4_gpl.odb
tile-place: $(TILE_BUILD)/5_place.odb
tile-cts: build/tile/6_cts.odb
tile-grt: build/tile/7_grt.odb
tile-route: build/tile/7_route.odb
tile-finish: build/tile/8_finish.odb
tile-gds: build/tile/8_finish.gds

# hand-off views of both levels
$(eval $(call view_rules,tile,build/tile/8_finish.odb,build/tile_views,propagated,$(NODELET_VIEWS)))
HANDOFF_nodelet := $(NODELET_VIEWS) $(addprefix $(NODELET_VIEWS_DIR)/nodelet,.v .spef _func.sdc _shift.sdc _capture.sdc .gds \
  _chains.json)
HANDOFF_tile := $(addprefix build/tile_views/tile,.lef _slow.lib _fast.lib _typical.lib .v .spef _func.sdc _shift.sdc \
  _capture.sdc .gds _chains.json)

$(NODELET_VIEWS_DIR)/nodelet.gds: build/nodelet/8_finish.gds
	cp $< $@

# chain definitions with each chain's shift clock and its phase from the shift-mode constraints; the
# flops keep their names through the flow
$(NODELET_VIEWS_DIR)/nodelet_chains.json: build/nodelet/8_finish.odb flow/lib/chains.py constraints/nodelet/shift.sdc
	$(PYTHON_EXE) flow/lib/chains.py build/nodelet/scan_chains.json $@

build/tile_views/tile_chains.json: build/tile/8_finish.odb $(NODELET_VIEWS_DIR)/nodelet_chains.json flow/lib/chains.py \
  constraints/tile/shift.sdc
	$(PYTHON_EXE) flow/lib/chains.py $(NODELET_VIEWS_DIR)/nodelet_chains.json build/tile/scan_chains.json $@

build/tile_views/tile.gds: build/tile/8_finish.gds
	cp $< $@

tile-views: $(HANDOFF_tile)
views: $(HANDOFF_nodelet) $(HANDOFF_tile)

# layout picture of the placed tile
runs/tile_place.png: build/tile/5_place.odb flow/lib/picture.tcl flow/lib/picture.py
	IN=$< OUT=build/tile/picture.txt $(OPENROAD) -exit -no_init -no_splash flow/lib/picture.tcl > build/tile/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py build/tile/picture.txt $@

tile-image: runs/tile_place.png

# pictures of the finished levels
runs/%_final.png: build/%/8_finish.odb flow/lib/picture.tcl flow/lib/picture.py
	IN=$< OUT=build/$*/final_picture.txt $(OPENROAD) -exit -no_init -no_splash flow/lib/picture.tcl > build/$*/logs/final_picture.log 2>&1
	$(PYTHON_EXE) flow/lib/picture.py build/$*/final_picture.txt $@

pictures: runs/nodelet_final.png runs/tile_final.png
