#!/bin/bash
# Run one flow stage when the content of its inputs changed
#
# usage: stage.sh STAMP_DIR NAME PREVIOUS "INPUT FILES" "COMMAND"
set -eo pipefail

stamp_dir=$1
name=$2
previous=$3
inputs=$4
command=$5

# Hash the previous stage's stamp, the input files and the stage settings
mkdir -p "$stamp_dir"
hash=$( {
  [ -z "$previous" ] || cat "$stamp_dir/$previous.sha"
  for file in $inputs; do
    echo "$file"
    cat "$file"
  done
  echo "$STAGE_SETTINGS"
} | sha256sum | cut -c1-64 )

# Keep the stage when nothing changed and its output is there
if [ -f "$stamp_dir/$name.sha" ] && [ "$(cat "$stamp_dir/$name.sha")" = "$hash" ] \
    && { [ -z "$STAGE_OUTPUT" ] || [ -f "$STAGE_OUTPUT" ]; }; then
  echo "== $name: inputs unchanged, kept"
  exit 0
fi

# Run it, and stamp it only when it passed
echo "== $name: running"
rm -f "$stamp_dir/$name.sha"
bash -c "$command"
echo "$hash" > "$stamp_dir/$name.sha"
