#!/usr/bin/env bash
# Usage: stage_hash.sh [-o HASH_FILE] STAGE VARS_SH PROJECT_DIR [-x IGNORED]... [FILE...]
# Hash of what one ORFS stage reads: the variables of that stage, the content of
# every project file that they name except the ignored ones, and the files given.
# With -o the hash replaces HASH_FILE only when it differs, by a rename, so that
# two makes on one build folder never leave a mixed or missing hash.
set -euo pipefail
output=""
if [ "${1:-}" = "-o" ]; then
  output=$2
  shift 2
fi
stage=$1
vars=$2
project=$3
shift 3
ignored=" "
while [ "${1:-}" = "-x" ]; do
  ignored="$ignored$2 "
  shift 2
done

# RESULTS_V and its kin list whatever ORFS finds in its results folder, so they
# change as stages finish, and OPENROAD_ARGS carries the thread
# count, which the Makefile fixes per stage. These are left out, as are the
# files in ORFS's own work folder (clock_period.txt comes and goes with
# synthesis).
others=$("$FLOW_HOME/scripts/non_stage_variables.py" "$stage" | paste -sd'|')
settings=$(grep -vE "^export (${others}|FLOW_HOME|RESULTS_V|RESULTS_DEF|RESULTS_GDS|RESULTS_OAS|OPENROAD_ARGS)=" "$vars" | sort)

hash=$({
  echo "$settings"
  for token in $(echo "$settings" | sed -e 's/^export [A-Za-z0-9_]*=//' -e 's/"//g'); do
    case $token in
      */orfs/*) ;;
      "$project"/*)
        if [ -f "$token" ] && [[ $ignored != *" $token "* ]]; then sha256sum "$token"; fi ;;
    esac
  done
  # A netlist counts without its attributes, which carry RTL line numbers.
  for file in "$@"; do
    case $file in
      *.v) sed -e 's/(\*[^*]*\*)//g' "$file" | sha256sum ;;
      *) sha256sum "$file" ;;
    esac
  done
} | sha256sum | cut -d' ' -f1)

if [ -z "$output" ]; then
  echo "$hash"
elif [ "$(cat "$output" 2>/dev/null)" != "$hash" ]; then
  temporary=$(mktemp "$output.XXXXXX")
  echo "$hash" > "$temporary"
  mv -f "$temporary" "$output"
fi
