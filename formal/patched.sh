#!/bin/bash
# patched.sh PATCH RTL OUTPUT
# Applies PATCH, a patch against rtl/, to copies of the files that it names and writes them to OUTPUT, with each
# module of those files renamed to MODULE_patched, in its declaration and in its instances in the other files. The
# patch must apply without fuzz, so that an edited RTL line stops the run instead of giving a copy that is not the
# intended one.
set -eu
patch_file=$1
rtl=$2
output=$3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mapfile -t files < <(sed -n 's|^+++ b/rtl/\([^[:space:]]*\).*|\1|p' "$patch_file")
if [ ${#files[@]} -eq 0 ]; then
  echo "patched: $patch_file names no file under rtl/" >&2
  exit 1
fi
for file in "${files[@]}"; do
  mkdir -p "$work/rtl/$(dirname "$file")"
  cp "$rtl/$file" "$work/rtl/$file"
done
if ! patch -s -t -N -p1 -F0 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log" >&2
  exit 1
fi

# module names
modules=()
for file in "${files[@]}"; do
  found=$(sed -n 's/^\s*module\s\+\([A-Za-z_][A-Za-z0-9_]*\)\b.*/\1/p' "$work/rtl/$file")
  if [ "$(wc -w <<< "$found")" -ne 1 ]; then
    echo "patched: $file declares '$found', not one module" >&2
    exit 1
  fi
  modules+=("$found")
done

rm -rf "$output"
mkdir -p "$output"
for file in "${files[@]}"; do
  MODULES="${modules[*]}" perl -pe '
    for my $module (split / /, $ENV{MODULES}) {
      s/^(\s*module\s+)\Q$module\E\b/$1${module}_patched/;
      s/^(\s*)\Q$module\E(\s+[A-Za-z_]\w*\s*\()/$1${module}_patched$2/;
    }
  ' "$work/rtl/$file" > "$output/$(basename "$file")"
done

# every module declared once and instantiated where the source does
for module in "${modules[@]}"; do
  declared=$(cat "$output"/*.sv | grep -cE "^\s*module\s+${module}_patched\b" || true)
  before=$(cat "$work"/rtl/*/*.sv | grep -cE "^\s*${module}\s+[A-Za-z_]\w*\s*\(" || true)
  after=$(cat "$output"/*.sv | grep -cE "^\s*${module}_patched\s+[A-Za-z_]\w*\s*\(" || true)
  if [ "$declared" -ne 1 ] || [ "$before" -ne "$after" ]; then
    echo "patched: $module declared $declared times, instances $before before and $after after renaming" >&2
    exit 1
  fi
done
