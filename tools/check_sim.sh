#!/bin/sh
# usage: tools/check_sim.sh LOG FILE_LIST TOP [OPTION...]
# the run of check_sim in checks_sim.mk for scripts, with four threads; make sets CHECK_SIM and CHECK_SIM_TIMEOUT
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 LOG FILE_LIST TOP [OPTION...]" >&2
  exit 2
fi
log=$1
files=$2
top=$3
shift 3

timeout "${CHECK_SIM_TIMEOUT:?}" "${CHECK_SIM:?}" sim -f "$files" --top "$top" --seed 1 --threads 4 --build-threads 4 "$@" \
  > "$log" 2>&1
