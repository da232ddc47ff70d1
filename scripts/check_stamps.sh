#!/usr/bin/env bash
# Check that the stage stamps follow content, not place: a copy of a built folder at another path must find every
# stage's inputs unchanged. With --change-netlist the copy's synthesized netlist gets one added comment line, and
# the floorplan stage must then report changed inputs, so that the check fails.
# Usage: check_stamps.sh BUILD_DIR TOP [--change-netlist]
set -uo pipefail

build=${1:?build folder}
top=${2:?top module}
mode=${3:-}
stages="synth floorplan tapcell pdn scan place cts route eco final"

fail() {
  echo "FAIL stamps: $*"
  echo "check_stamps: FAIL"
  exit 1
}

# Every stamp and stage output must be there
outputs=""
for stage in $stages; do
  test -s "$build/$stage/inputs.sha" || fail "$build/$stage/inputs.sha is missing; build the layout first"
  case $stage in
    synth) output=$stage/$top.v ;;
    final) output=$stage/$top.odb ;;
    *) output=$stage/$stage.odb ;;
  esac
  test -s "$build/$output" || fail "$build/$output is missing; build the layout first"
  outputs="$outputs $output"
done

# Copy the folder by hard links, beside the original
moved="$build-moved-stamps"
rm -rf "$moved"
cp -al "$build" "$moved" || fail "could not copy $build to $moved"
trap 'rm -rf "$moved"' EXIT
if [ "$mode" = "--change-netlist" ]; then
  # A new file in place of the link, so that the original stays as it is
  cp "$build/synth/$top.v" "$moved/synth/$top.v.new" && echo "// changed by check_stamps.sh" >> "$moved/synth/$top.v.new" \
    && mv "$moved/synth/$top.v.new" "$moved/synth/$top.v" || fail "could not change the copy's netlist"
  touch -r "$build/synth/$top.v" "$moved/synth/$top.v"
elif [ -n "$mode" ]; then
  fail "unknown option $mode"
fi

# Recompute every stamp of the copy, without running any stage
targets=""
old=""
for stage in $stages; do
  targets="$targets $moved/$stage/inputs.sha"
done
for output in $outputs; do
  old="$old -o $moved/$output"
done
log=$(make --no-print-directory BUILD="$moved" $targets $old 2>&1)
status=$?
echo "$log"
[ $status -eq 0 ] || fail "make stopped (exit $status) while recomputing the stamps"
for stage in $stages; do
  grep -q "^$stage: running" <<< "$log" && fail "stage $stage ran, which the check must not do"
done
changed=$(grep -E '^[a-z]+: inputs changed$' <<< "$log" | sed 's/: inputs changed//' | tr '\n' ' ')
count=$(wc -w <<< "$stages")
if [ -n "$changed" ]; then
  fail "in a copy of $build at another path, stages report changed inputs: $changed"
fi
echo "PASS stamps: all $count stage stamps unchanged in a copy of $build at another path"
echo "check_stamps: PASS"
