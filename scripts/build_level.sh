#!/usr/bin/env bash
# ============================================================================
# build_level.sh : one level from RTL to GDS, when its inputs changed
# ============================================================================
# Usage: build_level.sh LEVEL [make variables]. The level is rebuilt from
# synthesis when the hash of its inputs differs from the one stored beside its
# results, whatever the files' dates, and kept otherwise.

set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
shift
case $level in
  cfr_tile) prefix=tile ;;
  cfr_top)  prefix=top ;;
  *)        echo "build_level.sh: unknown level $level" >&2; exit 2 ;;
esac

results=build/orfs/results/asap7/$level/base
stamp=$results/inputs.sha
hash=$(scripts/level_inputs.sh "$level")

if [ -f "$results/6_final.gds" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$hash" ]; then
  echo "$level: inputs unchanged since the last build, results kept"
  exit 0
fi

make "$prefix-clean" "$@"
make "$prefix-place" "$@"
make "$prefix-cts" "$@"
if [ "$level" = cfr_top ]; then
  make top-tile-clocks "$@"
fi
make "$prefix-route" "$@"
if [ "$level" = cfr_top ]; then
  make top-clock-trim "$@"
  make top-clock-offsets "$@"
fi
make "$prefix-final" "$@"
make "$prefix-final-image" "$@"
if [ "$level" = cfr_tile ]; then
  make tile-views ABSTRACT_SOURCE=6_final "$@"
fi
echo "$hash" > "$stamp"
