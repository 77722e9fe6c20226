#!/bin/sh
# =============================================================================
# base_check.sh : hold a base stage's output to release 1.2's by sha256
# =============================================================================
# Usage: flow/base_check.sh FILE
#
# The layout's base is release 1.2 (rtl/ as released), and each base
# stage must give the file that release 1.2's build gave. The sums are in
# flow/release_base.sha256. Prints BASE MATCH or BASE DIFFERS and exits 0 or
# 1; a file without a release sum, or a missing file, is an error (exit 2).
# BASE_CHECK=0 turns the check off, for a layout that is not release 1.2's
# base, and says so.

file=$1
sums=$(dirname "$0")/release_base.sha256

if [ "${BASE_CHECK:-1}" = 0 ]; then
    echo "BASE CHECK OFF $file (BASE_CHECK=0)"
    exit 0
fi
if [ ! -f "$file" ]; then
    echo "BASE CHECK ERROR $file: no such file"
    exit 2
fi
want=$(awk -v f="$file" '$1 !~ /^#/ && $2 == f { print $1 }' "$sums")
if [ -z "$want" ]; then
    echo "BASE CHECK ERROR $file: no release sum in $sums"
    exit 2
fi
have=$(sha256sum "$file" | cut -d' ' -f1)
if [ "$have" = "$want" ]; then
    echo "BASE MATCH $file sha256 $have"
    exit 0
fi
echo "BASE DIFFERS $file sha256 $have, release 1.2 $want"
exit 1
