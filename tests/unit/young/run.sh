#!/bin/sh
# Young chain bars of the reference model, at its default sweep and seed
set -u
export PYTHONDONTWRITEBYTECODE=1
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD_DIR:-$root/build/young}"
mkdir -p "$build" || exit 1

# Run the sweep, the bad second visits and the ring run's young visit on four processes
echo "young: python3 model/young_bars.py --jobs 4, log in $build/bars.log"
if python3 "$root/model/young_bars.py" --jobs 4 > "$build/bars.log" 2>&1; then
  grep -E '^bound:|young chain bars' "$build/bars.log"
  echo "1 passed, 0 failed"
else
  tail -5 "$build/bars.log"
  echo "0 passed, 1 failed"
  exit 1
fi
