#!/usr/bin/env bash
# Stage stamps and temporary folders
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/stamps
rm -rf $work
mkdir -p $work/bin $work/kit
calls=$PWD/$work/calls.txt
: > $calls
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Write the stand-in tools
# Each stage below runs through make in a scratch build, with stand-ins for its tools. A call records
# its temporary folder and whether that folder exists, and writes nothing else.
for tool in openroad yosys klayout; do
  printf '#!/bin/bash\nfolder=missing\n[[ -d ${TMPDIR:-/} && ${TMPDIR:-/} != / ]] && folder=present\n' > $work/bin/$tool
  printf 'echo "%s $* TMPDIR=${TMPDIR:-} $folder" >> %s\n' $tool $calls >> $work/bin/$tool
  chmod +x $work/bin/$tool
done

# Stand in for the unzipped kit Liberty
# Each file is newer than the kit's archive, so make leaves it alone.
archives=("$kit"/lib/NLDM/*.lib.gz)
if [[ ! -f ${archives[0]} ]]; then
  echo "stamps_bad: no kit Liberty in $kit/lib/NLDM"
  exit 1
fi
for archive in "${archives[@]}"; do
  : > $work/kit/$(basename "$archive" .gz)
done

# Run make with the stand-ins and print how many tool calls it made: runs ARGUMENT...
runs() {
  local before
  before=$(wc -l < $calls)
  if ! PATH=$PWD/$work/bin:$PATH make --no-print-directory KIT_DIR=$work/kit NUM_THREADS=1 "$@" \
      >> $work/make.log 2>&1; then
    echo "make $* failed" >&2
    tail -5 $work/make.log >&2
    echo failed
    return
  fi
  echo $(( $(wc -l < $calls) - before ))
}

# Write the outputs as the tools would: refresh OUTPUTS
# The file system keeps times in ticks of a few milliseconds, so a later date waits for the next one.
refresh() {
  mkdir -p $(dirname $1 | sort -u)
  touch $1
  sleep 0.05
}

# Check that a goal reruns on content alone: check NAME SESSIONS INPUT OUTPUTS ARGUMENT...
# The first run brings the goal up to date. A second run, and one after a touch of INPUT, must call no
# tool, and one after a change of its content must call SESSIONS tools.
status=0
check() {
  local name=$1 sessions=$2 input=$3 outputs=$4
  shift 4
  local settled touched changed
  if [[ $(runs "$@") == failed ]]; then
    echo "stamps_bad: $name: make failed on the first run"
    return 1
  fi
  refresh "$outputs"
  settled=$(runs "$@")
  touch $input
  touched=$(runs "$@")
  refresh "$outputs"
  echo "# changed" >> $input
  changed=$(runs "$@")
  refresh "$outputs"
  if [[ $settled != 0 || $touched != 0 || $changed != "$sessions" ]]; then
    echo "stamps_bad: $name: $settled tool calls when up to date, $touched after a touch of $(basename $input),\
 $changed after a change of its content, where 0, 0 and $sessions are due"
    return 1
  fi
  echo "stamps_bad: $name: no tool call on a touch of $(basename $input), $changed on a change of its content, as due"
}

# Check a rule that goes by dates, which must fail on the touch alone
# A broken check would pass every stage below, so it must first fail this one.
printf '%s: %s\n\topenroad %s\n' $work/out $work/in $work/in > $work/dates.mk
echo "input" > $work/in
check "date rule" 1 $work/in $work/out -f $work/dates.mk > $work/dates.out
if ! grep -q "1 after a touch of in, 1 after a change" $work/dates.out; then
  cat $work/dates.out
  echo "stamps_bad: the check did not fail a rule that goes by dates on its touch"
  exit 1
fi
echo "stamps_bad: the check failed a rule that goes by dates on its touch, as it must"
: > $calls

# Partition abstract
# Three sessions, one per corner, from the partition's database.
top=$work/picrite
echo "partition database" > $work/partition.odb
abstract_outputs="$top/abstract/picrite_cluster.lef $(for corner in ss tt ff; do
  echo $top/abstract/picrite_cluster_$corner.lib $top/abstract/flow_picrite_cluster_$corner.lib \
    $top/abstract/picrite_cluster_${corner}_insertion.txt; done)"
check "abstract" 3 $work/partition.odb "$abstract_outputs" \
  LEVEL=picrite BUILD=$top PARTITION_DB=$work/partition.odb abstract || status=1

# Rules check of the top
# The partition's settings come from a copy, so that its content can change here.
echo "top database" > $top/6_final.odb
cp flow/settings_picrite_cluster.tcl $work/settings_picrite_cluster.tcl
check "rules, partition settings" 1 $work/settings_picrite_cluster.tcl $top/6_rules.pass \
  LEVEL=picrite BUILD=$top RULES_PARTITION_SETTINGS=$work/settings_picrite_cluster.tcl -o $top/6_final.odb rules \
  || status=1
check "rules, database" 1 $top/6_final.odb $top/6_rules.pass \
  LEVEL=picrite BUILD=$top RULES_PARTITION_SETTINGS=$work/settings_picrite_cluster.tcl -o $top/6_final.odb rules \
  || status=1

# Clock tree of the top
# The stage reads the partition's clock insertion, which the abstract above wrote, by its settings.
echo "top scan database" > $top/4_1_scan.odb
check "cts, partition insertion" 1 $top/abstract/picrite_cluster_ss_insertion.txt $top/4_2_cts.odb \
  LEVEL=picrite BUILD=$top LOG_CHECKED= -o $top/4_1_scan.odb cts || status=1

# ECO of the top, from the router's report
echo "top routed database" > $top/5_route.odb
echo "violations" > $top/5_route_drc.rpt
check "eco, router report" 1 $top/5_route_drc.rpt $top/5_eco.odb \
  LEVEL=picrite BUILD=$top -o $top/5_route.odb eco || status=1

# Stream of the top, from the LEFs that its layer table names
echo "top final DEF" > $top/6_final.def
touch $top/klayout.lyt $top/picrite_cluster_abstract.gds
check "gds, partition LEF" 1 $top/abstract/picrite_cluster.lef $top/6_final.gds \
  LEVEL=picrite BUILD=$top -o $top/6_final.odb -o $top/klayout.lyt -o $top/picrite_cluster_abstract.gds \
  $top/6_final.gds || status=1

# Check that a RULES_ variable from the environment joins the stamp
clock_runs=$(RULES_CLOCK_PORTS=clk runs LEVEL=picrite BUILD=$top \
  RULES_PARTITION_SETTINGS=$work/settings_picrite_cluster.tcl -o $top/6_final.odb rules)
if [[ $clock_runs != 1 ]]; then
  echo "stamps_bad: rules: $clock_runs tool calls with RULES_CLOCK_PORTS set in the environment, where 1 is due"
  status=1
else
  echo "stamps_bad: rules: the check runs again with RULES_CLOCK_PORTS set in the environment, as due"
fi

# Check that every tool call ran in a temporary folder of its own build: own_folders CALLS
own_folders() {
  local strays
  if [[ ! -s $1 ]]; then
    echo "stamps_bad: no tool call recorded in $1"
    return 1
  fi
  strays=$(grep -v -E " TMPDIR=/tmp/picrite-[0-9a-f]{8}/[0-9a-z_]+ present\$" $1)
  if [[ -n $strays ]]; then
    echo "stamps_bad: $(grep -c . <<< "$strays") tool calls ran without a temporary folder of their build, first:\
 $(head -1 <<< "$strays" | cut -c1-160)"
    return 1
  fi
  echo "stamps_bad: all $(grep -c . $1) tool calls ran in a temporary folder of their own build"
}

# Check a call in the shared /tmp, which must fail
echo "yosys -q -c flow/synth.tcl TMPDIR=/tmp present" > $work/shared_calls.txt
if own_folders $work/shared_calls.txt > $work/shared.out; then
  echo "stamps_bad: the folder check passed a call in the shared /tmp"
  exit 1
fi
echo "stamps_bad: the folder check failed a call in the shared /tmp, as it must"

# Synthesis in two builds
# Each run takes a temporary folder of its own build, so the two never share the Liberty cache.
for build in first second; do
  if [[ $(runs LEVEL=picrite_cluster BUILD=$work/$build synth) != 1 ]]; then
    echo "stamps_bad: synthesis in $work/$build did not call yosys once"
    status=1
  fi
done
folders=$(grep '^yosys ' $calls | sed 's/.* TMPDIR=\([^ ]*\) .*/\1/' | sort -u | wc -l)
if [[ $folders != 2 ]]; then
  echo "stamps_bad: two builds' synthesis ran in $folders temporary folders, where 2 are due"
  status=1
else
  echo "stamps_bad: two builds' synthesis ran in a temporary folder each"
fi
own_folders $calls || status=1

exit $status
