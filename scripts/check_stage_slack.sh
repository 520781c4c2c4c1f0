#!/bin/sh
# -----------------------------------------------------------------------------
# check_stage_slack.sh
# Fail on negative slack in a stage report
# -----------------------------------------------------------------------------
#
# check_stage_slack.sh LEVEL REPORT [PENDING]
# A miss passes only where the pending list has a row stage_slack_LEVEL.

level=$1
report=$2
pending=${3:-signoff/pending}

if [ ! -s "$report" ]; then
    echo "FAIL  $level slack: no report $report"
    exit 1
fi

# Setup at the slow corner and hold at the fast one
summary=$(awk '
    / setup wns / {
        corner = $1
        for (i = 1; i <= NF; i++) {
            if ($i == "wns" && $(i - 1) == "setup") setup = $(i + 1)
            if ($i == "wns" && $(i - 1) == "hold")  hold  = $(i + 1)
        }
        if (corner ~ /^ss_/) { print "setup", corner, setup; found++ }
        if (corner ~ /^ff_/) { print "hold", corner, hold; found++ }
    }
    END { if (found < 2) print "unparsed" }
' "$report")

case "$summary" in
    *unparsed*)
        echo "FAIL  $level slack: no slow and fast corner lines in $report"
        exit 1
        ;;
esac

status=0
echo "$summary" | while read -r kind corner value; do
    case "$value" in
        -*) verdict=FAIL ;;
        *)  verdict=PASS ;;
    esac
    echo "$verdict  $level $kind $corner $value ns"
done | tee /tmp/check_stage_slack.$$

if grep -q '^FAIL' /tmp/check_stage_slack.$$; then
    if [ -f "$pending" ] && grep -q "^stage_slack_$level[[:space:]]" "$pending"; then
        echo "open  $level slack miss is listed in $pending"
    else
        status=1
    fi
fi
rm -f /tmp/check_stage_slack.$$
exit $status
