# One level and corner timed with one SDC, for scripts/check_handoff_sdc.py

set build $::env(CHECK_BUILD)
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set partition dmp_port

# libraries of the corner
# The SRAM has a typical view only, and the partition is timed by its own view
# of this corner, as the chip will time it.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$level ne $partition} {
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $build/$partition/views/${partition}_$corner.lib
}

read_verilog $build/$level/final.v
link_design $level
read_spef $build/$level/final.spef

# constraints
# A stand-alone SDC is read with the sign-off helper's folder barred, so that
# any source of it stops the read.
set ::clock_tree_built 1
if {[info exists ::env(CHECK_BARRED)]} {
  proc bar_helper {command operation} {
    set file [file normalize [lindex $command end]]
    if {[string first [file normalize $::env(CHECK_BARRED)]/ $file] == 0} {
      error "check_handoff_sdc: $file is barred"
    }
  }
  trace add execution source enter bar_helper
}
puts "check_handoff_sdc: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "check_handoff_sdc: error: $message"
  exit 1
}
puts "check_handoff_sdc: read $sdc"
foreach name {at_mean_arrival mean_clock_arrival} {
  if {[llength [info commands $name]]} {
    puts "check_handoff_sdc: reference $name [expr {[info exists ::env(CHECK_BARRED)] ? "defined" : "used"}]"
  }
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "check_handoff_sdc: pin $clock $pin"
  }
}
set_propagated_clock [all_clocks]

# worst slack of each path group
# A search over every group comes first, because the timer makes the groups as it
# searches.
find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1
foreach side {max min} {
  foreach group [sta::path_group_names] {
    set worst [find_timing_paths -path_delay $side -path_group [list $group] \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst]} {
      puts [format "check_handoff_sdc: slack %s %s %.3f" $side $group [get_property [lindex $worst 0] slack]]
    }
  }
}
exit 0
