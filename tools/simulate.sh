#!/bin/sh
# ============================================================================
# simulate.sh : four-state simulation of a file list
# ============================================================================

# simulate.sh TOP FILE_LIST [rtl | gates | random SEED MODULE]
top=$1
file_list=$2
mode=${3:-rtl}
case $mode in
  rtl)    exec poppy sim -f "$file_list" --top "$top" ;;
  gates)  exec poppy sim -f "$file_list" --top "$top" -nospecify ;;
  random) exec poppy sim -f "$file_list" --top "$top" --two-state=random:"$4" --two-state-module "$5" ;;
  *)      echo "simulate.sh: unknown mode $mode" >&2; exit 2 ;;
esac
