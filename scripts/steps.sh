# Steps of a scripted run, counted by result

passed=0
failed=0
failures=""

# Run one step and count its result
step() {
    local name=$1
    shift
    echo "=== step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== step $name FAILED in $((SECONDS - start)) s"
    fi
}
