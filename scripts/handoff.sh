#!/usr/bin/env bash
# Hand-off views of each level from its final layout, checked against that layout
#   handoff.sh LEVEL ...
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
handoff=${HANDOFF_DIR:-$build/handoff}
constraints=${CONSTRAINTS_DIR:-constraints}
python=${PYTHON_EXE:-python3}
corners="slow typical fast"
modes="func shift"
failed=0

miss() {
    echo "handoff: $level: $*"
    level_failed=1
}

need() {
    for file in "$@"; do
        [ -s "$file" ] || miss "$file is missing or empty"
    done
}

placed() {
    awk -v pattern="$2" '/^COMPONENTS /{ inside = 1; next } /^END COMPONENTS/{ exit }
        inside && $1 == "-" && $3 ~ pattern { count++ } END { print count + 0 }' "$1"
}

take() {
    cp "$1" "$2" && [ -s "$2" ] || miss "$2 could not be written"
}

# Manifest row: file, view, corner or mode, command, and the file's sha256
row() {
    echo "   * - \`\`$1\`\`"
    printf '     - %s\n' "$2" "$3" "$4"
    echo "     - \`\`$(sha256sum "$out/$1" | cut -c1-64)\`\`"
}

# The constraints of a mode with the shared file of its level written in place of its source line
mode_sdc() {
    awk -v folder="$constraints" '
        /^source \[file join \[file dirname \[info script\]\] [^ ]+\]$/ {
            shared = $NF
            sub(/\]$/, "", shared)
            print "# " shared
            while ((getline line < (folder "/" shared)) > 0) print line
            close(folder "/" shared)
            next
        }
        { print }' "$1"
}

for level in "$@"; do
    level_failed=0
    source=$build/$level
    abstract=$source/abstract
    out=$handoff/$level
    rm -rf -- "${handoff:?}/${level:?}"
    echo "handoff: $level from $source"

    # Inputs
    need "$source"/final.{gds,def,v,sdc} "$abstract/$level.lef"
    for corner in $corners; do
        need "$abstract/${level}_$corner.lib" "$abstract/$corner.spef"
    done
    need "$constraints/$level.sdc"
    for mode in $modes; do
        need "$constraints/$level.$mode.sdc"
    done
    origin=$(cat "$abstract/source.txt" 2>/dev/null)
    [ "$origin" = "$level: abstract from final.odb" ] \
        || miss "abstract not taken from final.odb (${origin:-no $abstract/source.txt})"
    if [ $level_failed -ne 0 ]; then
        failed=1
        continue
    fi

    # GDS: every placed cell and macro, each with its own layout
    macros=HANDOFF_MACROS_$level
    # shellcheck disable=SC2086
    "$python" scripts/check_gds_cells.py "$source/final.gds" "$source/final.def" ${!macros:-} \
        || miss "final.gds fails its cell check"

    # LEF against GDS and DEF
    "$python" scripts/check_abstract.py "$abstract/$level.lef" "$source/final.gds" "$source/final.def" \
        || miss "$level.lef fails its check against the layout"

    # Netlist: antenna diodes in, supply-only cells out
    diodes=$(grep -cE '^ *[a-z0-9_]+__diode_[0-9]+ ' "$source/final.v")
    placed_diodes=$(placed "$source/final.def" '__diode_')
    supply_only=$(grep -cE '^ *[a-z0-9_]+__(fill|decap|tapvpwrvgnd)_[0-9]+ ' "$source/final.v")
    echo "handoff: $level: final.v has $diodes of the $placed_diodes placed diodes" \
        "and $supply_only fill, decap or tap cells"
    [ "$diodes" -gt 0 ] || miss "final.v has no antenna diode"
    [ "$diodes" -eq "$placed_diodes" ] || miss "final.v has $diodes diodes, final.def places $placed_diodes"
    [ "$supply_only" -eq 0 ] || miss "final.v has $supply_only fill, decap or tap cells"

    if [ $level_failed -ne 0 ]; then
        echo "handoff: $level: FAIL, nothing written to $out"
        failed=1
        continue
    fi

    # Views
    mkdir -p "$out"
    take "$source/final.gds" "$out/$level.gds"
    take "$abstract/$level.lef" "$out/$level.lef"
    take "$source/final.v" "$out/$level.v"
    for corner in $corners; do
        take "$abstract/${level}_$corner.lib" "$out/${level}_$corner.lib"
        take "$abstract/$corner.spef" "$out/${level}_$corner.spef"
    done
    for mode in $modes; do
        mode_sdc "$constraints/$level.$mode.sdc" > "$out/$level.$mode.sdc"
        grep -q '^create_clock' "$out/$level.$mode.sdc" || miss "$level.$mode.sdc defines no clock"
    done
    take "$source/final.sdc" "$out/$level.flow.sdc"

    # Manifest
    commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
    [ -z "$(git status --porcelain -- rtl constraints flow 2>/dev/null)" ] || commit="$commit with local changes"
    title="Hand-off views of $level"
    {
        echo "$title"
        echo "${title//?/=}"
        echo
        echo "Written by \`\`make handoff\`\` at commit $commit from the layout in \`\`$source\`\`."
        echo
        echo ".. list-table::"
        echo "   :header-rows: 1"
        echo
        echo "   * - file"
        printf '     - %s\n' view "corner or mode" "made by" sha256
        row "$level.gds" layout all "\`\`make LEVEL=$level final\`\`"
        row "$level.lef" abstract all "\`\`make LEVEL=$level abstract\`\`, slow session"
        for view in lib spef; do
            for corner in $corners; do
                corner_var=HANDOFF_CORNER_$corner
                row "${level}_$corner.$view" "$([ $view = lib ] && echo timing model || echo parasitics)" \
                    "$corner (${!corner_var:-})" "\`\`make LEVEL=$level abstract\`\`, $corner session"
            done
        done
        row "$level.v" "netlist with diodes, without fill, decap and tap cells" all "\`\`make LEVEL=$level final\`\`"
        for mode in $modes; do
            row "$level.$mode.sdc" "constraints of sign-off" "$mode" \
                "\`\`make handoff\`\`, from \`\`constraints/$level.$mode.sdc\`\` and \`\`$level.sdc\`\`"
        done
        row "$level.flow.sdc" "constraints that the layout closed on" flow "\`\`make LEVEL=$level final\`\`"
        needs=$(for mode in $modes; do sed -n 's/^source \(\/[^ ]*\)$/\1/p' "$out/$level.$mode.sdc"; done | sort -u)
        if [ -n "$needs" ]; then
            echo
            echo "The constraints of each mode source \`\`$needs\`\` for \`\`at_mean_arrival\`\`."
        fi
    } > "$out/manifest.rst"

    if [ $level_failed -ne 0 ]; then
        rm -f "$out/manifest.rst"
        echo "handoff: $level: FAIL"
        failed=1
        continue
    fi
    echo "handoff: $level: PASS, $(ls "$out" | wc -l) files in $out"
done

exit $failed
