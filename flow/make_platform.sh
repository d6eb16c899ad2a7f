#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the withdrawn 128x64 register file
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: make_platform.sh TARGET_DIR}
withdrawn=fakeregfile_128x64

rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir.partial"

# Views of the withdrawn macro
find "$target_dir.partial" -name "$withdrawn.*" -print -delete

# Any other file that still names it fails the copy, so a stale reference can't slip through
if grep -rlI "$withdrawn" "$target_dir.partial"; then
  echo "make_platform: $withdrawn is still named in the files above" >&2
  exit 1
fi

mv "$target_dir.partial" "$target_dir"
