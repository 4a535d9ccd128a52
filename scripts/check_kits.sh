#!/usr/bin/env bash
# IHP netlists must hold IHP cells and no sky130 cell
status=0
[ $# -gt 0 ] || { echo "FAIL: no netlist given"; exit 1; }
for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
        echo "FAIL $netlist: missing or empty"
        status=1
        continue
    fi
    grep -q 'sg13g2_' "$netlist" || { echo "FAIL $netlist: no IHP cell"; status=1; }
    if grep -q 'sky130_' "$netlist"; then
        echo "FAIL $netlist: holds sky130 cells ($(grep -c 'sky130_' "$netlist") lines)"
        status=1
    fi
done
[ $status -eq 0 ] && echo "kit check passed: $# IHP netlists, no sky130 cell"
exit $status
