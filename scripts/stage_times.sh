#!/bin/sh
# Wall time per flow stage
set -u
build=${1:-build}

# Take each log's own elapsed time, or else the time since the log before it
for level in cdep_tile cdep_top; do
  logs=$build/$level/logs/asap7/$level/base
  if [ ! -d "$logs" ]; then
    echo "$level: no logs in $logs" >&2
    continue
  fi
  previous=""
  for log in $(ls -tr "$logs"/*.log); do
    stamp=$(stat -c %Y "$log")
    elapsed=$(grep -h "^Elapsed time:" "$log" | tail -n 1 | sed 's/^Elapsed time: \([0-9:.]*\).*/\1/')
    if [ -z "$elapsed" ] && [ -n "$previous" ]; then
      elapsed=$((stamp - previous))
    fi
    previous=$stamp
    [ -n "$elapsed" ] || continue
    echo "$level $(basename "$log" .log) $elapsed"
  done
done | awk '
  {
    n = split($3, part, ":")
    seconds = 0
    for (i = 1; i <= n; i++) seconds = seconds * 60 + part[i]
    stage = $2
    if (stage ~ /^5_[1-4]/) stage = substr(stage, 1, 3)
    else if (stage ~ /^[1-6]_/) stage = substr(stage, 1, 1)
    else if (stage == "run") stage = "views"
    key = $1 " " stage
    if (!(key in total)) order[++count] = key
    total[key] += seconds
    level[$1] += seconds
  }
  END {
    for (i = 1; i <= count; i++) printf "%-28s %7.1f min\n", order[i], total[order[i]] / 60
    for (name in level) printf "%-28s %7.1f min\n", name " all stages", level[name] / 60
  }'

# Give each sign-off run's span from its folder
for level in cdep_tile cdep_top; do
  folder=$build/signoff/$level
  [ -f "$folder/report.json" ] || { echo "$level sign-off: no report"; continue; }
  first=$(find "$folder" -type f -printf '%T@\n' | sort -n | head -n 1)
  last=$(find "$folder" -type f -printf '%T@\n' | sort -n | tail -n 1)
  awk -v name="$level sign-off" -v first="$first" -v last="$last" 'BEGIN { printf "%-28s %7.1f min\n", name, (last - first) / 60 }'
done
