#!/usr/bin/env bash
# ===========================================================================
# stamp.sh : stamp rewritten only when its inputs' content changes
# ===========================================================================
# stamp.sh STAMP INPUT...  An input is a file, or =TEXT for a setting. A
# target that depends on the stamp is then made again when a file's content
# or a setting changes, never for a new date alone. A missing file stops
# the build, because its stage could not have read it. A path under the
# checkout is taken relative to it, so that two checkouts sharing one
# build folder agree.
set -euo pipefail

stamp=$1
shift
hash=$(
  for input in "$@"; do
    case $input in
      =*) echo "== setting ${input#=}" ;;
      *)  [ -f "$input" ] || { echo "stamp.sh: missing input $input" >&2; exit 1; }
          echo "== file ${input#"$PWD"/} $(sha256sum < "$input" | cut -c1-64)" ;;
    esac
  done | sha256sum | cut -c1-64
)

mkdir -p "$(dirname "$stamp")"
if [ "$hash" != "$(cat "$stamp" 2>/dev/null)" ]; then
  [ -f "$stamp" ] && echo "stamp.sh: inputs of $(basename "$stamp") changed"
  echo "$hash" > "$stamp"
fi
