#!/bin/sh
# ----------------------------------------------------------------------------
# job.sh : eqcheck job file of one run
# ----------------------------------------------------------------------------
# Usage: job.sh DESIGN "LIBS" "HOLD" "IGNORE" WALL_S THREADS [HINTS]
# HOLD is a list of PORT=VALUE, IGNORE a list of cell patterns.

set -ef
design=$1
libs=$2
hold=$3
ignore=$4
wall=$5
threads=$6
hints=$7

list() {
  printf '['
  separator=''
  for word in $1; do
    printf "%s'%s'" "$separator" "$word"
    separator=', '
  done
  printf ']'
}

cat "$(dirname "$0")/$design.yaml"
echo
echo "# Run"
echo "liberty_files: $(list "$libs")"
if [ -n "$hold" ]; then
  printf 'constants: {%s}\n' "$(echo $hold | sed 's/ /, /g; s/=/: /g')"
fi
if [ -n "$ignore" ]; then
  echo "ignored_cells: $(list "$ignore")"
fi
if [ -n "$hints" ]; then
  echo "hints: $(list "$hints")"
fi
echo "budget_wall_s: $wall"
echo "threads: $threads"
