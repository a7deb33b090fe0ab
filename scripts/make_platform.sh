#!/usr/bin/env bash
# usage: make_platform.sh SOURCE_PLATFORM TARGET
set -euo pipefail

source_dir=$(realpath "${1:?source platform folder}")
target=${2:?target folder}
withdrawn=fakeram_256x128

# Small files are copied and large ones linked. Every file, copied or linked,
# has had its name and content searched first.
link_above=262144
entries=(config.mk liberty_suppressions.tcl setRC.tcl fastroute.tcl rcx_patterns.rules
         KLayout drc gds lef lib openRoad verilog yoSys)

mentions_withdrawn() {
    local file=$1
    case ${file##*/} in
        *"$withdrawn"*) return 0 ;;
    esac
    case $file in
        *.gz) gzip -dc "$file" | grep -q -a -F "$withdrawn" ;;
        *) grep -q -a -F "$withdrawn" "$file" ;;
    esac
}

[ -f "$source_dir/config.mk" ] || { echo "make_platform: no config.mk in $source_dir" >&2; exit 1; }

mkdir -p "$(dirname "$target")"
staging=$(mktemp -d "$target.new.XXXXXX")
chmod 755 "$staging"
trap 'rm -rf "$staging"' EXIT

# COPY
copied=0
linked=0
dropped=()
for entry in "${entries[@]}"; do
    [ -e "$source_dir/$entry" ] || { echo "make_platform: $source_dir/$entry is missing" >&2; exit 1; }
    while IFS= read -r -d '' file; do
        relative=${file#"$source_dir"/}
        if mentions_withdrawn "$file"; then
            dropped+=("$relative")
            continue
        fi
        mkdir -p "$staging/$(dirname "$relative")"
        if [ "$(stat -L -c %s "$file")" -gt "$link_above" ]; then
            ln -s "$(realpath "$file")" "$staging/$relative"
            linked=$((linked + 1))
        else
            cp -L "$file" "$staging/$relative"
            copied=$((copied + 1))
        fi
    done < <(find -L "$source_dir/$entry" -type f -print0 | sort -z)
done

# VERIFY
leftover=()
while IFS= read -r -d '' file; do
    if mentions_withdrawn "$file"; then
        leftover+=("${file#"$staging"/}")
    fi
done < <(find -L "$staging" -type f -print0)
if [ ${#leftover[@]} -gt 0 ]; then
    echo "make_platform: the copy still holds $withdrawn in: ${leftover[*]}" >&2
    exit 1
fi

for required in config.mk lef/asap7_tech_1x_201209.lef lef/fakeram_256x64.lef \
                lib/NLDM/fakeram_256x64.lib verilog/fakeram_256x64.v; do
    [ -s "$staging/$required" ] || { echo "make_platform: the copy lacks $required" >&2; exit 1; }
done

if [ ${#dropped[@]} -eq 0 ]; then
    echo "make_platform: found no view of $withdrawn in $source_dir to withdraw" >&2
    exit 1
fi

# INSTALL
rm -rf "$target"
mv "$staging" "$target"
trap - EXIT

echo "make_platform: $target from $source_dir"
echo "make_platform: $copied files copied, $linked linked, ${#dropped[@]} withdrawn:"
printf '  %s\n' "${dropped[@]}"
