# ============================================================================
# check_slvt.tcl
# Share of SLVT cells
# ============================================================================

# Run in openroad. Environment:
#   CHECK_ODB        database to count (default FLOW_BUILD/3_3_repair.odb)
#   SLVT_MAX_PCT     highest share allowed (default 28)

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set build_dir [env_or FLOW_BUILD build/flow]
set odb_file  [env_or CHECK_ODB $build_dir/3_3_repair.odb]
set limit     [env_or SLVT_MAX_PCT 28]

if {![file exists $odb_file]} { error "no database $odb_file" }
set db [odb::dbDatabase_create]
odb::read_db $db $odb_file
set block [[$db getChip] getBlock]

# Every standard cell counts except taps, endcaps and fill
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        error "cannot tell the Vt of [$master getName]"
    }
    dict incr counts $vt
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {!$total} { error "no standard cells in $odb_file" }
dict for {vt count} $counts {
    puts [format "%-4s %8d  %6.2f %%" $vt $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit} {
    puts [format "check_slvt: FAIL, SLVT is %.2f %% of %d cells, limit %s %%" $share $total $limit]
    exit 1
}
puts [format "check_slvt: SLVT is %.2f %% of %d cells, within %s %%" $share $total $limit]
