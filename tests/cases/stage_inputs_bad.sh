#!/usr/bin/env bash
# Stage inputs on bad stage scripts
# Each script below must fail scripts/stage_inputs.tcl and leave no stamp; a
# pass on any of them is a failure here. The last reads a file by a name built
# on the partition's abstract folder, which no stamp would hold. A real stage
# script must pass first, so that a broken tool cannot fail every case for the
# wrong reason, and a script that reaches a variable by a computed name must
# count every setting.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/stage_inputs
rm -rf $work
mkdir -p $work
export LEVEL=picrite_cluster BUILD_DIR=build/picrite_cluster
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} KIT_DIR=${KIT_DIR:-build/kit}

# Write the bad scripts
printf 'source flow/kit.tcl\nsource flow/no_such_script.tcl\n' > $work/missing.tcl
printf 'source flow/kit.tcl\nsource [file join flow rules.tcl]\n' > $work/computed.tcl
printf 'source flow/kit.tcl\nsource $rules_script\n' > $work/variable.tcl
printf 'source flow/kit.tcl\nsource flow/settings_$::env(NO_SUCH_LEVEL).tcl\n' > $work/unset.tcl
printf 'source flow/kit.tcl\nif {1} { source %s/nested_missing.tcl }\n' $work > $work/nested.tcl
printf 'set broken [\n' > $work/settings_broken.tcl
printf 'source flow/kit.tcl\nsource %s/settings_broken.tcl\n' $work > $work/settings.tcl
printf 'source flow/kit.tcl\nsource flow/settings_picrite.tcl\nset input [open [file join $partition_dir %s]]\n' \
  picrite_cluster_ss_insertion.txt > $work/folder.tcl

status=0

# Check a real stage first
if ! tclsh scripts/stage_inputs.tcl flow/cts.tcl > $work/good.out 2> $work/good.err \
    || ! grep -q '^file flow/rules.tcl$' $work/good.out || ! grep -q '^setting padded_pin_count ' $work/good.out; then
  echo "stage_inputs_bad: flow/cts.tcl did not list its inputs"
  cat $work/good.err
  exit 1
fi
echo "stage_inputs_bad: flow/cts.tcl lists $(grep -c '^file ' $work/good.out) files and $(grep -c '^setting ' $work/good.out) settings"

# Check that a computed variable name counts every setting
printf 'source flow/kit.tcl\nsource flow/settings_$::env(LEVEL).tcl\nupvar 1 $name value\n' > $work/dynamic.tcl
if ! tclsh scripts/stage_inputs.tcl $work/dynamic.tcl > $work/dynamic.out 2> $work/dynamic.err \
    || ! grep -q '^dynamic ' $work/dynamic.out || ! grep -q '^setting place_density ' $work/dynamic.out; then
  echo "stage_inputs_bad: dynamic.tcl, which reaches a variable by a computed name, did not count every setting"
  status=1
else
  echo "stage_inputs_bad: dynamic.tcl counts all $(grep -c '^setting ' $work/dynamic.out) settings, as it must"
fi

# Check each bad script, alone and through a stamp
for case in missing computed variable unset nested settings folder; do
  if tclsh scripts/stage_inputs.tcl $work/$case.tcl > $work/$case.out 2> $work/$case.err; then
    echo "stage_inputs_bad: $case.tcl passed"
    status=1
  elif [[ ! -s $work/$case.err ]]; then
    echo "stage_inputs_bad: $case.tcl failed without a message"
    status=1
  elif scripts/stamp.sh $work/stamps/$case "text" --stage $work/$case.tcl > /dev/null 2>&1 || [[ -f $work/stamps/$case ]]; then
    echo "stage_inputs_bad: the stamp of $case.tcl was written"
    status=1
  else
    echo "stage_inputs_bad: $case.tcl failed, as it must: $(head -1 $work/$case.err)"
  fi
done
exit $status
