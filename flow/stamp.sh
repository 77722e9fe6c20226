#!/bin/sh
# =============================================================================
# stamp.sh : content checksum that changes only when its inputs change
# =============================================================================

stamp=$1
shift
# An input that cannot be read (a database not built yet) must not give a
# stamp: the stamp would then change once it is built, and the stage would
# run again after its output had been used
for input in "$@"; do
    test -r "$input" || { echo "stamp.sh: cannot read $input for $stamp" >&2; exit 1; }
done
mkdir -p "$(dirname "$stamp")"
cat "$@" | md5sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
