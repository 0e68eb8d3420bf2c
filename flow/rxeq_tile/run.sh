#!/usr/bin/env bash
# Lane tile through OpenROAD-flow-scripts, output in build/flow/rxeq_tile
#
#   flow/rxeq_tile/run.sh [TARGET...] [VARIABLE=VALUE...]
#
# The default target is place (synthesis to detailed placement). ORFS keeps
# every stage's database, so a later call restarts from the first stage whose
# inputs changed; clean_floorplan and the like force a stage to run again.
# The target report times the placed tile at SS and draws runs/rxeq_tile_place.png.
# The target eco repairs timing on the routed database (6_final of the base
# variant) and routes the change, as the variant eco; the final report and
# GDS follow. The target views writes the routed tile's LEF, netlist, SPEF
# and Liberty at SS, TT and FF into build/flow/rxeq_tile/views, one openroad
# session a corner, from the variant given (FLOW_VARIANT=eco after an ECO),
# and draws runs/rxeq_tile_route.png.
# The target lkg recovers leakage on the closed tile (6_final of the variant
# eco) by Vt swaps, as the variant lkg, timed on sign-off's parasitics of the
# closed tile (RXEQ_LKG_PARASITICS, default build/signoff/rxeq_tile_closed/
# parasitics); the final report, GDS and the recovered tile's views in
# views_lkg follow. The target handoff writes build/handoff/tile from lkg.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cpus=${RXEQ_CPUS:-0-7}

targets=()
settings=()
report=0
views=0
eco=0
lkg=0
handoff=0
for argument in "$@"; do
  case $argument in
    *=*) settings+=("$argument") ;;
    report) report=1 ;;
    views) views=1 ;;
    eco) eco=1 ;;
    lkg) lkg=1 ;;
    handoff) handoff=1 ;;
    *) targets+=("$argument") ;;
  esac
done
[ ${#targets[@]} -gt 0 ] || [ $report -eq 1 ] || [ $views -eq 1 ] || [ $eco -eq 1 ] ||
  [ $lkg -eq 1 ] || [ $handoff -eq 1 ] || targets=(place)

# The platform sets DONT_USE_CELLS itself, so only make's command line can add
# to it. DFFHQx4 has no scan twin.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

orfs() {
  taskset -c "$cpus" make -C "$flow_home" --no-print-directory \
    DESIGN_CONFIG="$root/flow/rxeq_tile/config.mk" \
    WORK_HOME="$root/build/flow/rxeq_tile" \
    NUM_CORES=8 "${settings[@]}" "$@"
}

if [ ${#targets[@]} -gt 0 ]; then
  orfs "${targets[@]}" DONT_USE_CELLS="$dont_use"
fi

if [ $report -eq 1 ]; then
  orfs run RUN_SCRIPT="$root/flow/scripts/place_report.tcl" RUN_LOG_NAME_STEM=place_report
  results=$(orfs print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p')
  mkdir -p "$root/runs"
  IMAGE_ODB="$results/3_place.odb" IMAGE_PNG="$root/runs/rxeq_tile_place.png" QT_QPA_PLATFORM=offscreen \
    timeout 600 taskset -c "$cpus" openroad -gui -no_splash "$root/flow/scripts/place_image.tcl"
fi

if [ $eco -eq 1 ]; then
  routed=$(orfs print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p')
  patched=$(orfs print-RESULTS_DIR FLOW_VARIANT=eco | sed -n 's/^RESULTS_DIR: //p')
  mkdir -p "$patched"
  for suffix in odb sdc spef; do
    cp "$routed/6_final.$suffix" "$patched/6_0_eco.$suffix"
  done
  orfs run RUN_SCRIPT="$root/flow/scripts/tile_eco.tcl" RUN_LOG_NAME_STEM=6_0_eco FLOW_VARIANT=eco \
    DONT_USE_CELLS="$dont_use"
  orfs do-6_report do-gds FLOW_VARIANT=eco DONT_USE_CELLS="$dont_use"
fi

if [ $views -eq 1 ]; then
  for corner in SS TT FF; do
    VIEW_CORNER=$corner VIEW_DIR="$root/build/flow/rxeq_tile/views" \
      VIEW_SDC="$root/constraints/rxeq_tile_views.sdc" \
      orfs run RUN_SCRIPT="$root/flow/scripts/tile_views.tcl" RUN_LOG_NAME_STEM="views_$corner"
  done
  results=$(orfs print-RESULTS_DIR | sed -n 's/^RESULTS_DIR: //p')
  IMAGE_ODB="$results/6_final.odb" IMAGE_PNG="$root/runs/rxeq_tile_route.png" QT_QPA_PLATFORM=offscreen \
    timeout 600 taskset -c "$cpus" openroad -gui -no_splash "$root/flow/scripts/route_image.tcl"
fi

if [ $lkg -eq 1 ]; then
  closed=$(orfs print-RESULTS_DIR FLOW_VARIANT=eco | sed -n 's/^RESULTS_DIR: //p')
  recovered=$(orfs print-RESULTS_DIR FLOW_VARIANT=lkg | sed -n 's/^RESULTS_DIR: //p')
  work=$(orfs print-WORK_HOME | sed -n 's/^WORK_HOME: //p')
  parasitics=${RXEQ_LKG_PARASITICS:-$root/build/signoff/rxeq_tile_closed/parasitics}

  # Sign-off's parasitics must be of this very database
  digest=$(sha256sum "$closed/6_final.odb" | cut -d' ' -f1)
  if ! python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["inputs"].values(), sep="\n")' \
       "$parasitics/../report.json" 2>/dev/null | grep -qx "$digest"; then
    echo "run.sh: $parasitics is not from a sign-off run on $closed/6_final.odb" >&2
    exit 1
  fi
  mkdir -p "$recovered"
  for suffix in odb sdc; do
    cp "$closed/6_final.$suffix" "$recovered/6_0_lkg.$suffix"
  done
  RXEQ_LKG_PARASITICS=$parasitics orfs run RUN_SCRIPT="$root/flow/scripts/tile_lkg.tcl" \
    RUN_LOG_NAME_STEM=6_0_lkg FLOW_VARIANT=lkg
  orfs do-6_report do-gds FLOW_VARIANT=lkg DONT_USE_CELLS="$dont_use"

  for corner in SS TT FF; do
    VIEW_CORNER=$corner VIEW_DIR="$work/views_lkg" \
      VIEW_SDC="$root/constraints/rxeq_tile_views.sdc" \
      orfs run RUN_SCRIPT="$root/flow/scripts/tile_views.tcl" RUN_LOG_NAME_STEM="views_$corner" FLOW_VARIANT=lkg
  done
fi
