#!/bin/bash
# Base layout RTL
#
# Writes the RTL of a commit into a folder, rewriting a file only when its
# content differs, and prints the files with the packages first.

set -euo pipefail
commit=$1
folder=$2
mkdir -p "$folder"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
git archive "$commit" rtl | tar -x -C "$scratch"
for file in "$scratch"/rtl/*.sv; do
  target=$folder/$(basename "$file")
  cmp -s "$file" "$target" || cp "$file" "$target"
done
for file in "$folder"/*.sv; do
  [ -e "$scratch/rtl/$(basename "$file")" ] || rm "$file"
done
ls "$folder"/*_pkg.sv | sort
ls "$folder"/*.sv | grep -v '_pkg\.sv$' | sort
