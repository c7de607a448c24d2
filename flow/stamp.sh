#!/bin/bash
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$({ printf '%s\n' "${STAMP_SETTINGS:-}"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
    echo "$digest" > "$stamp"
fi
