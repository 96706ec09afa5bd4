#!/usr/bin/env bash
# Stage runner
#   stage.sh NAME "OUTPUTS" "INPUTS" COMMAND...
# The stage runs again when the content of an input or the command changes,
# or when an output is missing; file dates are not used.
set -euo pipefail

name=$1
outputs=$2
inputs=$3
shift 3

stamps=$BUILD_DIR/stamps
logs=$BUILD_DIR/logs
mkdir -p "$stamps" "$logs"

# Hash the inputs' names and content, and the command
checksum=$(
  {
    printf '%s\n' "$*"
    for file in $inputs; do
      if [[ ! -f $file ]]; then
        echo "$name: missing input $file" >&2
        exit 1
      fi
      printf '%s ' "$file"
      sha256sum < "$file"
    done
  } | sha256sum | cut -d' ' -f1
)

up_to_date=1
[[ -f $stamps/$name.sha256 && $(cat "$stamps/$name.sha256") == "$checksum" ]] || up_to_date=0
for file in $outputs; do
  [[ -f $file ]] || up_to_date=0
done
if (( up_to_date )); then
  echo "$name: up to date"
  exit 0
fi

# Report only, with STAGE_DRY_RUN=1
if [[ ${STAGE_DRY_RUN:-0} == 1 ]]; then
  echo "$name: would run"
  exit 0
fi

# Run the stage, keeping its log
rm -f "$stamps/$name.sha256"
echo "$name: running, log in $logs/$name.log"
start=$(date +%s)
if ! "$@" > "$logs/$name.log" 2>&1; then
  tail -n 30 "$logs/$name.log"
  echo "$name: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
if grep -q '^Error: ' "$logs/$name.log"; then
  grep '^Error: ' "$logs/$name.log"
  echo "$name: FAILED"
  exit 1
fi
for file in $outputs; do
  if [[ ! -f $file ]]; then
    echo "$name: FAILED, no output $file"
    exit 1
  fi
done
elapsed=$(( $(date +%s) - start ))
echo "$elapsed" > "$logs/$name.seconds"
echo "$checksum" > "$stamps/$name.sha256"
echo "$name: done in $elapsed s"
