# ============================================================================
# stage_use.tcl
# Lane pipeline stage use at the slow corner
# ============================================================================

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
if {![info exists ::env(STAGE_ODB)]} { error "stage_use: set STAGE_ODB to the database" }
set odb_file  $::env(STAGE_ODB)
set sdc_file  [env_or STAGE_SDC constraints/func.sdc]
set spef_file [env_or STAGE_SPEF ""]
set use_min   [env_or STAGE_USE_MIN 0.60]
set use_max   [env_or STAGE_USE_MAX 1.00]
set pattern   [env_or STAGE_PATTERN {^(.*u_lane[^./]*)[./](?:.*[./])?l(\d+)_}]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach path [list $odb_file $sdc_file] {
    if {![file exists $path]} { error "stage_use: no file $path" }
}

# ============================================================================
# Slow corner
# ============================================================================

suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE INVBUF SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $odb_file
set block [ord::get_db_block]

# The clocks are propagated once a buffer hangs on the clk port's net
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
read_sdc $sdc_file

# A routed database is judged on its extracted parasitics only
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted ($spef_file)"
} elseif {$routed} {
    error "stage_use: $odb_file is routed, set STAGE_SPEF to its slow-corner SPEF"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "Stage use of $odb_file, slow corner, $parasitics, clock tree $::clock_tree_built"

# ============================================================================
# Stage registers
# ============================================================================

set stages [dict create]
foreach cell [all_registers -cells] {
    if {![regexp $pattern [get_full_name $cell] -> lane stage]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            dict lappend stages [list $lane $stage] $pin
        }
    }
}
if {![dict size $stages]} { error "stage_use: no register matches $pattern" }

# ============================================================================
# Worst path per stage
# ============================================================================

# Use is the delay from the launching clock edge at the launching register,
# so the tree's latency up to its clock pin is taken out, over the capturing
# period. An ideal clock has no latency.
proc launch_clock_arrival {path_end} {
    if {!$::clock_tree_built} { return 0.0 }
    set start [[$path_end path] start_path]
    if {![regexp {^\S+ \S+ \S+ (\S+) } [$start tag] -> clock]} { return 0.0 }
    set arrival ""
    set clocked 0
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [$start pin]]] {
        if {![get_property $pin is_register_clock]} continue
        set clocked 1
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                set arrival [expr {$arrival eq "" ? [$path arrival] : max($arrival, [$path arrival])}]
            }
        }
        $paths finish
    }
    if {!$clocked} { return 0.0 }
    if {$arrival eq ""} { error "stage_use: no $clock arrival at the clock pin of [get_full_name [$start pin]]" }
    return $arrival
}

set failures 0
puts [format "%-24s %5s %9s %9s %9s %6s  %s" lane stage registers delay_ps period_ps use result]
foreach key [lsort -dictionary [dict keys $stages]] {
    lassign $key lane stage
    set pins [dict get $stages $key]
    set ends [find_timing_paths -to $pins -path_delay max \
        -group_path_count [llength $pins] -endpoint_path_count 1]
    set worst_use  -1
    set worst_path ""
    foreach path_end $ends {
        if {[$path_end is_unconstrained]} continue
        set delay  [expr {[$path_end data_arrival_time] - [launch_clock_arrival $path_end]}]
        set period [[$path_end target_clk] period]
        set use    [expr {$delay / $period}]
        if {$use > $worst_use} {
            set worst_use    $use
            set worst_delay  $delay
            set worst_period $period
            set worst_path   $path_end
        }
    }
    if {$worst_path eq ""} {
        puts [format "%-24s %5s %9d %9s %9s %6s  FAIL no timed path" $lane l$stage [llength $pins] - - -]
        incr failures
        continue
    }
    set verdict PASS
    if {$worst_use < $use_min || $worst_use > $use_max} {
        set verdict "FAIL outside $use_min to $use_max"
        incr failures
    }
    set start [get_full_name [[[$worst_path path] start_path] pin]]
    puts [format "%-24s %5s %9d %9.0f %9.0f %5.1f%%  %s  from %s" $lane l$stage [llength $pins] \
        [expr {$worst_delay * 1e12}] [expr {$worst_period * 1e12}] [expr {100 * $worst_use}] \
        $verdict $start]
}

if {$failures} {
    puts "stage_use: FAIL $failures of [dict size $stages] stages"
    exit 1
}
puts "stage_use: PASS, [dict size $stages] stages within $use_min to $use_max of the period"
