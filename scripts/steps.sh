# STEPS
passed=0
failed=0
failures=""

step() {
  name=$1
  shift
  log=$step_dir/$name.log
  start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures="$failures $name"
  fi
  echo "$result $name ($(( $(date +%s) - start )) s)"
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF|selftest|SLICE CHECK|FLOORPLAN|XCHECK|MISS|SCAN|FLAT|CLOCK|CHANNEL|UTILIZATION|IR VIRUS|antenna strict|[0-9]+ passed)" "$log" \
    | sed 's/^/    /' | head -40
  if [ "$result" = FAIL ]; then
    tail -15 "$log" | sed 's/^/    | /'
  fi
}
