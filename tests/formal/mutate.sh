#!/bin/sh
# Writes a mutant copy of one RTL file for the formal checks. Each kind makes
# one of the mutants that sign-off draws, or a mutant that a check's bad case
# needs.
set -eu
if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: mutate.sh KIND IN OUT [MODULE]" >&2
  exit 1
fi
kind=$1
in=$2
out=$3
module=${4:-}

case $kind in
  none)
    cp "$in" "$out"
    want=0
    ;;
  station_answer_in_reset)
    # Station 5 holds its answer high while the station is in reset.
    sed "s/^      answer <= 1'b0;/      answer <= LANE == 5;/" "$in" > "$out"
    want=1
    ;;
  station_reset_stuck)
    # Station 13's reset is stuck at 0, so stations 14 and 15 never see the
    # DSP reset.
    sed "s/^    reset <= up_reset;/    reset <= LANE == 13 ? 1'b0 : up_reset;/" "$in" > "$out"
    want=1
    ;;
  endpoint_status_in_reset)
    # The in-reset status of a write's last access is never merged into the
    # status.
    sed "s/^  assign status_after_access = access_in_reset ? merge(status, IN_RESET) : status;/  assign status_after_access = status;/" \
        "$in" > "$out"
    want=1
    ;;
  search_lock_early)
    # The engine's lock flag rises in the first THRESH cycle instead of the
    # last.
    awk '/^          THRESH: begin$/ { thresh = 1 }
         thresh && /^            end else begin$/ { print; print "              bus_lock <= 1'"'"'b1;"; thresh = 0; next }
         { print }' "$in" > "$out"
    want=1
    ;;
  tile_request_in_reset)
    # A tile request registered while the tile is in reset is kept, not
    # dropped.
    sed "s/^      request_valid <= 1'b0;/      request_valid <= reg_req;/" "$in" > "$out"
    want=1
    ;;
  search_bad_reset)
    # count_less_two is out of step with count after a DSP reset.
    sed "0,/count_less_two <= 5'd30;/s//count_less_two <= 5'd31;/" "$in" > "$out"
    want=1
    ;;
  search_fill_start)
    # count_less_two is out of step with count when a lane is selected.
    awk '/count_less_two <= 5.d30;/ { seen++; if (seen == 2) sub(/5.d30/, "5'"'"'d31") }
         { print }' "$in" > "$out"
    want=1
    ;;
  search_energy_start)
    # count_less_two is out of step with count when the energies start.
    awk '/count_less_two <= 5.d30;/ { seen++; if (seen == 4) sub(/5.d30/, "5'"'"'d31") }
         { print }' "$in" > "$out"
    want=1
    ;;
  *)
    echo "mutate.sh: unknown kind $kind" >&2
    exit 1
    ;;
esac

# Exactly the intended lines must differ.
changed=$(diff "$in" "$out" | grep -c '^>' || true)
if [ "$changed" -ne "$want" ]; then
  echo "mutate.sh: $kind changed $changed lines of $in, expected $want" >&2
  exit 1
fi

# With MODULE the copy's module is renamed, for a check that holds the
# original and the mutant side by side.
if [ -n "$module" ]; then
  name=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$out" | head -n 1)
  if [ -z "$name" ]; then
    echo "mutate.sh: no module in $in" >&2
    exit 1
  fi
  sed -i "s/^module $name\\b/module $module/" "$out"
fi
