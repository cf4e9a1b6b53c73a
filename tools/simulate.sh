#!/bin/sh
set -eu
top=$1
files=$2
kind=${3:-rtl}

# A gate netlist runs on the kit's cell models with their specify blocks off, four-state from X.
case $kind in
    rtl) options="" ;;
    netlist) options="-nospecify -notimingchecks" ;;
    *) echo "simulate.sh: the kind is rtl or netlist, not $kind" >&2; exit 2 ;;
esac

exec "${POPPY:-poppy}" sim -f "$files" --top "$top" --seed 1 --threads "${SIMULATION_THREADS:-1}" $options
