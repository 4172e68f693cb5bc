#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

[ $# -ge 2 ] || { echo "usage: release.sh COMMIT DIR [MAKE ARGUMENT ...]" >&2; exit 2; }
commit=$1
dir=$2
shift 2
THREADS="${THREADS:-4}"

command -v git > /dev/null || { echo "release.sh: git is not installed, so $commit can't be exported" >&2; exit 1; }
git rev-parse --quiet --verify "$commit^{commit}" > /dev/null ||
  { echo "release.sh: this repository has no commit $commit" >&2; exit 1; }

# EXPORT
# A changed commit replaces the tree but keeps its build folder, whose stages run again where their inputs differ.
if [ "$(cat "$dir/.commit" 2> /dev/null)" != "$commit" ]; then
  mkdir -p "$dir"
  find "$dir" -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
  git archive --format=tar "$commit" | tar -x -C "$dir"
  mkdir -p "$dir/build"
  echo "$commit" > "$dir/.commit"
  echo "release.sh: $commit exported to $dir"
fi

# MAKE
# The release's make must not inherit this make's command-line variables, such as BUILD or FACE_DIR. It runs in the
# physical folder, because the equivalence check refuses paths through a link and build/ may be one.
[ $# -gt 0 ] || exit 0
unset MAKEFLAGS MFLAGS MAKEOVERRIDES
cd -P "$dir"
make "$@" THREADS="$THREADS"
