#!/bin/bash
set -uo pipefail
root=$1
line=$2
shift 2

# MUTANT
IFS='|' read -r name file edit <<< "$line"
dir=$root/mutant_$name
rm -rf "$dir"
mkdir -p "$dir/src"
cp "$@" "$dir/src/"
sed -i "$edit" "$dir/src/$(basename "$file")"
if cmp -s "$file" "$dir/src/$(basename "$file")"; then
    echo "mutant $name: the edit did not apply"
    exit 1
fi

# BOUNDED CHECK
(cd "$dir/src" && sby -f -d ../bmc lookahead.sby bmc > ../prove.log 2>&1) || true
if grep -q "DONE (FAIL" "$dir/prove.log" && grep -q "Assert failed" "$dir/prove.log"; then
    echo "mutant $name: rejected"
else
    echo "mutant $name: NOT rejected ($dir/prove.log)"
    exit 1
fi
