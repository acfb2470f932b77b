#!/usr/bin/env bash
# Trace of one port across the pause of the overflow run's underrun check, with the stop,
# the packet boundary the read side met last and what it did at the lowest fill
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=${FILL_TRACE_BENCH:-$root/build/relock/trace/obj/bench}
out=${FILL_TRACE_OUT:-$root/build/fill_trace}
seed=$1
port=$2
from=${3:-4300}
to=${4:-4800}

log="$out/trace_s${seed}_p${port}.log"
"$bench" +test=overflow +seed="$seed" +period_ns=0.67797 +relock_port="$port" \
  +relock_from="$from" +relock_to="$to" > "$log" 2>&1

# Stop: first cycle of the first run of 100 core cycles without payload
stop=$(awk '/^CORE/ { if ($6 == 0) { if (run == 0) first = $2; run++; if (run == 100) { print first; exit } } else run = 0 }' "$log")
echo "seed $seed port $port: payload stops at core cycle $stop"

# Last tx cycles before the read side settles, and the first ones that insert or send Local Fault
awk -v stop="$stop" '/^TX/ && $2 >= stop - 4 && $2 <= stop + 60' "$log" \
  | sed 's/ t [0-9]* tx [0-9]*:/:/; s/flush 0 lock 1 //' \
  | awk '{ print } / ins 1 / || / fault 1 / { shown++ } shown >= 3 { exit }' | tail -16
grep -E '^(ERROR|NOTE core cycle [0-9]+: port '"$port"': [0-9]+ words inserted)' "$log" | grep "port $port" | head -3
