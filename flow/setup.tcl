# ============================================================================
# setup.tcl
# Libraries, corners and stage loading
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set build_dir    $::env(FLOW_BUILD)
set flow_cores   $::env(FLOW_CORES)

set_thread_count $flow_cores
file mkdir $build_dir/reports

# Liberty quirks of the kit: arcs from output pins, and XOR arcs that differ
# between the SS and FF views
suppress_message STA 1212
suppress_message STA 1111

# ============================================================================
# Corners
# ============================================================================

# slow: SS 0.63 V 100 C, where setup closes; fast: FF, for hold
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    # Typical view only, derated in the SDC
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

# ============================================================================
# Stage loading
# ============================================================================

proc load_stage {name} {
    global build_dir platform_dir
    read_db $build_dir/$name.odb
    read_sdc $::env(FLOW_SDC)

    # Same bars as synthesis: x1p and xp drives for congestion, scan and
    # gate cells placed by script only, DFFHQx4 for want of a scan twin
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]

    source $platform_dir/setRC.tcl

    # Signals and clocks stay on M7 and below. Tracks exist from the floorplan on.
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2-M7 0.25
    }
}

proc save_stage {name} {
    global build_dir

    # Cells added by repair join the supply nets by the stored rules
    global_connect
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

proc report_stage {name} {
    global build_dir
    set report $build_dir/reports/$name.rpt
    report_tns > $report
    report_wns >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_design_area >> $report
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
        -path_group clk -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
        -path_group clk -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [exec head -6 $report]
}

# ============================================================================
# Mirroring in a session of its own
# ============================================================================

# optimize_mirroring takes cells in an order that follows their places in
# memory. After the multi-threaded repairs that layout differs from run to
# run, and two runs of the tree repair on one input database came out with
# one cell mirrored differently (runs/repeat_1.rst). A session that only
# reads the database lays it out the same way each time, so the mirroring
# runs in such a session, at one thread, and the orientations it changes
# are copied back here, with the origins that keep each cell on its site.
proc optimize_mirroring_fresh {name} {
    global build_dir
    set block [ord::get_db_block]
    set work  $build_dir/mirror_$name
    file mkdir $work
    write_db $work/before.odb
    set script [open $work/mirror.tcl w]
    puts $script [string map [list @ODB@ $work/before.odb @OUT@ $work/orient.txt] {
read_db @ODB@
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] [$inst getOrient] }
optimize_mirroring
set out [open @OUT@.tmp w]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
        puts $out [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
    }
}
close $out
file rename -force @OUT@.tmp @OUT@
}]
    close $script
    file delete -force $work/orient.txt
    exec openroad -no_splash -exit -threads 1 -log $work/mirror.log $work/mirror.tcl > /dev/null
    if {![file exists $work/orient.txt]} {
        error "optimize_mirroring_fresh: the mirroring session wrote no orientations ($work/mirror.log)"
    }
    set changes [open $work/orient.txt]
    set count 0
    foreach line [lsort [split [string trim [read $changes]] "\n"]] {
        if {$line eq ""} continue
        lassign $line inst_name orient x y
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "optimize_mirroring_fresh: no instance $inst_name" }
        # The origin moves with the orientation: the other session's origin
        # keeps the cell on its site
        $inst setOrient $orient
        $inst setLocation $x $y
        incr count
    }
    close $changes
    file delete -force $work/before.odb
    puts "Mirrored in a session of its own: $count instances"
}
