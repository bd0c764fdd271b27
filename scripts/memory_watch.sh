#!/usr/bin/env bash
# ===========================================================================
# memory_watch.sh : sample the machine's memory in use every 30 s
# ===========================================================================
# Usage: memory_watch.sh FILE, ended by a signal. Each line holds the time
# and the memory in use in MB.
while true; do
  echo "$(date -u +%H:%M:%S) $(free -m | awk '/^Mem:/ {print $3}')" >> "$1"
  sleep 30
done
