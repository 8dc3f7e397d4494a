#!/usr/bin/env bash
# usage: flow/start_tree.sh COMMIT FOLDER
# the committed files of a release, unpacked once into a folder of the build
set -euo pipefail

commit=$1
folder=$2

if [ "$(cat "$folder/.commit" 2>/dev/null)" = "$commit" ]; then
  exit 0
fi
if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  echo "start_tree: commit $commit is not in this clone's history, so the layout it released cannot be rebuilt here." >&2
  echo "start_tree: fetch the whole history (git fetch --unshallow) and run make again." >&2
  exit 1
fi
rm -rf "$folder"
mkdir -p "$folder"
git archive "$commit" | tar -x -C "$folder"
echo "$commit" >"$folder/.commit"
