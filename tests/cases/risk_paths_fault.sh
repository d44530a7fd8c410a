#!/bin/bash
# usage: risk_paths_fault.sh WORK_DIR, with the partition inputs of scripts/risk_paths.tcl set as for a good run
# and RISK_TIMER naming the timer's command line; each case plants one fault and must be refused with its message
set -uo pipefail
work=$1
mkdir -p "$work"
refused=0
cases=0

run_case() {
  local name=$1 expected=$2
  shift 2
  cases=$((cases + 1))
  if env "$@" RISK_OUT="$work/$name" $RISK_TIMER scripts/risk_paths.tcl > "$work/$name.log" 2>&1; then
    echo "risk_faults: $name passed a planted fault"
    return
  fi
  local message
  message=$(grep -m1 -o "$expected" "$work/$name.log")
  if [ -z "$message" ]; then
    echo "risk_faults: $name stopped without the expected message '$expected':"
    grep -E '^(Error|risks)' "$work/$name.log" | tail -3
    return
  fi
  echo "risk_faults: $name refused: $message"
  refused=$((refused + 1))
}

# the partition's parasitics missing
run_case missing_spef "risks: .*absent.spef (RISK_PART_SPEF) is missing" \
  RISK_SESSION=part RISK_CORNER=slow RISK_PART_SPEF="$work/absent.spef"

# a layout without the compare's registers, renamed in the netlist and its parasitics alike
sed 's/win_mask/lost_mask/g' "$RISK_PART_NETLIST" > "$work/renamed.v"
sed 's/win_mask/lost_mask/g' "$RISK_PART_SPEF" > "$work/renamed.spef"
grep -q lost_mask "$work/renamed.v" || { echo "risk_faults: no register found to rename"; exit 1; }
run_case missing_instance "risks: no cells match u_commit.win_mask\*" \
  RISK_SESSION=part RISK_CORNER=slow RISK_PART_NETLIST="$work/renamed.v" RISK_PART_SPEF="$work/renamed.spef"
rm -f "$work/renamed.v" "$work/renamed.spef"

# a session table with a slack that is no number, and one without the crossbar
printf 'layout\tpart\tslow\tpart.v\ncrossbar\tsetup\tslow\tn/a\t1\tstart\tend\n' > "$work/garbled.tsv"
run_case garbled_table "risks: unparsed line in .*garbled.tsv" \
  RISK_SESSION=table RISK_PATHS="$work/garbled.tsv"
printf 'layout\tpart\tslow\tpart.v\ncompare\tsetup\tslow\t12.5\t0\tstart\tend\n' > "$work/short.tsv"
run_case short_table "risks: no setup result for return_u_part0" \
  RISK_SESSION=table RISK_PATHS="$work/short.tsv"

echo "risk_faults: $refused of $cases planted faults refused"
[ "$refused" -eq "$cases" ]
