#!/usr/bin/env bash
# ===========================================================================
# hand_mutants.sh : the bench on each hand mutant of a patched copy
# ===========================================================================
# hand_mutants.sh NAME SOURCE WORK PATCH...  NAME is a sign-off
# configuration whose design description names SOURCE. Each patch is
# applied to its own copy of the patched sources, and sign-off's bench
# check runs on every copy and on one left unmutated. The unmutated copy
# must pass every run, and every mutant must fail one run at least.
set -uo pipefail
cd "$(dirname "$0")/.."

config=$1
source=$2
work=$3
shift 3
cores=${MUTANT_CORES:-4}
label=${config}-mutants
python=${PYTHON:-python3}

if [ $# -eq 0 ]; then
  echo "$label: FAIL, no mutant given"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Failed runs of a sign-off report, or an error for a report without a
# design check that passed or without bench runs
failed_runs() {
  "$python" - "$1" <<'EOF'
import json
import sys

try:
    checks = json.load(open(sys.argv[1]))["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"no report: {error}")
if checks.get("design", {}).get("status") != "pass":
    sys.exit("the design check did not pass")
bench = checks.get("bench", {})
runs = [item for item in bench.get("items", []) if item["name"].startswith("run/")]
if bench.get("status") not in ("pass", "fail") or not runs:
    sys.exit("the bench check did not run")
others = [item["name"] for item in bench["items"] if item not in runs and item["status"] != "pass"]
if others:
    sys.exit("bench items other than runs failed: " + ", ".join(others))
print(len(runs), " ".join(item["name"][4:] for item in runs if item["status"] != "pass"))
EOF
}

status=0
killed=0
for patch_file in unmutated "$@"; do
  name=$(basename "$patch_file" .patch)
  copy=$work/$name
  mkdir -p "$copy"
  cp -r "$source" "$copy/src"
  if [ "$patch_file" != unmutated ] && ! patch -s -d "$copy/src" -p1 --no-backup-if-mismatch < "$patch_file"; then
    echo "$label: $name: FAIL, $patch_file does not apply"
    status=1
    continue
  fi

  # Design description and configuration that name the copy
  design=$(sed -n 's/^design = "\(.*\)"$/\1/p' "signoff/$config.toml")
  if [ -z "$design" ]; then
    echo "$label: FAIL, signoff/$config.toml names no design description"
    exit 1
  fi
  sed "s#\"$source/#\"$copy/src/#g" "$design" > "$copy/design.json"
  sed "s#^design = .*#design = \"$copy/design.json\"#" "signoff/$config.toml" > "$copy/${config}_$name.toml"
  if grep -q "\"$source/" "$copy/design.json" || ! grep -q "^design = \"$copy/design.json\"" "$copy/${config}_$name.toml"; then
    echo "$label: $name: FAIL, the design description still names $source"
    status=1
    continue
  fi

  signoff run "$copy/${config}_$name.toml" --only design,bench -j "$cores" --out "$copy/signoff" \
    > "$copy/signoff.log" 2>&1
  if ! result=$(failed_runs "$copy/signoff/report.json" 2>&1); then
    echo "$label: $name: FAIL, $result (see $copy/signoff.log)"
    status=1
    continue
  fi
  runs=${result%% *}
  failed=${result#* }
  failed=${failed# }

  if [ "$patch_file" = unmutated ]; then
    if [ -n "$failed" ]; then
      echo "$label: unmutated: FAIL, runs failed: $failed"
      status=1
    else
      echo "$label: unmutated: all $runs runs pass"
    fi
  elif [ -n "$failed" ]; then
    echo "$label: $name: killed by ${failed// /, }"
    killed=$((killed + 1))
  else
    echo "$label: $name: SURVIVED, all $runs runs pass"
    status=1
  fi
done

echo "$label: $killed of $# mutants killed"
exit $status
