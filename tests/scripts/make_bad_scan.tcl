# ============================================================================
# make_bad_scan.tcl
# Faulty placed databases for the scan stitch stage
# ============================================================================

set source   $::env(BAD_SOURCE)
set work_dir $::env(BAD_WORK)

proc fresh_block {} {
    global source
    set db [odb::dbDatabase_create]
    odb::read_db $db $source
    return [[$db getChip] getBlock]
}

proc save {block name} {
    global work_dir
    file mkdir $work_dir/$name
    odb::write_db [[$block getChip] getDb] $work_dir/$name/3_1_global.odb
    puts "wrote $work_dir/$name/3_1_global.odb"
}

proc first_inst {block pattern} {
    foreach inst [$block getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} { return $inst }
    }
    error "no instance of $pattern"
}

# One scan flop put back to a plain flop, which has no scan input
set block [fresh_block]
set db    [[$block getChip] getDb]
set flop  [first_inst $block {^SDFHx1_}]
set name  [$flop getName]
set data  [[$flop findITerm D] getNet]
set clock [[$flop findITerm CLK] getNet]
set out   [[$flop findITerm QN] getNet]
set location [$flop getLocation]
odb::dbInst_destroy $flop
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] $name]
[$plain findITerm D]   connect $data
[$plain findITerm CLK] connect $clock
[$plain findITerm QN]  connect $out
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
save $block unscanned_flop

# One clock gate's SE on test_mode in place of scan_en
set block [fresh_block]
set gate  [first_inst $block {^ICG}]
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect [[$block findBTerm test_mode] getNet]
save $block gate_enable
