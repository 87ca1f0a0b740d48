#!/usr/bin/env bash
# ============================================================================
# level_inputs.sh : content hash of every file a level is built from
# ============================================================================
# Usage: level_inputs.sh LEVEL. Prints one hash. The top's hash takes in the
# tile's, so a changed tile rebuilds the top as well.

set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
case $level in
  cfr_tile) files="rtl/*.sv constraints/cfr_tile.sdc flow/common/* flow/cfr_tile/* flow/cfr_top/replicate.tcl Makefile" ;;
  cfr_top)  files="rtl/*.sv constraints/cfr_top.sdc flow/common/* flow/cfr_top/* Makefile" ;;
  *)        echo "level_inputs.sh: unknown level $level" >&2; exit 2 ;;
esac

{
  sha256sum $files
  if [ "$level" = cfr_top ]; then
    "$0" cfr_tile
  fi
} | sha256sum | cut -d' ' -f1
