#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# source_times.sh : date unchanged sources by their last commit
# ---------------------------------------------------------------------------
# A fresh checkout gives every file the time of the checkout, which would make
# the flow redo every stage whose results are kept under build/. Each tracked
# file that matches HEAD gets the time of the last commit that changed it, so
# a stage is redone only when the content of one of its inputs has changed.
# Files with uncommitted changes keep their own time.
set -euo pipefail
cd "$(git rev-parse --show-toplevel)"

changed=$(git status --porcelain --untracked-files=no | cut -c4-)

git ls-files rtl flow constraints scripts design.json | while read -r path; do
  if grep -qxF "$path" <<< "$changed"; then
    continue
  fi
  stamp=$(git log -1 --format=%ct -- "$path")
  [ -n "$stamp" ] && touch -m -d "@$stamp" "$path"
done
