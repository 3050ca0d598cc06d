#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_views.sh  Read each hand-off view back in the tool that takes it
# ----------------------------------------------------------------------------
# Usage: check_views.sh HANDOFF_DIR [KIT_DIR [TOP_ODB]]
# LEF and Liberty go to OpenROAD, each netlist with its SPEF and SDC to
# OpenSTA, and each GDS to KLayout. A missing file, an error, a warning or an
# object that a tool does not take fails the view, as does a warning in the
# logs of the sessions that wrote the views, a signal pin of an abstract
# without antenna figures, or a top abstract whose OVERLAP outline is not the
# L of the top's database or that has a shape in the keep-out.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
views=$(cd "$1" && pwd)
kit=$(cd "${2:-build/kit/sram}" && pwd)
top_odb=${3:-build/flow/results/ihp-sg13g2/swt_top/eco2/6_final.odb}
platform=${FLOW_HOME:?}/platforms/ihp-sg13g2
logs=$views/check
rm -rf "$logs"
mkdir -p "$logs"

levels="swt_lane swt_top"
corners="slow:slow_1p08V_125C:fast_1p32V_m55C typ:typ_1p20V_25C:typ_1p20V_25C fast:fast_1p32V_m40C:fast_1p32V_m55C"
modes="func shift"
sram=RM_IHPSG13_2P_256x32_c2_bm_bist

passed=0
failed=0
report() {
    local outcome=$1 name=$2 detail=$3
    if [ "$outcome" = 0 ]; then
        passed=$((passed + 1))
        printf 'PASS  %-28s %s\n' "$name" "$detail"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-28s %s\n' "$name" "$detail"
    fi
}

