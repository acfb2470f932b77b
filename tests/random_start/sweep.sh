#!/usr/bin/env bash
# Resets run from a random start over a range of seeds, one line per seed
# Usage: tests/random_start/sweep.sh BENCH FIRST LAST [LOG_DIR]
set -u

bench=$1
first=$2
last=$3
logs=${4:-$(dirname "$bench")/../sweep}
mkdir -p "$logs"

printf '%-5s %-11s %-8s %-23s %-13s %s\n' seed verdict "P T" "ev at edge 3 (sec ded)" "early counts" errors
for seed in $(seq "$first" "$last"); do
  log="$logs/seed$seed.log"
  "$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +test=resets +period_ns=0.67797 +start_port=3 > "$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)

  # port_tx_rst_n and the partition's copy as found at the first tx_clk_3 edge
  start=$(awk '/^RBUF_TX  edge 1 /{for (i = 1; i <= NF; i++) if ($i == "port_tx_rst_n") p = $(i + 1)}
               /^PORT_TX  edge 1 /{for (i = 1; i <= NF; i++) if ($i == "tx_reset_n") t = $(i + 1)}
               END {print p, t}' "$log")

  # events that the first counting edge takes into the Gray counts
  counted=$(awk '/^RBUF_TX  edge 3 /{for (i = 1; i <= NF; i++) {if ($i == "ev_sec") s = $(i + 1); if ($i == "ev_ded") d = $(i + 1)}}
                 END {print s, d}' "$log")

  # counts that reach the station in the first tx cycles
  early=$(awk '/^RBUF_COUNT/ && $8 + 0 >= 1 && $8 + 0 < 40 {s += $10; d += $12} END {printf "%d %d", s, d}' "$log")
  errors=$(grep -c '^ERROR' "$log")
  printf '%-5s %-11s %-8s %-23s %-13s %s\n' "$seed" "${verdict#BENCH }" "$start" "$counted" "$early" "$errors"
done
