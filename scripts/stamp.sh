#!/bin/bash
# Content stamp for make
#
# Rewrites STAMP only when the hash of the settings text and of the files'
# contents differs from the one it holds, so targets that depend on it are
# remade on a change of content, never of date alone.
#
# Each --stage SCRIPT adds what scripts/stage_inputs.tcl finds the script to
# read: the scripts it sources, the settings values they name and the files
# those values name. STAMP.inputs keeps the list that was hashed, so two
# stamps can be compared line by line.
#
# usage: stamp.sh STAMP TEXT [--stage SCRIPT]... [FILE...]

set -euo pipefail
stamp=$1
text=$2
shift 2

# Stage scripts
scripts=()
while [[ ${1:-} == --stage ]]; do
  scripts+=("$2")
  shift 2
done
files=("$@")

# Find what the stage scripts read
# A failure of the search stops here, so no stamp rests on part of the inputs.
inputs=
if ((${#scripts[@]})); then
  inputs=$(tclsh "$(dirname "$0")/stage_inputs.tcl" "${scripts[@]}")
  mapfile -t stage_files < <(sed -n 's/^file //p' <<< "$inputs")
  files+=("${stage_files[@]}")
fi

# List the inputs and hash the list
mkdir -p "$(dirname "$stamp")"
{
  printf '%s\n' "$text"
  if [[ -n $inputs ]]; then
    sed -n '/^file /!p' <<< "$inputs"
  fi
  if ((${#files[@]})); then
    sha256sum -- "${files[@]}"
  fi
} > "$stamp.inputs.tmp"
hash=$(sha256sum < "$stamp.inputs.tmp" | cut -d' ' -f1)
mv "$stamp.inputs.tmp" "$stamp.inputs"

# Rewrite the stamp on a change
if [[ -f $stamp && $(<"$stamp") == "$hash" ]]; then
  exit 0
fi
echo "$hash" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
settings=$(grep -c '^setting ' <<< "$inputs" || true)
echo "stamp: $(basename "$stamp") inputs changed (${#files[@]} files, $settings settings)"
