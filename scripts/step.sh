#!/usr/bin/env bash
# ===========================================================================
# step.sh : run one build step, logging its time and peak memory
# ===========================================================================
# Usage: step.sh FOLDER NAME COMMAND...
# The step's output goes to FOLDER/NAME.log and a line of FOLDER/steps.txt
# gives its start, end, elapsed minutes, the peak resident memory of its
# largest process and its exit status.
set -uo pipefail
folder=$1
name=$2
shift 2
mkdir -p "$folder"

start=$(date +%s)
echo "step $name: started at $(date -u +%H:%M:%S)"
/usr/bin/time -f "%M" -o "$folder/$name.rss" "$@" > "$folder/$name.log" 2>&1
status=$?
end=$(date +%s)

rss=$(tail -n 1 "$folder/$name.rss" 2>/dev/null)
[[ $rss =~ ^[0-9]+$ ]] || rss=0
awk -v name="$name" -v start="$(date -u -d @"$start" +%H:%M:%S)" -v end="$(date -u -d @"$end" +%H:%M:%S)" \
    -v minutes="$(( end - start ))" -v rss="$rss" -v status=$status \
  'BEGIN { printf "%-20s %s %s %7.1f min %6.1f GB  exit %d\n", name, start, end, minutes / 60, rss / 1048576, status }' \
  >> "$folder/steps.txt"
echo "step $name: exit $status after $(( (end - start) / 60 )) min, log $folder/$name.log"
if [ $status -ne 0 ]; then
  tail -n 20 "$folder/$name.log"
fi
exit $status
