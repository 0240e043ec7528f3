#!/bin/sh
# Content-stamped flow stage
#
# stage.sh STAMP OUTPUT COMMAND INPUT...
# Runs COMMAND unless STAMP holds the hash of the INPUT files' contents (and
# of STAGE_SETTINGS) and OUTPUT exists. File dates are never consulted, since
# the checkout is laid anew for every build.

set -e
stamp=$1
output=$2
command=$3
shift 3

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stage: missing input $input" >&2
    exit 1
  fi
done

hash=$( { for input in "$@"; do echo "$input"; sha256sum < "$input"; done; echo "$STAGE_SETTINGS"; } | sha256sum | cut -c1-64)
name=$(basename "$stamp")

if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage: $name up to date"
  exit 0
fi

echo "stage: $name running"
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
sh -c "$command"
if [ ! -e "$output" ]; then
  echo "stage: $name left no $output" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "stage: $name done"