# A tool's log passes when the tool ended well, printed its closing line and
# raised no error or warning
judge_log() {
    local status=$1 log=$2 done_line=$3
    [ "$status" = 0 ] || { echo "exit status $status, log $log"; return 1; }
    grep -q "$done_line" "$log" || { echo "no line '$done_line', log $log"; return 1; }
    local trouble
    trouble=$(grep -E -i '(^|\[)(error|warning)|^Error|^Warning' "$log" | head -3)
    [ -z "$trouble" ] || { echo "$trouble (log $log)"; return 1; }
    echo "$done_line"
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
missing=()
for level in $levels; do
    expected=("gds/$level.gds" "lef/$level.lef" "netlist/$level.v")
    for entry in $corners; do
        IFS=: read -r corner spef_corner _ <<< "$entry"
        expected+=("lib/${level}_$corner.lib" "spef/${level}_$spef_corner.spef")
    done
    for mode in $modes; do
        expected+=("sdc/${level}_$mode.sdc")
    done
    for file in "${expected[@]}"; do
        [ -s "$views/$file" ] || missing+=("$file")
    done
done
report $(( ${#missing[@]} > 0 )) files "${#missing[@]} missing or empty${missing[*]:+: ${missing[*]}}"

# ----------------------------------------------------------------------------
# Logs of the sessions that wrote the views
# ----------------------------------------------------------------------------
# A net of the SPEF that the database lacks (STA-1650) or a Liberty cell
# without a master (ORD-2056) is only a warning there, and the view is
# written all the same.
written=()
absent=()
for level in $levels; do
    for session in slow typ fast $modes; do
        log=logs/${level}_$session.log
        if [ -s "$views/$log" ]; then written+=("$views/$log"); else absent+=("$log"); fi
    done
done
if [ ${#absent[@]} -gt 0 ]; then
    report 1 logs "${#absent[@]} logs missing or empty: ${absent[*]}"
else
    warnings=$(grep -E -H '\[(WARNING|ERROR)|^Error' "${written[@]}")
    count=$(printf '%s' "$warnings" | grep -c .)
    if [ "$count" -gt 0 ]; then
        tally=$(printf '%s\n' "$warnings" | grep -o -E '(WARNING|ERROR) [A-Z]+-[0-9]+' | sort | uniq -c |
            awk '{ printf "%s%s %s x%d", sep, $2, $3, $1; sep = ", " }')
        report 1 logs "$count warnings or errors (${tally:-no message id}), first:"
        printf '%s\n' "$warnings" | head -3 | sed "s|^$views/|      |"
    else
        report 0 logs "${#written[@]} logs without warnings"
    fi
fi

# ----------------------------------------------------------------------------
# LEF and Liberty in OpenROAD
# ----------------------------------------------------------------------------
cat > "$logs/lef_lib.tcl" <<EOF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/lef/$sram.lef
foreach level {$levels} {
    read_lef $views/lef/\$level.lef
    set master [[ord::get_db] findMaster \$level]
    if {\$master eq "NULL"} { error "no macro \$level in its LEF" }
    puts "view \$level LEF [llength [\$master getMTerms]] pins"
    set lef_pins [lmap term [\$master getMTerms] {\$term getName}]
    foreach corner {slow typ fast} {
        read_liberty $views/lib/\${level}_\$corner.lib
        # Every LEF pin is a Liberty pin, and every Liberty port or bus has LEF pins
        foreach name \$lef_pins {
            if {[llength [get_lib_pins -quiet \${level}_\$corner/\$level/\$name]] != 1} {
                error "\$level.lef pin \$name is not in \${level}_\$corner.lib"
            }
        }
        foreach port [get_lib_pins \${level}_\$corner/\$level/*] {
            set name [get_name \$port]
            if {[lsearch -exact \$lef_pins \$name] < 0 && [lsearch -glob \$lef_pins "\$name\\\\\[*"] < 0} {
                error "\${level}_\$corner.lib port \$name is not in \$level.lef"
            }
        }
        puts "view \${level}_\$corner.lib matches the LEF"
    }
}
puts "views read"
EOF
openroad -no_init -exit -threads 1 "$logs/lef_lib.tcl" > "$logs/lef_lib.log" 2>&1
detail=$(judge_log $? "$logs/lef_lib.log" "views read")
report $? lef_lib "$detail"

# ----------------------------------------------------------------------------
# Outline of the top's abstract
# ----------------------------------------------------------------------------
# The L comes from the routed database through outline.tcl, as for the fill.
# The abstract as OpenROAD reads it must give the L as OVERLAP rectangles
# that tile it exactly, and no obstruction or pin shape may leave it.
outline_log=$logs/outline_swt_top.log
if [ ! -s "$top_odb" ]; then
    report 1 outline_swt_top "no database $top_odb to take the L from"
else
    env DESIGN_ODB="$top_odb" openroad -no_init -exit -threads 1 "$root/flow/lib/outline.tcl" \
        > "$logs/outline_odb.log" 2>&1
    outline=$(sed -n 's/^outline //p' "$logs/outline_odb.log")
    if [ -z "$outline" ]; then
        report 1 outline_swt_top "outline.tcl gave no outline of $top_odb (log $logs/outline_odb.log)"
    else
        cat > "$logs/outline_lef.tcl" <<'EOF'
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
set master [[ord::get_db] findMaster swt_top]
if {$master eq "NULL"} { error "no macro swt_top in $::env(ABSTRACT)" }
set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]

# The L as rectangles, one band between each pair of corner ys
set corners {}
foreach point $::env(OUTLINE) {
    lassign [split $point ,] x y
    lappend corners [list [expr {round($x * $scale)}] [expr {round($y * $scale)}]]
}
set count [llength $corners]
set ys [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
set outline {}
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set middle [expr {($y0 + $y1) / 2.0}]
    set xs {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $corners $i] ax ay
        lassign [lindex $corners [expr {($i + 1) % $count}]] bx by
        if {$ax == $bx && min($ay, $by) < $middle && $middle < max($ay, $by)} { lappend xs $ax }
    }
    foreach {x0 x1} [lsort -integer $xs] { lappend outline [list $x0 $y0 $x1 $y1] }
}

proc common {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? wide($width) * $height : 0}
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    expr {wide($x1 - $x0) * ($y1 - $y0)}
}

proc inside {box} {
    set covered 0
    foreach rect $::outline { incr covered [common $box $rect] }
    expr {$covered == [area $box]}
}

proc um {box} {
    join [lmap value $box {format %g [expr {$value / double($::scale)}]}]
}

# Macro size against the L's box
set xs [lmap corner $corners {lindex $corner 0}]
set ys [lmap corner $corners {lindex $corner 1}]
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set size [list 0 0 [$master getWidth] [$master getHeight]]
set problems {}
if {$box ne $size || [$master getOrigin] ne "0 0"} {
    lappend problems "macro size [um $size] at origin [$master getOrigin] is not the L's box [um $box]"
}

# OVERLAP rectangles tile the L
set overlap {}
set shapes {}
foreach shape [$master getObstructions] {
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[[$shape getTechLayer] getType] eq "OVERLAP"} {
        lappend overlap $rect
    } else {
        lappend shapes [list "[[$shape getTechLayer] getName] obstruction" $rect]
    }
}
set covered 0
foreach rect $overlap {
    if {![inside $rect]} { lappend problems "OVERLAP rectangle [um $rect] leaves the L" }
    incr covered [area $rect]
}
for {set i 0} {$i < [llength $overlap]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $overlap]} {incr j} {
        if {[common [lindex $overlap $i] [lindex $overlap $j]]} {
            lappend problems "OVERLAP rectangles [um [lindex $overlap $i]] and [um [lindex $overlap $j]] overlap"
        }
    }
}
set target 0
foreach rect $outline { incr target [area $rect] }
if {$target == 0} { lappend problems "the outline $::env(OUTLINE) encloses no area" }
if {$covered != $target} {
    lappend problems "OVERLAP rectangles cover [expr {$covered / double($scale) / $scale}] um2 of the L's [expr {$target / double($scale) / $scale}] um2"
}

# Nothing else leaves the L
if {[llength [$master getPolygonObstructions]]} { lappend problems "polygon obstructions, which this check does not read" }
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        if {[llength [$pin getPolygonGeometry]]} { lappend problems "pin [$term getName] has polygons, which this check does not read" }
        foreach shape [$pin getGeometry] {
            lappend shapes [list "pin [$term getName]" [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
}
set outside {}
foreach shape $shapes {
    lassign $shape owner rect
    if {![inside $rect]} { lappend outside "$owner [um $rect]" }
}
if {[llength $outside]} {
    lappend problems "[llength $outside] of [llength $shapes] shapes leave the L, first: [join [lrange $outside 0 2] {, }]"
}
if {[llength $problems]} { error [join $problems ", "] }
puts "outline [llength $overlap] OVERLAP rectangles tile the L of $count corners, [llength $shapes] shapes inside it"
puts "outline read"
EOF
        env TECH_LEF="$platform/lef/sg13g2_tech.lef" ABSTRACT="$views/lef/swt_top.lef" OUTLINE="$outline" \
            openroad -no_init -exit -threads 1 "$logs/outline_lef.tcl" > "$outline_log" 2>&1
        detail=$(judge_log $? "$outline_log" "outline read")
        outcome=$?
        if [ "$outcome" = 0 ]; then
            detail=$(sed -n 's/^outline //p' "$outline_log" | head -1)
        else
            reason=$(grep -m1 -E '^(Error|\[ERROR)' "$outline_log")
            detail="${reason:-$detail} (log $outline_log)"
        fi
        report $outcome outline_swt_top "$detail"
    fi
fi

# ----------------------------------------------------------------------------
# Antenna figures of the abstracts
# ----------------------------------------------------------------------------
# An input signal pin needs its gate area, an output its diffusion area
for level in $levels; do
    detail=$(awk '
        $1 == "PIN" && !pin { pin = $2; direction = use = ""; gate = diff = 0; next }
        !pin { next }
        $1 == "DIRECTION" { direction = $2 }
        $1 == "USE" { use = $2 }
        $1 == "ANTENNAGATEAREA" { gate = 1 }
        $1 == "ANTENNADIFFAREA" { diff = 1 }
        $1 == "END" && $2 == pin {
            if (use == "SIGNAL" || use == "CLOCK") {
                signals++
                lack = ""
                if ((direction == "INPUT" || direction == "INOUT") && !gate) lack = "gate area"
                else if (direction ~ /^OUTPUT/ && !diff) lack = "diffusion area"
                else if (direction == "") lack = "direction"
                if (lack && ++bare <= 3) first = first " " pin " (no " lack ")"
            }
            pin = ""
        }
        END {
            if (!signals) { print "no signal pin found"; exit 1 }
            if (bare) { print bare " of " signals " signal pins lack figures:" first; exit 1 }
            print signals " signal pins with antenna figures"
        }' "$views/lef/$level.lef" 2>&1)
    report $? "antenna_$level" "$detail"
done

# ----------------------------------------------------------------------------
# Netlist, SPEF and SDC in OpenSTA, one corner and mode a session
# ----------------------------------------------------------------------------
for level in $levels; do
    for entry in $corners; do
        IFS=: read -r corner spef_corner sram_corner <<< "$entry"
        for mode in $modes; do
            name=${level}_${corner}_$mode
            libs="$platform/lib/sg13g2_stdcell_$spef_corner.lib $kit/lib/${sram}_$sram_corner.lib"
            [ "$level" = swt_top ] && libs+=" $views/lib/swt_lane_$corner.lib"
            cat > "$logs/$name.tcl" <<EOF
foreach lib {$libs} { read_liberty \$lib }
read_verilog $views/netlist/$level.v
link_design $level
read_spef $views/spef/${level}_$spef_corner.spef
read_sdc $views/sdc/${level}_$mode.sdc
puts "clocks [llength [all_clocks]]"

# A driver without parasitics counts only where its net has loads
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listed [sta::redirect_string_end]
set bare 0
foreach line [split \$listed "\n"] {
    set pin [get_pins -quiet [string trim \$line]]
    if {[llength \$pin] != 1} continue
    set net [\$pin net]
    if {\$net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects \$net -filter "direction == input"]]} {
        puts "unannotated net [get_full_name \$net]"
        incr bare
    }
}
puts "unannotated loaded nets \$bare"
puts "netlist read"
EOF
            sta -no_init -exit "$logs/$name.tcl" > "$logs/$name.log" 2>&1
            status=$?
            detail=$(judge_log $status "$logs/$name.log" "netlist read")
            outcome=$?
            # Every loaded net must carry parasitics
            unannotated=$(sed -n 's/^unannotated loaded nets //p' "$logs/$name.log")
            if [ "$outcome" = 0 ] && [ "${unannotated:-x}" != 0 ]; then
                outcome=1
                detail="unannotated nets: ${unannotated:-no count found}, log $logs/$name.log"
            fi
            report $outcome "sta_$name" "$detail"
        done
    done
done

# ----------------------------------------------------------------------------
# GDS in KLayout
# ----------------------------------------------------------------------------
cat > "$logs/gds.py" <<'EOF'
import sys
import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
print(f"top cells {tops}, {layout.cells()} cells, ghost cells {ghosts[:5]}")
if tops != [top] or ghosts:
    sys.exit(1)
# The banks' own GDS holds a few empty cells; the level and its macros must not be empty
for name in [top] + [name for name in expect.split(",") if name]:
    if not layout.has_cell(name):
        print(f"missing cell {name}")
        sys.exit(1)
    if layout.cell(name).is_empty():
        print(f"empty cell {name}")
        sys.exit(1)
print("gds read")
EOF
for level in $levels; do
    expect=$sram
    [ "$level" = swt_top ] && expect=swt_lane,$sram
    klayout -b -r "$logs/gds.py" -rd gds="$views/gds/$level.gds" -rd top="$level" -rd expect="$expect" \
        > "$logs/gds_$level.log" 2>&1
    detail=$(judge_log $? "$logs/gds_$level.log" "gds read")
    report $? "gds_$level" "$detail"
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
