#!/usr/bin/env bash
# Shrink the flow's routing picture of the final database to a small PNG for the README
# usage: scripts/routed_picture.sh [FLOW_REPORTS] [OUT]
# The flow draws final_routing.webp.png in its final report step; this script only resizes it (ImageMagick).
set -eu -o pipefail
project_root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
reports=${1:-$project_root/build/flow/reports/asap7/tso/base}
out=${2:-$project_root/doc/tso_routed.png}
command -v convert >/dev/null || { echo "routed_picture: ImageMagick's convert is not installed" >&2; exit 1; }
[ -r "$reports/final_routing.webp.png" ] || { echo "routed_picture: no $reports/final_routing.webp.png" >&2; exit 1; }
convert "$reports/final_routing.webp.png" -resize 1000x -colors 128 -strip "$out"
echo "routed_picture: wrote $out from $reports/final_routing.webp.png"
