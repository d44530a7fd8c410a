#!/bin/bash
# usage: flat_faults.sh WORK_DIR, with the inputs of scripts/flat_timing.tcl set as for a good run and
# FLAT_TIMER naming the timer's command line; each case plants one fault and must be refused with its message
set -uo pipefail
work=$1
mkdir -p "$work"
part_spef=$(echo "$FLAT_PART_SPEF" | awk '{print $1}')
refused=0
cases=0

run_case() {
  local name=$1 expected=$2
  shift 2
  cases=$((cases + 1))
  if env "$@" FLAT_OUT="$work/$name" $FLAT_TIMER scripts/flat_timing.tcl > "$work/$name.log" 2>&1; then
    echo "flat_faults: $name passed a planted fault"
    return
  fi
  local message
  message=$(grep -m1 -o "$expected" "$work/$name.log")
  if [ -z "$message" ]; then
    echo "flat_faults: $name stopped without the expected message '$expected':"
    grep -E '^(Error|flat)' "$work/$name.log" | tail -3
    return
  fi
  echo "flat_faults: $name refused: $message"
  refused=$((refused + 1))
}

# the third partition's parasitics missing
run_case missing_spef "flat: .*absent.spef (FLAT_PART_SPEF) is missing" \
  FLAT_PART_SPEF="$part_spef $part_spef $work/absent.spef $part_spef"

# one cell of the top that no library holds
awk '!done && /^ [A-Za-z0-9]+_ASAP7_75t_(R|L|SL) [^ ]+ \(\./ && !/^ (FILLER|DECAP|TAPCELL)/ {
       sub(/_ASAP7_75t_(R|L|SL) /, "_ASAP7_75t_UNKNOWN "); done = 1 } { print }' "$FLAT_TOP_NETLIST" > "$work/unlinked.v"
grep -q '_ASAP7_75t_UNKNOWN ' "$work/unlinked.v" || { echo "flat_faults: no cell found to rename"; exit 1; }
run_case unlinked "flat: 1 cells have no liberty" FLAT_TOP_NETLIST="$work/unlinked.v"

# the third partition's parasitics cut ahead of their last 50 nets
nets=$(grep -c '^\*D_NET' "$part_spef")
awk -v keep=$((nets - 50)) '/^\*D_NET/ { count++ } count > keep { exit } { print }' "$part_spef" > "$work/truncated.spef"
run_case truncated_spef "flat: more than [0-9]* drivers with a load lack parasitics" \
  FLAT_PART_SPEF="$part_spef $part_spef $work/truncated.spef $part_spef"

# one line of the third partition's parasitics that the reader can't parse
middle=$(grep -n '^\*RES' "$part_spef" | awk -v n=$((nets / 2)) 'NR == n {print $1 + 0}')
sed "$((middle + 1))s/.*/1 broken line/" "$part_spef" > "$work/garbled.spef"
run_case garbled_spef "flat: reading .*garbled.spef for u_part2.*" \
  FLAT_PART_SPEF="$part_spef $part_spef $work/garbled.spef $part_spef"

# in functional mode, an inverter in place of the buffer behind the partition's first scan input
sed -E '/\.A\(scan_in\[0\]\)/ s/^ BUF[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) / INVx2_ASAP7_75t_\1 /' "$FLAT_PART_NETLIST" > "$work/scan_head.v"
cmp -s "$FLAT_PART_NETLIST" "$work/scan_head.v" && { echo "flat_faults: no buffer found behind scan_in[0]"; exit 1; }
run_case scan_head "flat: u_part0/\S* behind u_part0/scan_in\[0\] is neither a buffer nor a scan data pin" \
  FLAT_PART_NETLIST="$work/scan_head.v"

echo "flat_faults: $refused of $cases planted faults refused"
[ "$refused" -eq "$cases" ]
