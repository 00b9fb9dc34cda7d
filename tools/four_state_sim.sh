#!/bin/bash
# Four-state simulation hook

# Arguments: file list, extra file, top module, seed, then any plusargs
exec poppy sim -f "$1" "$2" --top "$3" --seed "$4" "${@:5}"
