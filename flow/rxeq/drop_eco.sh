#!/usr/bin/env bash
# Release 1.2 of the top: the search engine's mend (eco/rxeq_search_drop.patch)
# added to the release 1.1 top by a functional ECO, as the flow variant drop
#
#   flow/rxeq/drop_eco.sh [synth] [eco]
#
# synth resynthesises the top from the patched copy of the RTL (make drop-rtl)
# with the top's own synthesis settings and tile views (build/drop_synth/rxeq.v,
# which sign-off's equivalence check reads). eco compares its search engine
# with the one the layout was built from (flow/scripts/top_drop_cones.py),
# which gives the registers whose next state changed and the gates of their
# new cones, puts those gates into the routed database of the trunk ECO
# (flow/scripts/top_drop_eco.tcl), repairs the markers that its route left
# beside held wires (flow/scripts/top_drop_repair.tcl), then runs the flow's
# final report and GDS.
# With no argument both run.
#
# RXEQ_CPUS (8-14) pins the run to its cores. The router's thread count is
# fixed at 7, since its result depends on it; the flow's report and GDS take
# RXEQ_THREADS (6). RXEQ_TOP_WORK and RXEQ_TILE_WORK move the flow's folders.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cpus=${RXEQ_CPUS:-8-14}
threads=7
flow_threads=${RXEQ_THREADS:-6}
work=$(realpath -m "${RXEQ_TOP_WORK:-$root/build/flow/rxeq}")
tile_work=$(realpath -m "${RXEQ_TILE_WORK:-$root/build/flow/rxeq_tile}")
released=$work/results/asap7/rxeq/clk
patched=$work/results/asap7/rxeq/drop
logs=$work/logs/asap7/rxeq/drop
synth_work=$root/build/drop_synth
rtl=$root/build/drop_rtl/rtl

steps=("$@")
[ ${#steps[@]} -gt 0 ] || steps=(synth eco)

orfs() {
  MAKEFLAGS= taskset -c "$cpus" make -C "$flow_home" --no-print-directory \
    DESIGN_CONFIG="$root/flow/rxeq/config.mk" "$@"
}

# Same settings as the top's own synthesis (flow/rxeq/run.sh)
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

for step in "${steps[@]}"; do
  case $step in
    synth)
      [ -s "$rtl/rxeq_search.sv" ] || { echo "drop_eco: no $rtl/rxeq_search.sv (make drop-rtl)" >&2; exit 1; }
      grep -q "energy_valid_a <= 1'b0;" "$rtl/rxeq_search.sv" || { echo "drop_eco: $rtl is not the mended copy" >&2; exit 1; }
      rm -rf "$synth_work/work"
      mkdir -p "$synth_work"
      orfs synth WORK_HOME="$synth_work/work" RXEQ_RTL="$rtl" RXEQ_TILE_VIEWS="$tile_work/views" NUM_CORES="$flow_threads" \
        DONT_USE_CELLS="$dont_use *_ASAP7_75t_SL"
      cp "$synth_work/work/results/asap7/rxeq/base/1_2_yosys.v" "$synth_work/rxeq.v"
      ;;
    eco)
      # The trunk ECO leaves its constraints in 6_1_fill.sdc, as the recovered
      # top's 6_final.sdc that it started from, and writes no 6_final.sdc
      for file in "$released/6_final.odb" "$released/6_1_fill.sdc" "$synth_work/rxeq.v" "$work/results/asap7/rxeq/base/1_2_yosys.v" \
        "$tile_work/views_lkg/rxeq_tile.lef" \
        "$tile_work/results/asap7/rxeq_tile/lkg/6_final.gds"; do
        [ -s "$file" ] || { echo "drop_eco: no $file" >&2; exit 1; }
      done
      rm -rf "$patched" "$logs"
      mkdir -p "$patched" "$logs"
      cp "$released/6_final.odb" "$patched/6_0_drop.odb"
      cp "$released/6_1_fill.sdc" "$patched/6_0_drop.sdc"
      plan=$logs/6_0_drop_plan.json
      libs=$flow_home/platforms/asap7/lib/NLDM
      taskset -c "$cpus" python3 "$root/flow/scripts/top_drop_cones.py" \
        "$work/results/asap7/rxeq/base/1_2_yosys.v" "$synth_work/rxeq.v" '\rxeq_search$rxeq.u_search' \
        "$libs"/asap7sc7p5t_*_RVT_SS_*.lib* "$libs"/asap7sc7p5t_*_LVT_SS_*.lib* "$libs"/asap7sc7p5t_*_SLVT_SS_*.lib* \
        > "$plan"
      python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); print("drop_eco: changed registers:", *[r["register"] for r in plan["registers"]]); print("drop_eco:", len(plan["gates"]), "new gates")' "$plan"
      DROP_ECO_THREADS=$threads DROP_ECO_PLAN=$plan orfs run WORK_HOME="$work" RXEQ_TILE_VIEWS="$tile_work/views_lkg" NUM_CORES="$threads" FLOW_VARIANT=drop \
        RUN_SCRIPT="$root/flow/scripts/top_drop_eco.tcl" RUN_LOG_NAME_STEM=6_0_drop
      grep "^drop ECO:" "$logs/6_0_drop.log"
      # Repair rounds: the router's check in a session of its own, then a
      # route of the nets that its markers name, until a check finds none;
      # three routes at most
      for round in 1 2 3 4; do
        list=$logs/6_0_repair_$round.txt
        DROP_ECO_THREADS=$threads DROP_REPAIR_STEP=check DROP_REPAIR_NETS=$list DROP_REPAIR_REFERENCE=$released/6_final.odb \
          orfs run WORK_HOME="$work" RXEQ_TILE_VIEWS="$tile_work/views_lkg" NUM_CORES="$threads" FLOW_VARIANT=drop \
          RUN_SCRIPT="$root/flow/scripts/top_drop_repair.tcl" RUN_LOG_NAME_STEM=6_0_check_$round
        grep "^drop repair:" "$logs/6_0_check_$round.log"
        [ -f "$list" ] || { echo "drop_eco: the check wrote no $list" >&2; exit 1; }
        [ -s "$list" ] || break
        [ "$round" -lt 4 ] || { echo "drop_eco: markers are left after three repair routes" >&2; exit 1; }
        DROP_ECO_THREADS=$threads DROP_REPAIR_STEP=route DROP_REPAIR_NETS=$list DROP_REPAIR_REFERENCE=$released/6_final.odb \
          orfs run WORK_HOME="$work" RXEQ_TILE_VIEWS="$tile_work/views_lkg" NUM_CORES="$threads" FLOW_VARIANT=drop \
          RUN_SCRIPT="$root/flow/scripts/top_drop_repair.tcl" RUN_LOG_NAME_STEM=6_0_route_$round
        grep "^drop repair:" "$logs/6_0_route_$round.log"
      done
      orfs do-6_report do-gds WORK_HOME="$work" RXEQ_TILE_VIEWS="$tile_work/views_lkg" NUM_CORES="$flow_threads" FLOW_VARIANT=drop \
        ADDITIONAL_GDS="$tile_work/results/asap7/rxeq_tile/lkg/6_final.gds"
      ;;
    *)
      echo "drop_eco: steps are synth and eco" >&2
      exit 1
      ;;
  esac
done
