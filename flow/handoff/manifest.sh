#!/bin/bash
# manifest.sh FOLDER TOOLS FILE..: every hand-off file with its SHA-256, and the commit it was built from
set -euo pipefail

folder=$1
tools=$2
shift 2

# Untracked files count as changes, because the RTL lists are taken by wildcard.
# A modified tree names its changed files, such as the figures that a sign-off record run writes.
tree=clean
changes=$(git status --porcelain | cut -c4- | tr '\n' ' ' | sed 's/ $//')
if [ -n "$changes" ]; then
    tree="modified: $changes"
fi

{
    echo "commit $(git rev-parse HEAD)"
    echo "tree $tree"
    echo "tools $tools"
    echo
    for file in "$@"; do
        sum=$(sha256sum "$file" | cut -d' ' -f1)
        echo "$sum  ${file#"$folder"/}"
    done
} > "$folder/MANIFEST.txt.new"
mv "$folder/MANIFEST.txt.new" "$folder/MANIFEST.txt"
echo "manifest: $# files, commit $(git rev-parse --short HEAD), tree $tree"
