#!/bin/sh
# Four-state simulation of one top
top=$1
list=$2
shift 2
exec poppy sim -f "$list" --top "$top" -nospecify --threads "${FLOW_THREADS:-1}" "$@"
