#!/bin/bash
# The tile's change order, finishing stage, GDS merge and views, run on a routed tile database that was
# made with an earlier release of the nodelet, against the nodelet's current views. It is not part of
# make: make rebuilds the tile from synthesis whenever the nodelet's views change. runs/r12 used it on
# the second route of runs/r10, in a checkout of its own whose build folder held only these inputs.
#   ROUTED_DB   the routed tile (7_route.odb of that run)
#   SYNTH       the tile's synthesised netlist of that run, for sign-off's equivalence check
#   TILE_FILES  that run's power_sources.toml and scan_chains.json
# The nodelet's current views and GDS are read from build/nodelet_views and build/nodelet/8_finish.gds.
set -euo pipefail
T=${TILE_THREADS:-12}
P=$FLOW_HOME/platforms/asap7
export NODELET_VIEWS_DIR=build/nodelet_views
mkdir -p build/tile/logs build/tile/relink build/tile_views/logs
cp "$ROUTED_DB" build/tile/7_route.odb
cp "$SYNTH" build/tile/1_synth.v
cp $TILE_FILES build/tile/
stage() { LEVEL=tile OUT_DIR=build/tile THREADS=$T IN=$2 openroad -exit -no_init -no_splash -threads $T flow/lib/$1.tcl \
  > build/tile/logs/$3.log 2>&1; }
stage eco build/tile/7_route.odb 8_eco
stage finish build/tile/8_eco.odb 8_finish
# The database keeps the nodelet's abstract of the release that it was routed with. It is written as DEF
# with its global-route guides and read again with the current abstract (sign-off compares the two).
mv build/tile/8_finish.odb build/tile/8_finish_earlier_abstract.odb
IN=build/tile/8_finish_earlier_abstract.odb WORK=build/tile/relink \
  openroad -exit -no_init -no_splash scripts/reuse_route/write_def.tcl > build/tile/logs/relink_write.log 2>&1
LEF=$NODELET_VIEWS_DIR/nodelet.lef WORK=build/tile/relink OUT=build/tile/8_finish.odb \
  openroad -exit -no_init -no_splash scripts/reuse_route/read_def.tcl > build/tile/logs/relink_read.log 2>&1
LEFS="$P/lef/asap7_tech_1x_201209.lef $(for t in R L SL; do echo $P/lef/asap7sc7p5t_28_${t}_1x_220121a.lef; done) \
  $P/lef/fakeregfile_128x64.lef $NODELET_VIEWS_DIR/nodelet.lef"
GDS="$(for t in R L SL; do echo $P/gds/asap7sc7p5t_28_${t}_220121a.gds; done) build/nodelet/8_finish.gds"
TOP=tile DEF=build/tile/8_finish.def OUT=build/tile/8_finish.gds LEFS="$LEFS" GDS_FILES="$GDS" ALLOW_EMPTY='^fake' \
  ${PYTHON_EXE:-python3} flow/lib/gds.py > build/tile/logs/8_gds.log 2>&1
for v in netlist lef slow fast typical func shift capture; do
  LEVEL=tile OUT_DIR=build/tile_views THREADS=1 IN=build/tile/8_finish.odb VIEW=$v CLOCKS=propagated \
    openroad -exit -no_init -no_splash -threads 1 flow/lib/views.tcl > build/tile_views/logs/$v.log 2>&1
done
${PYTHON_EXE:-python3} flow/lib/chains.py $NODELET_VIEWS_DIR/nodelet_chains.json build/tile/scan_chains.json \
  build/tile_views/tile_chains.json
cp build/tile/8_finish.gds build/tile_views/tile.gds
