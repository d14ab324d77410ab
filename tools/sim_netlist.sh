#!/bin/sh
# ----------------------------------------------------------------------
# sim_netlist.sh   Four-state simulation of a netlist bench
# ----------------------------------------------------------------------
# Arguments: FILE_LIST TOP LOG THREADS. Runs in the current folder and
# exits with the simulator's status (1 on $error or a failed assertion).

poppy sim -f "$1" --top "$2" -nospecify --threads "$4" --build-threads "$4" > "$3" 2>&1
