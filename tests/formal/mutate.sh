#!/bin/sh
# Mutant copy of one RTL file for the formal checks
set -eu

if [ $# -lt 3 ] || [ $# -gt 4 ]; then
  echo "usage: mutate.sh KIND IN OUT [MODULE]" >&2
  exit 1
fi
kind=$1
in=$2
out=$3
module=${4:-}

# Mutants
case $kind in
  none)
    cp "$in" "$out"
    want=0
    ;;
  station_answer_in_reset)
    # Survivor 90, station 5 answer
    sed "s/^      answer <= 1'b0;/      answer <= LANE == 5;/" "$in" > "$out"
    want=1
    ;;
  station_reset_stuck)
    # Survivor 99, station 13 reset
    sed "s/^    reset <= up_reset;/    reset <= LANE == 13 ? 1'b0 : up_reset;/" "$in" > "$out"
    want=1
    ;;
  endpoint_status_in_reset)
    # Survivor 101, endpoint status
    sed "s/^  assign status_after_access = access_in_reset ? merge(status, IN_RESET) : status;/  assign status_after_access = status;/" \
        "$in" > "$out"
    want=1
    ;;
  search_lock_early)
    # Survivor 103, engine lock flag
    awk '/^          THRESH: begin$/ { thresh = 1 }
         thresh && /^            end else begin$/ { print; print "              bus_lock <= 1'"'"'b1;"; thresh = 0; next }
         { print }' "$in" > "$out"
    want=1
    ;;
  tile_request_in_reset)
    # Request kept in reset
    sed "s/^      request_valid <= 1'b0;/      request_valid <= reg_req;/" "$in" > "$out"
    want=1
    ;;
  search_bad_reset)
    # Reset value one off
    sed "0,/count_less_two <= 5'd30;/s//count_less_two <= 5'd31;/" "$in" > "$out"
    want=1
    ;;
  search_fill_start)
    # Survivor 96, count_less_two at fill
    awk '/count_less_two <= 5.d30;/ { seen++; if (seen == 2) sub(/5.d30/, "5'"'"'d31") }
         { print }' "$in" > "$out"
    want=1
    ;;
  search_energy_start)
    # One off at energy start
    awk '/count_less_two <= 5.d30;/ { seen++; if (seen == 4) sub(/5.d30/, "5'"'"'d31") }
         { print }' "$in" > "$out"
    want=1
    ;;
  *)
    echo "mutate.sh: unknown kind $kind" >&2
    exit 1
    ;;
esac

# Changed line count
changed=$(diff "$in" "$out" | grep -c '^>' || true)
if [ "$changed" -ne "$want" ]; then
  echo "mutate.sh: $kind changed $changed lines of $in, expected $want" >&2
  exit 1
fi

# Rename for side-by-side copies
if [ -n "$module" ]; then
  name=$(sed -n 's/^module \([a-z_0-9]*\).*/\1/p' "$out" | head -n 1)
  if [ -z "$name" ]; then
    echo "mutate.sh: no module in $in" >&2
    exit 1
  fi
  sed -i "s/^module $name\\b/module $module/" "$out"
fi
