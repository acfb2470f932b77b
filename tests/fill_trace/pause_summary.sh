#!/usr/bin/env bash
# One line per seed and port: the stop, then the first tx cycle that inserts or sends Local
# Fault, with the fill and packet state the read side had there
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FILL_TRACE_OUT:-$root/build/fill_trace}

for item in "$@"; do
  seed=${item%%:*}
  port=${item#*:}
  FILL_TRACE_OUT=$out "$root/tests/fill_trace/pause_trace.sh" "$seed" "$port" > /dev/null
  log="$out/trace_s${seed}_p${port}.log"
  stop=$(awk '/^CORE/ { if ($6 == 0) { if (run == 0) first = $2; run++; if (run == 100) { print first; exit } } else run = 0 }' "$log")
  awk -v seed="$seed" -v port="$port" -v stop="${stop:-0}" '
    /^TX/ && stop > 0 && $2 >= stop && !done && !(/ ins 1 / || / hfault 1 / || / fault 1 /) {
      match($0, /inside [01]+/); before = substr($0, RSTART + 7, RLENGTH - 7)
    }
    /^TX/ && stop > 0 && $2 >= stop && !done && (/ ins 1 / || / hfault 1 / || / fault 1 /) {
      match($0, /rd_fill [0-9]+/); fill = substr($0, RSTART + 8, RLENGTH - 8)
      match($0, /inpkt [01]/); inpkt = substr($0, RSTART + 6, 1)
      match($0, /inside [01]+/); inside = substr($0, RSTART + 7, RLENGTH - 7)
      kind = (/ ins 1 /) ? "insert" : "Local Fault"
      printf "seed %2d port %d: stop %d, first %s at %d (%d cycles on), rd_fill %s, in packet %s, split word %s", seed, port, stop, kind, $2, $2 - stop, fill, inpkt, before
      done = 1
    }
    /^TX/ && done && / ev_underrun 1 / && !ev { ev = $2 }
    END { printf ", ev_underrun %s\n", ev ? "at " ev : "none" }' "$log"
done
