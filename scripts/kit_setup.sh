#!/usr/bin/env bash
# ASAP7 run-time kit

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
script="$root/scripts/kit_setup.sh"
source_dir=${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7
kit_dir=${KIT_DIR:-build/kit/asap7}
case $kit_dir in /*) ;; *) kit_dir="$root/$kit_dir" ;; esac

# The memory release withdrew this shape. Every view of it is left out of the copy.
withdrawn=fakeram_256x64

if [ ! -d "$source_dir/lef" ] || [ ! -d "$source_dir/lib" ]; then
  echo "kit: $source_dir is not an ASAP7 platform" >&2
  exit 1
fi

# Key the copy on the platform's content and on this script
key=$(
  {
    (cd "$source_dir" && find . -type f -print0 | sort -z | xargs -0 sha256sum)
    (cd "$source_dir" && find . -type l -printf '%p -> %l\n' | sort)
    sha256sum < "$script"
  } | sha256sum | cut -d' ' -f1
)

if [ -f "$kit_dir/.kit_key" ] && [ "$(cat "$kit_dir/.kit_key")" = "$key" ]; then
  echo "kit: $kit_dir is up to date (key ${key:0:12})"
  exit 0
fi

echo "kit: copying $source_dir to $kit_dir (key ${key:0:12})"
staging="$kit_dir.staging"
rm -rf "$staging"
mkdir -p "$staging"
cp -a "$source_dir/." "$staging/"

# Remove every view of the withdrawn shape
mapfile -t removed < <(cd "$staging" && find . -name "*${withdrawn}*" | sort)
if [ "${#removed[@]}" -eq 0 ]; then
  echo "kit: the platform holds no view of $withdrawn, so nothing is removed"
fi
for view in "${removed[@]}"; do
  echo "kit: removing ${view#./}"
  rm -rf "${staging:?}/$view"
done

# Refuse a copy in which any text file still names the shape
if leftover=$(grep -rlI -e "$withdrawn" "$staging"); then
  echo "kit: files of the copy still name $withdrawn:" >&2
  echo "$leftover" >&2
  rm -rf "$staging"
  exit 1
fi
for view in "${removed[@]}"; do
  echo "${view#./}"
done > "$staging/.withdrawn_views"

rm -rf "$kit_dir"
mv "$staging" "$kit_dir"
echo "$key" > "$kit_dir/.kit_key"
echo "kit: $kit_dir ready, ${#removed[@]} views of $withdrawn removed"
