#!/bin/sh
# Content stamp of a stage's inputs
#
# The stamp is rewritten only when the inputs' contents change, so make reruns a stage on a change of
# content and never on a date alone.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  if [ -f "$file" ]; then
    sha256sum "$file"
  fi
done | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
