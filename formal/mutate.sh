#!/bin/bash
# mutate.sh SOURCE OUTPUT OLD NEW [MODULE]
# Writes SOURCE to OUTPUT with OLD replaced by NEW, and with MODULE renamed to MODULE_mutant when it is given.
# Each text must occur exactly once in SOURCE, so that an edited line stops the run instead of giving a copy that
# is not the intended mutant.
set -eu
source=$1
output=$2
old=$3
new=$4
module=${5:-}

texts=("$old")
if [ -n "$module" ]; then
  texts+=("module $module (")
fi
for text in "${texts[@]}"; do
  found=$(grep -oF -- "$text" "$source" | wc -l)
  if [ "$found" -ne 1 ]; then
    echo "mutate: '$text' occurs $found times in $source, not once" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$output")"
OLD=$old NEW=$new MODULE=$module perl -pe '
  s/\Q$ENV{OLD}\E/$ENV{NEW}/;
  s/^(\s*module\s+)\Q$ENV{MODULE}\E \(/$1$ENV{MODULE}_mutant (/ if length $ENV{MODULE};
' "$source" > "$output"

expected=${#texts[@]}
changed=$(diff "$source" "$output" | grep -c '^>' || true)
if [ "$changed" -ne "$expected" ]; then
  echo "mutate: $output differs from $source in $changed lines, not $expected" >&2
  exit 1
fi
