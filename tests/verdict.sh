# ----------------------------------------------------------------------------
# verdict.sh  Pass and fail counting shared by the fault tests
# ----------------------------------------------------------------------------
passed=0
failed=0

verdict() {
    local ok=$1 name=$2 detail=$3
    if [ "$ok" = 1 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  $detail"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $detail"
    fi
}
