#!/usr/bin/env bash
# Census scripts on both levels' layouts and on bad inputs that each must refuse: census_selftest.sh WORK
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "census selftest: FAIL $*"
    exit 1
}

[[ $# -eq 1 ]] || fail "usage: census_selftest.sh WORK"
work=$1
for setting in CENSUS_ROUTER CENSUS_TT_LIBS CENSUS_MACRO_LIBS CENSUS_TILE_DIR CENSUS_TILE_STAGE CENSUS_TOP_DIR \
    CENSUS_TOP_STAGE CENSUS_TOP_MACRO_MW TILE_SDC TOP_TILE_LIB_TYPICAL; do
    [[ -n ${!setting:-} ]] || fail "$setting is not set"
done
tile_odb=$CENSUS_TILE_DIR/$CENSUS_TILE_STAGE.odb
tile_spef=$CENSUS_TILE_DIR/final.spef
top_odb=$CENSUS_TOP_DIR/$CENSUS_TOP_STAGE.odb
top_spef=$CENSUS_TOP_DIR/final.spef
for path in "$tile_odb" "$tile_spef" "$top_odb" "$top_spef" "$TOP_TILE_LIB_TYPICAL" $CENSUS_TT_LIBS $CENSUS_MACRO_LIBS; do
    [[ -r $path ]] || fail "$path cannot be read"
done

rm -rf "$work"
mkdir -p "$work/tile/reports" "$work/top/reports" "$work/logs"
ln -s "$(realpath "$tile_odb")" "$work/tile/$CENSUS_TILE_STAGE.odb"
ln -s "$(realpath "$top_odb")" "$work/top/$CENSUS_TOP_STAGE.odb"

# router SCRIPT LOG
# The command comes from the make include with "$1" and "$2" in it, so it is expanded here.
router() {
    eval "$CENSUS_ROUTER"
}

# run NAME SCRIPT [NAME=VALUE]...: one session with the settings added to the environment
run() {
    local name=$1 script=$2
    shift 2
    (
        if [[ $# -gt 0 ]]; then export "$@"; fi
        router "$script" "$work/logs/$name.log"
    )
}

passed=0
failed=0

# accept NAME SCRIPT PATTERN [NAME=VALUE]...: the run must pass and its log match PATTERN
accept() {
    local name=$1 script=$2 pattern=$3
    shift 3
    if ! run "$name" "$script" "$@"; then
        echo "census selftest: FAIL $name: the run failed ($work/logs/$name.log)"
        grep -m3 -E '^(FAIL|Error|\[ERROR)' "$work/logs/$name.log"
        failed=$((failed + 1))
    elif ! grep -qE "$pattern" "$work/logs/$name.log"; then
        echo "census selftest: FAIL $name: no line matches '$pattern' ($work/logs/$name.log)"
        failed=$((failed + 1))
    else
        echo "census selftest: $name passed: $(grep -m1 -E "$pattern" "$work/logs/$name.log")"
        passed=$((passed + 1))
    fi
}

# refuse NAME SCRIPT PATTERN [NAME=VALUE]...: the run must fail with a line that matches PATTERN
refuse() {
    local name=$1 script=$2 pattern=$3
    shift 3
    if run "$name" "$script" "$@"; then
        echo "census selftest: FAIL $name: the run passed ($work/logs/$name.log)"
        failed=$((failed + 1))
    elif ! grep -qE "$pattern" "$work/logs/$name.log"; then
        echo "census selftest: FAIL $name: failed, but no line matches '$pattern' ($work/logs/$name.log)"
        tail -3 "$work/logs/$name.log"
        failed=$((failed + 1))
    else
        echo "census selftest: $name refused: $(grep -m1 -E "$pattern" "$work/logs/$name.log")"
        passed=$((passed + 1))
    fi
}

# Databases
# Each level's cell area without physical-only cells stands in for sign-off's figure. The tile also gives a copy
# with one cell of an unknown master and a copy with no instances at all.
cat > "$work/databases.tcl" <<'EOF'
read_db $::env(FIXTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set channel [open $::env(FIXTURE_AREA) w]
puts $channel [format %.5f $area]
close $channel

if {[info exists ::env(FIXTURE_BAD)]} {
    set master [odb::dbMaster_create [lindex [[ord::get_db] getLibs] 0] FOREIGN_CELL]
    $master setWidth [expr {round(0.216 * $dbu)}]
    $master setHeight [expr {round(0.27 * $dbu)}]
    $master setType CORE
    $master setFrozen
    odb::dbInst_create $block $master u_foreign
    write_db [file join $::env(FIXTURE_BAD) foreign.odb]
    # The spares are dont_touch, which the database will not destroy.
    foreach net [$block getNets] { $net setDoNotTouch 0 }
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    write_db [file join $::env(FIXTURE_BAD) empty.odb]
}
EOF
run tile_databases "$work/databases.tcl" FIXTURE_ODB="$tile_odb" FIXTURE_AREA="$work/tile_area.txt" \
    FIXTURE_BAD="$work/tile" || fail "tile databases not written ($work/logs/tile_databases.log)"
run top_databases "$work/databases.tcl" FIXTURE_ODB="$top_odb" FIXTURE_AREA="$work/top_area.txt" ||
    fail "top area not written ($work/logs/top_databases.log)"
tile_area=$(cat "$work/tile_area.txt")
top_area=$(cat "$work/top_area.txt")

# Power inputs
# Sign-off's power run is not part of every build, so each level gets a port file, an activity file in sign-off's
# form that gives every pin the activity propagated from a toggling clock port, and an instance table that the
# router writes after reading that file back. The port file defines no clock, as sign-off's doesn't: with one, the
# census ran for over half an hour on the tile without finishing.
printf 'set_load -pin_load 0.01 [all_outputs]\n' > "$work/ports.sdc"
cat > "$work/table.tcl" <<'EOF'
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
set_power_activity -input_ports [get_ports core_clk] -density 2.1 -duty 0.5

set channel [open $::env(POWER_ACTIVITY) w]
foreach object [concat [get_pins -hierarchical *] [all_inputs]] {
    set key [string map {\\ {} / .} [get_full_name $object]]
    lassign [get_property $object activity] density duty
    puts $channel [list set ::so::activity($key) [list [format %.9g $density] [format %.9g $duty]]]
}
puts $channel {foreach pin [get_pins -hierarchical *] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} { sta::set_power_pin_activity $pin {*}$::so::activity($key) }
}
foreach port [all_inputs] {
    set key [get_full_name $port]
    if {[info exists ::so::activity($key)]} { sta::set_power_input_port_activity $port {*}$::so::activity($key) }
}}
close $channel

proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set scene [sta::cmd_scene]
set channel [open $::env(POWER_TABLE) w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [string map {\\ {}} [$db_inst getName]]
    puts $channel [join [list $name [[$db_inst getMaster] getName] {*}[sta::instance_power $inst $scene]] \t]
}
close $channel
EOF
tile_power=(POWER_LIBS="$CENSUS_TT_LIBS" POWER_ODB="$tile_odb" POWER_SPEF="$tile_spef" POWER_SDC="$work/ports.sdc"
    POWER_ACTIVITY="$work/tile_activity.tcl" POWER_TABLE="$work/tile_instances.tsv" POWER_REPORT="$work/tile_power.txt"
    POWER_MACRO_MW=)
top_power=(POWER_LIBS="$CENSUS_TT_LIBS $CENSUS_MACRO_LIBS $TOP_TILE_LIB_TYPICAL" POWER_ODB="$top_odb"
    POWER_SPEF="$top_spef" POWER_SDC="$work/ports.sdc" POWER_ACTIVITY="$work/top_activity.tcl"
    POWER_TABLE="$work/top_instances.tsv" POWER_REPORT="$work/top_power.txt" POWER_MACRO_MW="$CENSUS_TOP_MACRO_MW")
run tile_table "$work/table.tcl" "${tile_power[@]}" || fail "tile instance table not written ($work/logs/tile_table.log)"
run top_table "$work/table.tcl" "${top_power[@]}" || fail "top instance table not written ($work/logs/top_table.log)"

# Bad inputs
# Each copy must differ from its source in the one place named, or the case would test nothing.
changed() {
    local lines
    lines=$(diff "$1" "$2" | grep -c '^[<>]')
    [[ $lines -eq $3 ]] || fail "$2 differs from $1 in $lines lines, not $3"
}

table=$work/tile_instances.tsv
bad=$work/bad
mkdir -p "$bad"
printf 'instance\tcell\ttotal_w\n' > "$bad/header.tsv"
tail -n +2 "$table" >> "$bad/header.tsv"
changed "$table" "$bad/header.tsv" 2
awk -F'\t' -v OFS='\t' 'NR == 2 { NF = 5 } { print }' "$table" > "$bad/cut_line.tsv"
changed "$table" "$bad/cut_line.tsv" 2
awk -F'\t' -v OFS='\t' 'NR == 3 { $6 = "n/a" } { print }' "$table" > "$bad/not_a_number.tsv"
changed "$table" "$bad/not_a_number.tsv" 2
{ cat "$table"; printf 'u_no_such_instance\tBUFx2_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0\n'; } > "$bad/unknown_instance.tsv"
{ cat "$table"; sed -n 2p "$table"; } > "$bad/twice.tsv"
head -n -100 "$table" > "$bad/short.tsv"
awk -F'\t' -v OFS='\t' 'NR > 1 { $6 = $6 * 1.02 } { print }' "$table" > "$bad/total_off.tsv"
table_lines=$(wc -l < "$table")
unknown_line=$((table_lines + 1))

printf 'namespace eval ::so {}\n' > "$bad/no_activity_array.tcl"
{
    printf 'set ::so::activity(u_other_design.A) {1e+09 0.5}\n'
    grep -vE '^set [{]?::so::activity' "$work/tile_activity.tcl"
} > "$bad/other_design_activity.tcl"
: > "$bad/no_clock.sdc"

# A tile view that draws power of its own
sed '/^  cell ("edgecheck_tile") {$/a\    cell_leakage_power : 1000000;' "$TOP_TILE_LIB_TYPICAL" > "$bad/tile_leaky.lib"
changed "$TOP_TILE_LIB_TYPICAL" "$bad/tile_leaky.lib" 1

# The hold census with one class left out of its list, as if a new kind of path had come
sed '/^    "input port to a register"$/d' flow/check/hold_census.tcl > "$bad/hold_census.tcl"
changed flow/check/hold_census.tcl "$bad/hold_census.tcl" 1
sed "s|^source flow/check/hold_census.tcl$|source $bad/hold_census.tcl|" flow/check/hold_census_tile.tcl \
    > "$bad/hold_census_tile.tcl"
changed flow/check/hold_census_tile.tcl "$bad/hold_census_tile.tcl" 2

# Hold buffers
unset HOLD_STAGE
hold_tile=(TILE_RESULTS="$work/tile" HOLD_STAGE="$CENSUS_TILE_STAGE" HOLD_SPEF="$tile_spef")
hold_top=(TOP_OUT="$work/top" HOLD_STAGE="$CENSUS_TOP_STAGE" HOLD_SPEF="$top_spef")
accept hold_tile flow/check/hold_census_tile.tcl "^hold census: [1-9][0-9]* hold buffers in $CENSUS_TILE_STAGE\$" \
    "${hold_tile[@]}"
accept hold_top flow/check/hold_census_top.tcl "^hold census: [1-9][0-9]* hold buffers in $CENSUS_TOP_STAGE\$" \
    "${hold_top[@]}"
refuse hold_no_stage flow/check/hold_census_tile.tcl 'HOLD_STAGE' TILE_RESULTS="$work/tile" HOLD_SPEF="$tile_spef"
refuse hold_missing_stage flow/check/hold_census_tile.tcl 'no_such_stage\.odb does not exist' \
    "${hold_tile[@]}" HOLD_STAGE=no_such_stage
refuse hold_missing_spef flow/check/hold_census_tile.tcl 'no_such\.spef' "${hold_tile[@]}" HOLD_SPEF="$work/no_such.spef"
refuse hold_other_spef flow/check/hold_census_tile.tcl "is of 'edgecheck', not of edgecheck_tile" \
    "${hold_tile[@]}" HOLD_SPEF="$top_spef"
refuse hold_no_clock flow/check/hold_census_tile.tcl 'no hold path found through any of the [0-9]+ buffers' \
    "${hold_tile[@]}" TILE_SDC="$bad/no_clock.sdc"
refuse hold_empty flow/check/hold_census_tile.tcl 'edgecheck_tile holds no instances' \
    "${hold_tile[@]}" HOLD_STAGE=empty HOLD_SPEF=
refuse hold_unlisted_class "$bad/hold_census_tile.tcl" "class 'input port to a register' is not listed" \
    "${hold_tile[@]}"

# Cells by class
cells_tile=(CLASSES_ODB="$tile_odb" CLASSES_REPORT="$work/tile_cells.txt" CLASSES_SIGNOFF_AREA="$tile_area")
cells_top=(CLASSES_ODB="$top_odb" CLASSES_REPORT="$work/top_cells.txt" CLASSES_SIGNOFF_AREA="$top_area")
accept cells_tile flow/power/cell_classes.tcl '^cell_classes: [0-9.]+ um2 in [1-9][0-9]* cells' "${cells_tile[@]}"
accept cells_top flow/power/cell_classes.tcl '^cell_classes: [0-9.]+ um2 in [1-9][0-9]* cells' "${cells_top[@]}"
refuse cells_no_area flow/power/cell_classes.tcl '^FAIL CLASSES_SIGNOFF_AREA is not set' \
    "${cells_tile[@]}" CLASSES_SIGNOFF_AREA=
refuse cells_area_word flow/power/cell_classes.tcl "^FAIL CLASSES_SIGNOFF_AREA 'n/a' is not a number" \
    "${cells_tile[@]}" CLASSES_SIGNOFF_AREA=n/a
refuse cells_missing_odb flow/power/cell_classes.tcl '^FAIL .*no_such\.odb cannot be read' \
    "${cells_tile[@]}" CLASSES_ODB="$work/no_such.odb"
refuse cells_foreign flow/power/cell_classes.tcl '^FAIL u_foreign: FOREIGN_CELL is of no class' \
    "${cells_tile[@]}" CLASSES_ODB="$work/tile/foreign.odb"
refuse cells_empty flow/power/cell_classes.tcl '^FAIL .*empty\.odb holds no standard cells' \
    "${cells_tile[@]}" CLASSES_ODB="$work/tile/empty.odb"

# Power by group
accept power_tile flow/power/power_groups.tcl '^power_groups: [0-9.]+ mW in the instances' "${tile_power[@]}"
accept power_top flow/power/power_groups.tcl '^power_groups: [0-9.]+ mW in the instances' "${top_power[@]}"
refuse power_no_table flow/power/power_groups.tcl '^FAIL POWER_TABLE is not set' "${tile_power[@]}" POWER_TABLE=
refuse power_missing_activity flow/power/power_groups.tcl '^FAIL .*no_such_activity\.tcl cannot be read' \
    "${tile_power[@]}" POWER_ACTIVITY="$work/no_such_activity.tcl"
refuse power_no_activity_array flow/power/power_groups.tcl '^FAIL .*no_activity_array\.tcl sets no ::so::activity' \
    "${tile_power[@]}" POWER_ACTIVITY="$bad/no_activity_array.tcl"
refuse power_other_design_activity flow/power/power_groups.tcl \
    '^FAIL .*other_design_activity\.tcl gives activity to none of the [0-9]+ pins' \
    "${tile_power[@]}" POWER_ACTIVITY="$bad/other_design_activity.tcl"
refuse power_header flow/power/power_groups.tcl "^FAIL .*header\.tsv: header 'instance.cell.total_w'" \
    "${tile_power[@]}" POWER_TABLE="$bad/header.tsv"
refuse power_cut_line flow/power/power_groups.tcl '^FAIL .*cut_line\.tsv line 2: cannot read' \
    "${tile_power[@]}" POWER_TABLE="$bad/cut_line.tsv"
refuse power_not_a_number flow/power/power_groups.tcl '^FAIL .*not_a_number\.tsv line 3: cannot read' \
    "${tile_power[@]}" POWER_TABLE="$bad/not_a_number.tsv"
refuse power_unknown_instance flow/power/power_groups.tcl \
    "^FAIL .*unknown_instance\.tsv line $unknown_line: u_no_such_instance is not in" \
    "${tile_power[@]}" POWER_TABLE="$bad/unknown_instance.tsv"
refuse power_twice flow/power/power_groups.tcl "^FAIL .*twice\.tsv line $unknown_line: .* comes twice" \
    "${tile_power[@]}" POWER_TABLE="$bad/twice.tsv"
refuse power_short_table flow/power/power_groups.tcl \
    "^FAIL .*short\.tsv names $((table_lines - 101)) instances, .* holds $((table_lines - 1))\$" \
    "${tile_power[@]}" POWER_TABLE="$bad/short.tsv"
refuse power_total_off flow/power/power_groups.tcl '^FAIL [0-9.]+ mW here against [0-9.]+ mW in .*total_off\.tsv' \
    "${tile_power[@]}" POWER_TABLE="$bad/total_off.tsv"
refuse power_empty flow/power/power_groups.tcl '^FAIL .*empty\.odb holds no instances' \
    "${tile_power[@]}" POWER_ODB="$work/tile/empty.odb"
refuse power_macro_odd flow/power/power_groups.tcl "^FAIL POWER_MACRO_MW 'edgecheck_tile' is not master and mW in pairs" \
    "${top_power[@]}" POWER_MACRO_MW=edgecheck_tile
refuse power_macro_word flow/power/power_groups.tcl "^FAIL POWER_MACRO_MW gives edgecheck_tile 'n/a'" \
    "${top_power[@]}" POWER_MACRO_MW="edgecheck_tile n/a"
refuse power_no_tile_figure flow/power/power_groups.tcl '^FAIL POWER_MACRO_MW gives no figure for the [0-9]+ tiles' \
    "${top_power[@]}" POWER_MACRO_MW=
refuse power_tile_view_power flow/power/power_groups.tcl '^FAIL u_tile_[0-9]+: the tile view gives power of its own' \
    "${top_power[@]}" POWER_LIBS="$CENSUS_TT_LIBS $CENSUS_MACRO_LIBS $bad/tile_leaky.lib"

echo "census selftest: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
