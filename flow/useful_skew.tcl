# ============================================================================
# useful_skew.tcl
# Clock sinks on buffers of their own: slow sinks and later clocks for setup
# ============================================================================

# A BUFx16f of their own for clock sinks of one net, at their centre. The
# prefix names the buffer and its net.
proc buffer_clock_sinks {net pins {prefix eco}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set sx 0.0
    set sy 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $pins]
    set location [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
    # The tool appends a number to the names that it is given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
        -net [get_nets $net] -load_pins $pins -location $location \
        -buffer_name ${prefix}_clkbuf_ -net_name ${prefix}_clknet_]]
    lassign [$buffer getLocation] bx by
    puts [format "  %s on %s: %d sinks, asked at %.2f %.2f um, placed at %.2f %.2f um" \
        [$buffer getName] $net $count {*}$location [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
}

# Clock pins of the flops whose data input misses setup and whose own
# launches have at least spare ps of setup slack, as a dict from clock net
# to pins. A BUFx16f ahead of them clocks them about 15 ps later at SS.
# Path ends are not read here: after repair_timing their properties can
# crash the timer.
proc setup_skew_groups {spare} {
    set groups [dict create]
    foreach cell [all_registers -edge_triggered] {
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        set miss 0
        set own_spare 1e9
        foreach pin [get_pins -of_objects $cell] {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || [get_property $pin is_clock]} continue
            if {[get_property $pin direction] eq "input" && $slack < 0} { set miss 1 }
            if {[get_property $pin direction] eq "output" && $slack < $own_spare} { set own_spare $slack }
        }
        if {!$miss || $own_spare < $spare} continue
        set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    return $groups
}
