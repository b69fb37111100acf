# ============================================================================
# lane_sta.tcl
# Stage use and register fanout of the synthesized lane
# ============================================================================

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF} {
    foreach file [glob $library/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib*] {
      read_liberty $file
    }
  }
  read_liberty [glob $library/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib]
}

read_verilog $::env(NETLIST)
link_design pnc_lane
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Stage use: worst data arrival at each stage's registers over the period
# ----------------------------------------------------------------------------
set period 1000.0
foreach stage {l1_ l2_ l3_ l4_ l5_ l6_ l7_ result sweep_buf} {
  set registers [get_cells -quiet "${stage}*"]
  if {[llength $registers] == 0} {
    puts "$stage no registers"
    continue
  }
  set pins [get_pins -of_objects $registers -filter "direction == input"]
  set path [find_timing_paths -to $pins -path_delay max]
  set slack [get_property $path slack]
  set required [expr {$period - 30.0}]
  puts [format "%-10s use %5.1f %%  slack %6.1f ps  %s" $stage \
    [expr {100.0 * ($period - $slack) / $period}] $slack \
    [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Register fanout
# ----------------------------------------------------------------------------
set worst 0
set worst_net ""
foreach register [get_cells -filter "ref_name =~ DFF*"] {
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net == ""} { continue }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$loads > $worst} {
      set worst $loads
      set worst_net [get_full_name $net]
    }
  }
}
puts "largest register fanout $worst ($worst_net)"
