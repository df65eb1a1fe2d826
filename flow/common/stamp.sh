#!/bin/sh
# ============================================================================
# stamp.sh : rewrite a stage key only when its inputs' content changes
# ============================================================================

key=$1
shift

# A missing input fails the stage rather than hashing nothing
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file for $key" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$key")"
sha256sum "$@" > "$key.new" || exit 1

if cmp -s "$key.new" "$key"; then
    rm -f "$key.new"
else
    mv "$key.new" "$key"
fi
