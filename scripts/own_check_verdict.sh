#!/usr/bin/env bash
# Verdict of one own check of the sign-off: PASS, OPEN or FAIL on the first line of the output,
# and exit 0, 1 (failed) or 2 (open). Arguments: the check's name, its exit status and its log.
# A check that prints keyed items (FAIL NAME.ITEM: ...) is open only when each failing item has
# its own row in signoff/pending; any other failing check is open only under a row of its name.
set -u
name=$1
status=$2
log=$3
pending=${PENDING_FILE:-signoff/pending}

listed_keys() {
    [ -f "$pending" ] || return 0
    awk -v name="$name" '$1 == name || index($1, name ".") == 1 { print $1 }' "$pending"
}

reason_of() {
    awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$pending"
}

if [ ! -f "$log" ]; then
    echo "FAIL $name: no log $log"
    exit 1
fi
failed_keys=$(grep -oE "^FAIL $name\.[a-z_]+:" "$log" | sed -e 's/^FAIL //' -e 's/:$//' | sort -u)
listed=$(listed_keys | sort -u)

if [ "$status" -eq 0 ]; then
    if [ -n "$failed_keys" ]; then
        echo "FAIL $name: exit 0 with failed items: $(echo $failed_keys)"
        exit 1
    fi
    if [ -n "$listed" ]; then
        echo "FAIL $name: passes but is still listed in signoff/pending ($(echo $listed))"
        exit 1
    fi
    echo "PASS $name"
    exit 0
fi

# a failure of the whole check (a corner that did not finish, say) is never open
if grep -qE "^FAIL $name:" "$log"; then
    echo "FAIL $name: $(grep -m 1 -E "^FAIL $name:" "$log" | sed "s/^FAIL $name: //")"
    exit 1
fi

if [ -z "$failed_keys" ]; then
    if [ -n "$(reason_of "$name")" ]; then
        echo "OPEN $name: $(reason_of "$name")"
        exit 2
    fi
    echo "FAIL $name"
    exit 1
fi

verdict=2
unlisted=()
for key in $failed_keys; do
    [ -n "$(reason_of "$key")" ] || unlisted+=("$key")
done
stale=()
for key in $listed; do
    grep -qxF "$key" <<< "$failed_keys" || stale+=("$key")
done
if [ ${#unlisted[@]} -gt 0 ]; then
    echo "FAIL $name: ${unlisted[*]} failed and not listed in signoff/pending"
    verdict=1
fi
if [ ${#stale[@]} -gt 0 ]; then
    echo "FAIL $name: ${stale[*]} passes but is still listed in signoff/pending"
    verdict=1
fi
if [ "$verdict" -eq 2 ]; then
    for key in $failed_keys; do
        echo "OPEN $key: $(reason_of "$key")"
    done
fi
exit "$verdict"
