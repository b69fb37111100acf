# ============================================================================
# check_fanout.tcl
# Sinks of lane and tap-solver registers
# ============================================================================

# Run in openroad. Environment:
#   CHECK_ODB          placed database (default FLOW_BUILD/3_3_repair.odb)
#   FANOUT_MAX         most sinks a register may drive (default 24)
#   FANOUT_PATTERN     instance path of the registers (default lanes and tap solver)

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set build_dir [env_or FLOW_BUILD build/flow]
set odb_file  [env_or CHECK_ODB $build_dir/3_3_repair.odb]
set limit     [env_or FANOUT_MAX 24]
set pattern   [env_or FANOUT_PATTERN {(^|[./])(u_lane[^./]*|u_tap_solver)[./]}]

if {![file exists $odb_file]} { error "no database $odb_file" }
set db [odb::dbDatabase_create]
odb::read_db $db $odb_file
set block [[$db getChip] getBlock]

# A sink is an input pin or an output port on the register's output net.
# Buffers count as one sink each, as they stand after placement.
set registers 0
set over {}
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
    if {![regexp $pattern [$inst getName]]} continue
    incr registers
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set sinks [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst} { incr sinks }
        }
        if {$sinks > $worst} {
            set worst $sinks
            set worst_name [$inst getName]
        }
        if {$sinks > $limit} { lappend over [list $sinks [$inst getName]] }
    }
}

if {!$registers} { error "no register matches $pattern in $odb_file" }
puts "registers checked: $registers, most sinks: $worst ($worst_name)"
if {[llength $over]} {
    foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 19] {
        puts [format "FAIL  %4d sinks  %s" {*}$entry]
    }
    puts "check_fanout: [llength $over] registers drive more than $limit sinks"
    exit 1
}
puts "check_fanout: no lane or tap-solver register drives more than $limit sinks"
