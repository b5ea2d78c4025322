#!/bin/sh
# Usage: flow/stamp.sh STAMP_FILE [FILE | =TEXT]...
# Rewrites STAMP_FILE only when the content of its inputs changes, so make can judge stages
# by content and not by the dates of a fresh checkout.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
    case $input in
        =*) printf '%s\n' "${input#=}" ;;
        *) [ -f "$input" ] || { echo "stamp: missing input $input" >&2; exit 1; }
           sha256sum "$input" ;;
    esac
done > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then rm -f "$stamp.new"; else mv "$stamp.new" "$stamp"; fi
