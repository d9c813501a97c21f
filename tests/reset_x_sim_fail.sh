#!/bin/bash
# Reset simulation failing case
set -u
cd "$(dirname "$0")/.."

# Netlist to break and work folder
RESET_X_NETLIST=${RESET_X_NETLIST:-build/barwon_bdm/1_synth.v}
work=build/sims/reset_x_fail
mkdir -p $work

# Tie the soft-bit port's reset inactive in a copy of the netlist
# soft_valid and the other registers of the port then keep their unknown power-up state.
[ -f "$RESET_X_NETLIST" ] || { echo "reset_x_sim_fail: FAIL, no netlist at $RESET_X_NETLIST"; exit 1; }
sed "/ u_soft_out (/,/);/ s/\.core_reset([^)]*)/.core_reset(1'b0)/" "$RESET_X_NETLIST" > $work/no_soft_reset.v
changed=$(diff "$RESET_X_NETLIST" $work/no_soft_reset.v | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "reset_x_sim_fail: FAIL, the edit changed $changed lines of the netlist, not one"
    exit 1
fi
diff "$RESET_X_NETLIST" $work/no_soft_reset.v

# Run the simulation on the copy, which must fail on the soft-bit outputs
RESET_X_NETLIST=$work/no_soft_reset.v RESET_X_DB= RESET_X_DIR=$work bash scripts/reset_x_sim.sh > $work/run.log 2>&1
status=$?
grep -E "UNKNOWN|^RESET X" $work/run.log
if [ $status -ne 0 ] && grep -q "^soft_valid .*UNKNOWN" $work/run.log && grep -q "^RESET X FAIL" $work/run.log; then
    echo "reset_x_sim_fail: PASS, the simulation caught the missing reset"
    exit 0
fi
echo "reset_x_sim_fail: FAIL, the simulation did not catch the missing reset (see $work/run.log)"
exit 1
