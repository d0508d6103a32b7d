#!/bin/sh
# Applies one patch to a copied tree and fails unless every hunk lands exactly where it says
# apply_patch.sh DIR PATCH LOG
set -u
dir=$1
patch_file=$2
log=$3

if [ ! -f "$patch_file" ]; then
    echo "apply_patch: $patch_file is missing"
    exit 1
fi
if ! grep -q '^@@ ' "$patch_file"; then
    echo "apply_patch: $patch_file holds no hunk"
    exit 1
fi

# A hunk that lands at an offset or with fuzz means the patch was made against other sources,
# so it fails here even though patch itself reports success.
patch -p0 --fuzz=0 --batch --forward --no-backup-if-mismatch -d "$dir" -i "$(realpath "$patch_file")" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    cat "$log"
    echo "apply_patch: $patch_file does not apply (exit $status)"
    exit 1
fi
if grep -qiE 'offset|fuzz|reversed|already applied|hunk .* failed' "$log"; then
    cat "$log"
    echo "apply_patch: $patch_file applies only with offsets or fuzz"
    exit 1
fi
echo "apply_patch: $patch_file applied cleanly"
