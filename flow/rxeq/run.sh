#!/usr/bin/env bash
# Top through OpenROAD-flow-scripts, output in build/flow/rxeq
#
#   flow/rxeq/run.sh [views] [TARGET...] [VARIABLE=VALUE...]
#
# "views" writes the tile's LEF and its Liberty at SS, TT and FF from the
# tile's placed database (RXEQ_TILE_ODB) into build/flow/rxeq/tile_views.
# The default target is place (synthesis to detailed placement), for example
#
#   flow/rxeq/run.sh views place
#   flow/rxeq/run.sh clean_place place
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cpus=${RXEQ_CPUS:-8-11}
tile_odb=${RXEQ_TILE_ODB:-$root/build/flow/rxeq_tile/results/asap7/rxeq_tile/base/3_place.odb}
views=${RXEQ_TILE_VIEWS:-$root/build/flow/rxeq/tile_views}

targets=()
settings=()
for argument in "$@"; do
  case $argument in
    *=*) settings+=("$argument") ;;
    *) targets+=("$argument") ;;
  esac
done
[ ${#targets[@]} -gt 0 ] || targets=(place)

# Tile views, one corner a session
if [ "${targets[0]}" = views ]; then
  for corner in SS TT FF; do
    TILE_ODB=$tile_odb ABSTRACT_CORNER=$corner ABSTRACT_DIR=$views \
      PLATFORM_DIR=$flow_home/platforms/asap7 \
      taskset -c "$cpus" openroad -no_init -threads 4 -exit \
      "$root/flow/scripts/top_tile_abstract.tcl"
  done
  targets=("${targets[@]:1}")
  [ ${#targets[@]} -gt 0 ] || exit 0
fi

# The platform sets DONT_USE_CELLS itself, so only make's command line can add
# to it. DFFHQx4 has no scan twin.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

orfs() {
  taskset -c "$cpus" make -C "$flow_home" \
    DESIGN_CONFIG="$root/flow/rxeq/config.mk" \
    WORK_HOME="$root/build/flow/rxeq" \
    RXEQ_TILE_VIEWS="$views" \
    NUM_CORES=4 "${settings[@]}" "$@"
}

# SLVT is barred from synthesis and left to timing repair
orfs synth DONT_USE_CELLS="$dont_use *_ASAP7_75t_SL"
orfs "${targets[@]}" DONT_USE_CELLS="$dont_use"
