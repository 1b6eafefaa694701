THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON_EXE ?= python3

NODELET_RTL ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/nodelet/*.sv))
TILE_RTL ?= $(NODELET_RTL) $(sort $(wildcard rtl/tile/*.sv))

FLOW_COMMON := flow/lib/platform.tcl flow/lib/load.tcl

.PHONY: FORCE nodelet-synth nodelet-floorplan nodelet-pdn nodelet-gpl nodelet-place nodelet-picture \
  check-floorplan check-floorplan-fails

# A stage is redone only when the content of its inputs changes: its stamp holds a hash of them and of
# the settings given as the second argument, and is rewritten only when that hash differs. The hash goes
# through a file of this shell's own, since the own checks of make signoff read the same stamps side by side.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(2)'; sha1sum $(1); } | sha1sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# $(1) level, $(2) stage, $(3) tool command
define run_stage
	@mkdir -p build/$(1)/logs
	@start=$$(date +%s); \
	  $(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }; \
	  echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee build/$(1)/logs/$(2).time
endef

define openroad_stage
$(call run_stage,$(1),$(2),LEVEL=$(1) OUT_DIR=build/$(1) THREADS=$(THREADS) IN=$(3) \
  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) flow/lib/$(4).tcl)
endef

# $(1) level, $(2) RTL files
define level_rules
build/$(1)/1_synth.stamp: FORCE
	$$(call stamp,$(2) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(1)/setup.tcl,$(2))

build/$(1)/1_synth.v: build/$(1)/1_synth.stamp
	$$(call run_stage,$(1),1_synth,LEVEL=$(1) OUT_DIR=build/$(1) RTL_FILES="$(2)" $(YOSYS) -q -c flow/lib/synth.tcl)

build/$(1)/2_floorplan.stamp: FORCE | build/$(1)/1_synth.v
	$$(call stamp,build/$(1)/1_synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl flow/$(1)/floorplan.tcl \
	  $(FLOW_COMMON) flow/$(1)/setup.tcl)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp
	$$(call openroad_stage,$(1),2_floorplan,build/$(1)/1_synth.v,floorplan)

build/$(1)/3_pdn.stamp: FORCE | build/$(1)/2_floorplan.odb
	$$(call stamp,build/$(1)/2_floorplan.odb flow/lib/pdn.tcl flow/$(1)/pdn.tcl $(FLOW_COMMON) flow/$(1)/setup.tcl)

build/$(1)/3_pdn.odb: build/$(1)/3_pdn.stamp
	$$(call openroad_stage,$(1),3_pdn,build/$(1)/2_floorplan.odb,pdn)

build/$(1)/4_gpl.stamp: FORCE | build/$(1)/3_pdn.odb
	$$(call stamp,build/$(1)/3_pdn.odb flow/lib/global_place.tcl flow/lib/scan.tcl flow/lib/checks.tcl $(FLOW_COMMON) \
	  flow/$(1)/setup.tcl $(wildcard constraints/$(1)/*.sdc))

build/$(1)/4_gpl.odb: build/$(1)/4_gpl.stamp
	$$(call openroad_stage,$(1),4_gpl,build/$(1)/3_pdn.odb,global_place)

build/$(1)/5_place.stamp: FORCE | build/$(1)/4_gpl.odb
	$$(call stamp,build/$(1)/4_gpl.odb flow/lib/place.tcl flow/lib/checks.tcl $(FLOW_COMMON) \
	  flow/$(1)/setup.tcl $(wildcard constraints/$(1)/*.sdc))

build/$(1)/5_place.odb: build/$(1)/5_place.stamp
	$$(call openroad_stage,$(1),5_place,build/$(1)/4_gpl.odb,place)
endef

$(eval $(call level_rules,nodelet,$(NODELET_RTL)))

nodelet-synth: build/nodelet/1_synth.v
nodelet-floorplan: build/nodelet/2_floorplan.odb
nodelet-pdn: build/nodelet/3_pdn.odb
nodelet-gpl: build/nodelet/4_gpl.odb
nodelet-place: build/nodelet/5_place.odb

# layout picture of the placed nodelet, drawn by klayout from the instance boxes
nodelet-picture: runs/nodelet_place.png

runs/nodelet_place.png: build/nodelet/5_place.odb flow/lib/picture.tcl flow/lib/picture.py
	@mkdir -p runs
	IN=$< OUT=build/nodelet/5_place.boxes $(OPENROAD) -exit -no_init -no_splash -threads 1 flow/lib/picture.tcl
	$(PYTHON_EXE) flow/lib/picture.py build/nodelet/5_place.boxes $@

# floorplan and scan targets on the placed nodelet
check-floorplan: build/nodelet/5_place.odb
	DATABASE=$< LEVEL=nodelet $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_floorplan

# the same check on a copy of the placed nodelet with one register-file macro flipped, which must fail
check-floorplan-fails: build/nodelet/5_place.odb
	DATABASE=$< FLIPPED=build/nodelet/flipped.odb $(OPENROAD) -exit -no_init -no_splash -threads 1 tests/cases/flip_macro.tcl
	! DATABASE=build/nodelet/flipped.odb LEVEL=nodelet $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/check_floorplan

# The global-route stage's script of each level: the tile's own repairs timing with the nets that repair
# touches estimated from placement (flow/tile/global_route.tcl says why).
GRT_SCRIPT_nodelet := flow/lib/global_route.tcl
GRT_SCRIPT_tile := flow/tile/global_route.tcl

# Back-end stages of a level: $(1) level, $(2) further inputs of every stage, $(3) threads.
# Each stage saves its database, and a stage is redone when its inputs' content changes.
define backend_rules
build/$(1)/6_cts.stamp: FORCE | build/$(1)/5_place.odb
	$$(call stamp,build/$(1)/5_place.odb flow/lib/clock.tcl flow/lib/checks.tcl flow/$(1)/clock.tcl $(FLOW_COMMON) \
	  $(2) $(wildcard constraints/$(1)/*.sdc))

build/$(1)/6_cts.odb: build/$(1)/6_cts.stamp
	$$(call run_stage,$(1),6_cts,LEVEL=$(1) OUT_DIR=build/$(1) THREADS=$(3) IN=build/$(1)/5_place.odb \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(3) flow/lib/clock.tcl)

build/$(1)/7_grt.stamp: FORCE | build/$(1)/6_cts.odb
	$$(call stamp,build/$(1)/6_cts.odb $$(GRT_SCRIPT_$(1)) flow/lib/checks.tcl flow/$(1)/clock.tcl \
	  $(FLOW_COMMON) $(2) $(wildcard constraints/$(1)/*.sdc))

build/$(1)/7_grt.odb: build/$(1)/7_grt.stamp
	$$(call run_stage,$(1),7_grt,LEVEL=$(1) OUT_DIR=build/$(1) THREADS=$(3) IN=build/$(1)/6_cts.odb \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(3) $$(GRT_SCRIPT_$(1)))

build/$(1)/7_route.stamp: FORCE | build/$(1)/7_grt.odb
	$$(call stamp,build/$(1)/7_grt.odb $(or $(wildcard flow/$(1)/detail_route.tcl),flow/lib/detail_route.tcl) \
	  $(FLOW_COMMON) $(2))

build/$(1)/7_route.odb: build/$(1)/7_route.stamp
	$$(call run_stage,$(1),7_route,LEVEL=$(1) OUT_DIR=build/$(1) THREADS=$(3) IN=build/$(1)/7_grt.odb \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(3) $(or $(wildcard flow/$(1)/detail_route.tcl),flow/lib/detail_route.tcl))

build/$(1)/8_eco.stamp: FORCE | build/$(1)/7_route.odb
	$$(call stamp,build/$(1)/7_route.odb flow/lib/eco.tcl flow/$(1)/eco.tcl $(FLOW_COMMON) $(2) \
	  $(wildcard constraints/$(1)/*.sdc))

build/$(1)/8_eco.odb: build/$(1)/8_eco.stamp
	$$(call run_stage,$(1),8_eco,LEVEL=$(1) OUT_DIR=build/$(1) THREADS=$(3) IN=build/$(1)/7_route.odb \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(3) flow/lib/eco.tcl)

build/$(1)/8_finish.stamp: FORCE | build/$(1)/8_eco.odb
	$$(call stamp,build/$(1)/8_eco.odb flow/lib/finish.tcl $(FLOW_COMMON) $(2))

build/$(1)/8_finish.odb: build/$(1)/8_finish.stamp
	$$(call run_stage,$(1),8_finish,LEVEL=$(1) OUT_DIR=build/$(1) THREADS=$(3) IN=build/$(1)/8_eco.odb \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(3) flow/lib/finish.tcl)

build/$(1)/8_finish.v build/$(1)/8_finish.def: build/$(1)/8_finish.odb ;

build/$(1)/8_finish.gds: build/$(1)/8_finish.odb flow/lib/gds.py
	$$(call run_stage,$(1),8_gds,TOP=$(1) DEF=build/$(1)/8_finish.def OUT=$$@ \
	  LEFS="$$(GDS_LEFS_$(1))" GDS_FILES="$$(GDS_FILES_$(1))" ALLOW_EMPTY='^fake' \
	  $(PYTHON_EXE) flow/lib/gds.py)
endef

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS := $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_LEFS_nodelet := $(CELL_LEFS) $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram7_64x21,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_FILES_nodelet := $(CELL_GDS)

$(eval $(call backend_rules,nodelet,flow/nodelet/setup.tcl,$(THREADS)))

.PHONY: nodelet-cts nodelet-grt nodelet-route nodelet-finish nodelet-gds
nodelet-cts: build/nodelet/6_cts.odb
nodelet-grt: build/nodelet/7_grt.odb
nodelet-route: build/nodelet/7_route.odb
nodelet-finish: build/nodelet/8_finish.odb
nodelet-gds: build/nodelet/8_finish.gds
