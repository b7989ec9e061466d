#!/usr/bin/env bash
# Full sign-off run

cd "$(dirname "$0")/.."
jobs=${SIGNOFF_JOBS:-8}
failed=()

# Run the sign-off command on the routed block
echo "signoff: running signoff run signoff/hoodoo_corr.toml -j $jobs"
if signoff run signoff/hoodoo_corr.toml -j "$jobs" $SIGNOFF_ARGS; then
  echo "signoff: the sign-off command finished without failure"
else
  failed+=(signoff)
fi

# Run the project's own checks, each to the end
for target in check-floorplan check-trunk check-trunk-spacing clock-report check-scan check-xprop check-em \
  check-bridge-race check-lags64; do
  echo "signoff: running make $target"
  if make --no-print-directory "$target"; then
    echo "signoff: $target passed"
  else
    failed+=("$target")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: FAIL in ${failed[*]}"
  exit 1
fi
echo "signoff: PASS"
