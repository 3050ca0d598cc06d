#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# setup_kit.sh  Run-time copy of the IHP SRAM views
# ----------------------------------------------------------------------------
set -euo pipefail

dest=${1:-build/kit}
source_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
withdrawn=RM_IHPSG13_2P_512x32
views="lef lib gds verilog cdl"

[ -d "$source_dir" ] || { echo "setup_kit: no SRAM library at $source_dir" >&2; exit 1; }

# Selected views
list=$(mktemp)
trap 'rm -f "$list"' EXIT
for view in $views; do
    [ -d "$source_dir/$view" ] || { echo "setup_kit: view $view is missing in $source_dir" >&2; exit 1; }
    find "$source_dir/$view" -maxdepth 1 -type f ! -name "${withdrawn}*" -printf "$view/%f\n"
done | LC_ALL=C sort > "$list"

# Content key
key=$( { sha256sum "$0" | cut -d' ' -f1
         cd "$source_dir" && xargs -d '\n' sha256sum < "$list"; } | sha256sum | cut -d' ' -f1 )

if [ -f "$dest/sram/.key" ] && [ "$(cat "$dest/sram/.key")" = "$key" ] \
   && [ -z "$(find "$dest/sram" -name "${withdrawn}*" -print -quit)" ]; then
    echo "setup_kit: $dest/sram is up to date ($(wc -l < "$list") files)"
    exit 0
fi

# Fresh copy
mkdir -p "$dest"
rm -rf "$dest/sram.new"
mkdir -p "$dest/sram.new"
(cd "$source_dir" && rsync -a --files-from="$list" ./ "$(cd "$OLDPWD" && cd "$dest/sram.new" && pwd)/")
chmod -R u+w "$dest/sram.new"

if [ -n "$(find "$dest/sram.new" -name "${withdrawn}*" -print -quit)" ]; then
    echo "setup_kit: the withdrawn macro $withdrawn reached the copy" >&2
    exit 1
fi
for view in $views; do
    [ -n "$(ls "$dest/sram.new/$view")" ] || { echo "setup_kit: view $view came out empty" >&2; exit 1; }
done

echo "$key" > "$dest/sram.new/.key"
rm -rf "$dest/sram"
mv "$dest/sram.new" "$dest/sram"
echo "setup_kit: copied $(wc -l < "$list") SRAM views to $dest/sram without ${withdrawn}*"
