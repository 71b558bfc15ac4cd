#!/usr/bin/env bash
# Hand-off views of each level from its final layout, checked against that layout
#   handoff.sh LEVEL ...
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
handoff=${HANDOFF_DIR:-$build/handoff}
constraints=${CONSTRAINTS_DIR:-constraints}
references=${HANDOFF_REFERENCES:-$build/handoff_references}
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

# Manifest section on the constraints: how each SDC is made and which reference pins it names
constraints_section() {
    local entry sdc mode corner layout limit
    layout=$(awk -F'\t' '$1 == "layout" { printf "%s\047s %s at commit %s", $2, $3, $4 }' "$references/$level/func.references")
    limit=$(awk -F'\t' '$1 == "sdc" { print $3 }' "$references/$level/func.references")
    echo "Constraints"
    echo "-----------"
    echo
    fmt -w 100 <<EOF
The SDC of each mode holds the constraints that sign-off times, with the level's shared file written
in. Sign-off counts the port budgets from the register clock pin whose arrival lies nearest the
clock's mean, which a helper of its own finds on the layout. Each SDC here names that pin instead and
sets the clocks propagated, so it reads no other file. \`\`make handoff-references\`\` found the pins
on $layout, in one session for each corner and then in one session of all of them. A pin for all
corners moves the port slacks of a corner by its distance from that corner's own pick, so a mode
gets an SDC for each corner where that distance is over $limit ps.
EOF
    for mode in $modes; do
        echo
        awk -F'\t' -v mode="$mode" '$1 == "sdc" && $2 == "one" {
            printf "In %s the pins lie at most %s ps from a corner\047s own pick, so one SDC serves every corner.\n", mode, $4
        }
        $1 == "sdc" && $2 == "corner" {
            printf "In %s a pin lies %s ps from a corner\047s own pick, so each corner has an SDC with its own.\n", mode, $4
        }' "$references/$level/$mode.references"
    done
    echo
    echo "The offsets below are those of each pin from the clock's mean arrival, in ps."
    echo
    echo ".. list-table::"
    echo "   :header-rows: 1"
    echo
    echo "   * - SDC"
    printf '     - %s\n' clock "reference pin" $corners
    for entry in $sdcs; do
        IFS=: read -r sdc mode corner <<< "$entry"
        awk -F'\t' -v sdc="$sdc" -v corner="$corner" -v corners="$corners" '
            $1 == "pin" && corner == "all" { pin[$2] = $3; clocks[++count] = $2 }
            $1 == "corner" && corner == "all" { offset[$2, $3] = $6 }
            $1 == "corner" && $3 == corner { pin[$2] = $4; clocks[++count] = $2; offset[$2, $3] = $5 }
            END {
                split(corners, names, " ")
                for (at = 1; at <= count; at++) {
                    clock = clocks[at]
                    print "   * - ``" sdc "``"
                    print "     - " clock
                    print "     - ``" pin[clock] "``"
                    for (name = 1; name in names; name++) {
                        print "     - " ((clock, names[name]) in offset ? offset[clock, names[name]] : "")
                    }
                }
            }' "$references/$level/$mode.references"
    done
    echo
    echo "The flow SDC holds the constraints of the layout's own mode, which leaves the scan inputs free,"
    echo "with the reference pins that the layout found after its clock tree. It is not meant for timing"
    echo "the block in function or shift."
}

# The constraints of a mode with the shared file of its level written in place of its source line,
# and the reference pins of make handoff-references in place of sign-off's helper. With a corner,
# each clock gets that corner's own pick, and without one the pin chosen for all corners.
mode_sdc() {
    awk -v folder="$constraints" -v references="$2" -v corner="${3:-}" '
        BEGIN {
            while ((getline line < references) > 0) {
                split(line, field, "\t")
                if (field[1] == "layout") {
                    layout = field[2] "\047s " field[3] " at commit " field[4]
                } else if (field[1] == "corners") {
                    count = split(field[2], list, " ")
                    corners = list[1]
                    for (at = 2; at <= count; at++) corners = corners (at == count ? " and " : ", ") list[at]
                } else if (field[1] == "pin" && corner == "") {
                    pin[field[2]] = field[3]
                } else if (field[1] == "corner") {
                    if (field[3] == corner) {
                        pin[field[2]] = field[4]
                        offset[field[2]] = field[5]
                    }
                    alone = field[4] == pin[field[2]] ? "the same pin" : field[4]
                    picks[field[2]] = picks[field[2]] sprintf("#   %-8s %s ps, alone %s\n", field[3], field[6], alone)
                }
            }
            close(references)
            if (layout == "") {
                print "mode_sdc: " references " names no layout" > "/dev/stderr"
                failed = 1
                exit
            }
        }

        function emit(line,    shared, inner, words, clock) {
            if (line ~ /^source \[file join \[file dirname \[info script\]\] [^ ]+\]$/) {
                shared = line
                sub(/\]$/, "", shared)
                sub(/.* /, "", shared)
                while ((getline inner < (folder "/" shared)) > 0) emit(inner)
                close(folder "/" shared)
            } else if (line ~ /^source \//) {
                if (corner == "") {
                    print "# Reference pins from " layout ", in one session of the " corners " corners"
                } else {
                    print "# Reference pins from " layout ", in the " corner " corner\047s own session"
                }
                print "# The pins count from the built tree, so the clocks are propagated."
                print "set_propagated_clock [all_clocks]"
            } else if (line ~ /^set [A-Za-z_]+ \[at_mean_arrival [A-Za-z_]+\]$/) {
                split(line, words, " ")
                clock = words[4]
                sub(/\]$/, "", clock)
                if (!(clock in pin)) {
                    print "mode_sdc: " references " has no reference pin for " clock > "/dev/stderr"
                    failed = 1
                    return
                }
                if (corner == "") {
                    print "# Reference of " clock ", nearest the mean at every corner. The offset from each"
                    print "# corner\047s mean, and the pin that the corner would pick alone:"
                    printf "%s", picks[clock]
                } else {
                    print "# Reference of " clock ", nearest the mean at " corner " (" offset[clock] " ps)"
                }
                print "set " words[2] " [list -clock " clock " -reference_pin [get_pins {" pin[clock] "}]]"
            } else {
                print line
            }
        }

        { emit($0) }
        END { exit failed }' "$1"
}

# The layout flow's constraints without the header of write_sdc, which names the libraries it read
flow_sdc() {
    awk 'NR == 1 { print "# Constraints of the layout flow, as the router wrote them for the final stage" }
        !body && /^#/ { next }
        { body = 1; print }' "$1"
}

# No hand-off SDC may read a file, nor name one or a path outside its folder
self_contained() {
    local file=$1 found name
    found=$(grep -nE '^[[:space:]]*(source|read_sdc|include)[[:space:]]' "$file" | head -1)
    [ -z "$found" ] || miss "$(basename "$file") reads a file at line $found"
    found=$(grep -nE '(^|[[:space:]{"[])/[A-Za-z]' "$file" | head -1)
    [ -z "$found" ] || miss "$(basename "$file") names a path at line $found"
    for name in $(grep -oE '[A-Za-z0-9_.+-]+\.(lib|tcl|sdc|spef|db)\b' "$file" | sort -u); do
        [ -e "$out/$name" ] || miss "$(basename "$file") names $name, which is not in $out"
    done
}

for level in "$@"; do
    level_failed=0
    source_variable=HANDOFF_SOURCE_$level
    source=${!source_variable:-$build/$level}
    abstract=$source/abstract
    out=$handoff/$level
    rm -rf -- "${handoff:?}/${level:?}"
    echo "handoff: $level from $source"

    # Inputs
    need "$source"/final.{gds,def,v,sdc} "$abstract/$level.lef"
    for corner in $corners; do
        need "$abstract/${level}_$corner.lib" "$references/$level/$corner.spef"
    done
    need "$constraints/$level.sdc"
    for mode in $modes; do
        need "$constraints/$level.$mode.sdc" "$references/$level/$mode.references"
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
    libraries=HANDOFF_LIBRARIES_$level
    # shellcheck disable=SC2086
    "$python" scripts/check_gds_library.py "$source/final.gds" ${HANDOFF_LIBRARIES:-} ${!libraries:-} \
        || miss "final.gds holds library cells that differ from their library"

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
        take "$references/$level/$corner.spef" "$out/${level}_$corner.spef"
    done
    sdcs=
    for mode in $modes; do
        pins=$references/$level/$mode.references
        each=all
        [ "$(awk -F'\t' '$1 == "sdc" { print $2 }' "$pins")" = corner ] && each=$corners
        for corner in $each; do
            sdc=$level.$mode.sdc
            [ "$corner" = all ] || sdc=$level.$mode.$corner.sdc
            mode_sdc "$constraints/$level.$mode.sdc" "$pins" "${corner#all}" > "$out/$sdc" \
                || miss "$sdc could not be written"
            grep -q '^create_clock' "$out/$sdc" || miss "$sdc defines no clock"
            sdcs="$sdcs $sdc:$mode:$corner"
        done
    done
    flow_sdc "$source/final.sdc" > "$out/$level.flow.sdc"
    grep -q '^create_clock' "$out/$level.flow.sdc" || miss "$level.flow.sdc defines no clock"
    for sdc in "$out"/*.sdc; do
        self_contained "$sdc"
    done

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
                if [ $view = lib ]; then
                    made="\`\`make LEVEL=$level abstract\`\`, $corner session"
                else
                    made="\`\`make handoff-references\`\`, OpenROAD's extraction of final.def"
                fi
                row "${level}_$corner.$view" "$([ $view = lib ] && echo timing model || echo parasitics)" \
                    "$corner (${!corner_var:-})" "$made"
            done
        done
        row "$level.v" "netlist with diodes, without fill, decap and tap cells" all "\`\`make LEVEL=$level final\`\`"
        for entry in $sdcs; do
            IFS=: read -r sdc mode corner <<< "$entry"
            row "$sdc" "constraints of sign-off with reference pins" "$mode$([ "$corner" = all ] || echo ", $corner")" \
                "\`\`make handoff\`\`, from \`\`constraints/$level.$mode.sdc\`\` and \`\`make handoff-references\`\`"
        done
        row "$level.flow.sdc" "constraints that the layout closed on" flow \
            "\`\`make LEVEL=$level final\`\`, without the header of its write_sdc"
        echo
        constraints_section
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
