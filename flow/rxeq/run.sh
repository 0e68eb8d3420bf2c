#!/usr/bin/env bash
# Top through OpenROAD-flow-scripts, output in build/flow/rxeq
#
#   flow/rxeq/run.sh [views] [TARGET...] [VARIABLE=VALUE...]
#
# The top reads the routed tile's hand-off views from
# build/flow/rxeq_tile/views. "views" checks that they are there, or, with
# RXEQ_TILE_ODB naming an unrouted tile database, writes early views from it
# into build/flow/rxeq/tile_views and uses those instead. The default target
# is place (synthesis to detailed placement). RXEQ_TOP_WORK moves the work
# folder, for a trial beside the main run. For example
#
#   flow/rxeq/run.sh views finish
#   flow/rxeq/run.sh eco
#   RXEQ_TILE_ODB=.../3_place.odb flow/rxeq/run.sh views place
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cpus=${RXEQ_CPUS:-8-13}
tile_odb=${RXEQ_TILE_ODB:-}
work=${RXEQ_TOP_WORK:-$root/build/flow/rxeq}
views=${RXEQ_TILE_VIEWS:-$root/build/flow/rxeq_tile/views}
[ -z "$tile_odb" ] || views=${RXEQ_TILE_VIEWS:-$work/tile_views}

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
    [ -n "$tile_odb" ] || continue
    TILE_ODB=$tile_odb ABSTRACT_CORNER=$corner ABSTRACT_DIR=$views \
      PLATFORM_DIR=$flow_home/platforms/asap7 \
      taskset -c "$cpus" openroad -no_init -threads 4 -exit \
      "$root/flow/scripts/top_tile_abstract.tcl"
  done
  for view in rxeq_tile.lef rxeq_tile_SS.lib rxeq_tile_TT.lib rxeq_tile_FF.lib; do
    [ -s "$views/$view" ] || { echo "run.sh: no tile view $views/$view" >&2; exit 1; }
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
    WORK_HOME="$work" \
    RXEQ_TILE_VIEWS="$views" \
    NUM_CORES=6 "${settings[@]}" "$@"
}

# Timing ECO on the routed database, as the variant eco (or RXEQ_ECO_VARIANT):
# rounds of sign-off's extraction and repair until a round starts with
# nothing to repair, or RXEQ_ECO_ROUNDS (3) have run, then the band's rail
# ties, the final report and GDS. RXEQ_ECO_FIRST_ROUND above 1 goes on from
# the database that the round before it left. Sign-off's configuration names the flow's own folder,
# so the ECO runs only there.
if [ "${targets[0]}" = eco ]; then
  variant=${RXEQ_ECO_VARIANT:-eco}
  rounds=${RXEQ_ECO_ROUNDS:-3}
  first=${RXEQ_ECO_FIRST_ROUND:-1}
  [ "$work" = "$root/build/flow/rxeq" ] || { echo "run.sh: the ECO runs in build/flow/rxeq only" >&2; exit 1; }
  routed=$(orfs print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p')
  patched=$(orfs print-RESULTS_DIR FLOW_VARIANT=$variant | sed -n 's/^RESULTS_DIR: //p')
  logs=$(orfs print-LOG_DIR FLOW_VARIANT=$variant | sed -n 's/^LOG_DIR: //p')
  mkdir -p "$patched"
  if [ "$first" -eq 1 ] && [ "$rounds" -ge 1 ]; then
    for suffix in odb sdc; do
      cp "$routed/6_final.$suffix" "$patched/6_0_eco.$suffix"
    done
  fi
  extracted=$root/build/signoff/rxeq_eco_rc
  for round in $(seq "$first" "$rounds"); do
    # A run of some checks only is never signed off, so its status says
    # nothing here. The extracted files must be there.
    rm -rf "$extracted"
    taskset -c "$cpus" signoff run "$root/signoff/rxeq.toml" -D variant=$variant -D stage=6_0_eco \
      --only parasitics --out "$extracted" || true
    for corner in SS FF; do
      [ -s "$extracted/parasitics/$corner.spef" ] || { echo "run.sh: sign-off wrote no $corner parasitics" >&2; exit 1; }
    done
    RXEQ_ECO_SPEF_DIR=$extracted/parasitics orfs run RUN_SCRIPT="$root/flow/scripts/top_eco.tcl" \
      RUN_LOG_NAME_STEM=6_0_eco_$round FLOW_VARIANT=$variant DONT_USE_CELLS="$dont_use"
    if grep -q "^top ECO: 0 cells added or resized" "$logs/6_0_eco_$round.log"; then
      break
    fi
    cp "$patched/6_1_fill.odb" "$patched/6_0_eco.odb"
    cp "$patched/6_1_fill.sdc" "$patched/6_0_eco.sdc"
  done
  # The band's top VDD rail gets M3 ties to the rail below, metal only, on
  # tracks that the routing left free (top_rail_ties.py). RXEQ_ECO_ROUNDS=0
  # runs this and the report on the last round's database alone.
  taskset -c "$cpus" openroad -python -no_init "$root/flow/scripts/top_rail_ties.py" \
    "$patched/6_1_fill.odb" "$patched/6_1_tied.odb" | tee "$logs/6_0_ties.log"
  mv "$patched/6_1_tied.odb" "$patched/6_1_fill.odb"
  orfs do-6_report do-gds FLOW_VARIANT=$variant DONT_USE_CELLS="$dont_use"
  exit 0
fi

# SLVT is barred from synthesis and left to timing repair
orfs synth DONT_USE_CELLS="$dont_use *_ASAP7_75t_SL"
orfs "${targets[@]}" DONT_USE_CELLS="$dont_use"
