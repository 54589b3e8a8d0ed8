#!/usr/bin/env bash
# ============================================================================
# stage_hash.sh    rewrite a stage stamp when its inputs change
# ============================================================================
#
# stage_hash.sh STAMP [-s TEXT]... FILE...
#
# The stamp lists the SHA-256 of every input file and setting text. It is
# written only when that list differs from the one on disk, so make reruns a
# stage on changed content and never on a date alone.

set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 STAMP [-s TEXT]... FILE..." >&2
    exit 2
fi

stamp=$1
shift

# Paths are listed from the checkout's root, so that a stage built in one
# checkout is not built again in another that shares its build folder.
root=$(cd "$(dirname "$0")/.." && pwd -L)
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT

while [ $# -gt 0 ]; do
    if [ "$1" = "-s" ]; then
        printf '%s  setting %s\n' "$(printf '%s' "$2" | sha256sum | cut -c1-64)" "$2" >>"$listing"
        shift 2
    else
        if [ ! -f "$1" ]; then
            echo "stage_hash: missing input $1" >&2
            exit 1
        fi
        printf '%s  %s\n' "$(sha256sum <"$1" | cut -c1-64)" "${1#"$root"/}" >>"$listing"
        shift
    fi
done

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$listing" "$stamp"; then
    exit 0
fi
cp "$listing" "$stamp"
echo "stage_hash: $stamp changed"
