#!/bin/bash
# Shift simulation failing case
set -u
cd "$(dirname "$0")/.."

# Database to test, work folder, and the scan connection to cut
SHIFT_DB=${SHIFT_DB:-build/barwon_bdm/final.odb}
work=build/sims/shift_fail
chain=7
position=100

# Write the netlist and the chain lists from the database
mkdir -p $work
SHIFT_DB=$SHIFT_DB SHIFT_DIR=$work SHIFT_WRITE_ONLY=1 SHIFT_NETLIST= bash scripts/shift_sim.sh > $work/write.log 2>&1
if [ $? -ne 0 ]; then
    tail -3 $work/write.log
    echo "shift_sim_fail: FAIL, no netlist could be written from $SHIFT_DB"
    exit 1
fi

# Cut the scan input of one flop in the middle of the chain in a copy of the netlist
flop=$(awk -v chain=$chain -v position=$position '$1 == chain && $2 == position { print $3 }' $work/chain_order.txt)
if [ -z "$flop" ]; then
    echo "shift_sim_fail: FAIL, chain $chain has no flop $position"
    exit 1
fi
echo "cutting the scan input of $flop, flop $position of chain $chain"
pattern=$(printf '%s' "\\$flop " | sed 's/[][\\.*^$/]/\\&/g')
sed "/^ *[a-z0-9_]* $pattern *(/,/);/ s/\.SCD([^)]*)/.SCD(1'b0)/" $work/barwon_bdm.v > $work/cut.v
changed=$(diff $work/barwon_bdm.v $work/cut.v | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "shift_sim_fail: FAIL, the edit changed $changed lines of the netlist, not one"
    exit 1
fi
diff $work/barwon_bdm.v $work/cut.v

# Run the simulation on the copy, which must fail on that chain alone
SHIFT_DB=$SHIFT_DB SHIFT_DIR=$work SHIFT_NETLIST=$work/cut.v bash scripts/shift_sim.sh > $work/run.log 2>&1
status=$?
grep -E "^chain +[0-9]+ .*(PASS|FAIL)|^chain +[0-9]+:|^SHIFT" $work/run.log
passed=$(grep -c "^chain .*: PASS" $work/run.log)
if [ $status -ne 0 ] && [ "$passed" -eq 11 ] && grep -Eq "^chain +$chain .*: FAIL" $work/run.log; then
    echo "shift_sim_fail: PASS, the simulation caught the cut in chain $chain"
    exit 0
fi
echo "shift_sim_fail: FAIL, the simulation did not single out chain $chain (see $work/run.log)"
exit 1
