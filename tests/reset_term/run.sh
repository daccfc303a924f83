#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# --bad runs the check on a copy of the RTL with a patch applied, by default the random-start check's
bad=0
patch_file=tests/random_start/no_reset_term.patch
case "${1:-}" in
  '') ;;
  --bad) bad=1; patch_file=${2:-$patch_file} ;;
  *) echo "usage: $0 [--bad [PATCH]]"; exit 2 ;;
esac

work=${RESET_TERM_WORK:-$(mktemp -d)}
[ -n "${RESET_TERM_WORK:-}" ] || trap 'rm -rf "$work"' EXIT
mkdir -p "$work"
rm -rf "$work/rtl"

options=()
if [ $bad -eq 1 ]; then
  if [ ! -r "$patch_file" ]; then
    echo "RESET TERM FAIL: cannot read the patch $patch_file"
    exit 1
  fi
  cp -r rtl "$work/rtl"
  if ! patch -s -t -N -p1 -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "RESET TERM FAIL: the patch $patch_file does not apply to rtl/"
    exit 1
  fi
  options=(--rtl "$work/rtl" --patch "$patch_file")
fi

timeout 600 python3 tests/reset_term/reset_term.py --work "$work" "${options[@]}"
status=$?
if [ $status -gt 1 ]; then
  echo "RESET TERM FAIL: the check ended with status $status"
  exit 1
fi
exit $status
