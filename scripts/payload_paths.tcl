# Payload paths at the top-to-partition boundary, timed flat or through the partition's view
#
# PAYLOAD_TIMING = flat: both routed netlists with their parasitics (as scripts/flat_timing.tcl)
# PAYLOAD_TIMING = view: the routed top with the partition's Liberty view of the corner
# PAYLOAD_CORNER = SS, TT or FF; PAYLOAD_PORTS = the ports' numbers (default 0 3 7)
# PAYLOAD_REFERENCE, if set, is the clock pin that the payload's input delays count from,
# in place of the one that the SDC's at_mean_arrival picks in this session.
# Writes $build/payload/<timing>_<corner>.rpt: for each port and bus, the worst setup and
# the worst hold path in full, with the clock paths expanded, and the reference's arrival.

set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set timing $::env(PAYLOAD_TIMING)
set corner $::env(PAYLOAD_CORNER)
set ports [expr {[info exists ::env(PAYLOAD_PORTS)] ? $::env(PAYLOAD_PORTS) : {0 3 7}}]
set work $build/payload
file mkdir $work
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set top dmp_top
set partition dmp_port

foreach vt {LVT RVT SLVT} {
  foreach library [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/$library
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

if {$timing eq "flat"} {
  read_verilog $build/$top/final.v
  read_verilog $build/$partition/final.v
  link_design $top
  read_spef $build/$top/final.spef
  foreach copy [get_cells u_port*] {
    read_spef -path [get_full_name $copy] $build/$partition/final.spef
  }
} elseif {$timing eq "view"} {
  read_liberty $build/$partition/views/${partition}_$corner.lib
  read_verilog $build/$top/final.v
  link_design $top
  read_spef $build/$top/final.spef
} else {
  error "PAYLOAD_TIMING is flat or view, not $timing"
}

set ::clock_tree_built 1
read_sdc constraints/$top/func.sdc
set_propagated_clock [all_clocks]

set tag [expr {[info exists ::env(PAYLOAD_TAG)] ? "_$::env(PAYLOAD_TAG)" : ""}]
set stream [open $work/${timing}_$corner$tag.rpt w]
puts $stream "payload paths, $timing timing at $corner (scripts/payload_paths.tcl)"

set reference [lindex [at_mean_arrival core_clk] end]
if {[info exists ::env(PAYLOAD_REFERENCE)]} {
  set reference [get_pins $::env(PAYLOAD_REFERENCE)]
  set payload [get_ports {pld*_data* pld*_bytes*}]
  set_input_delay -clock core_clk -reference_pin $reference -max 260 $payload
  set_input_delay -clock core_clk -reference_pin $reference -min 0 $payload
  puts $stream "reference pin set by PAYLOAD_REFERENCE"
}
puts $stream "reference pin: [get_full_name $reference]"
with_output_to_variable text { report_arrival $reference }
puts $stream $text

foreach port $ports {
  foreach bus {data bytes} {
    set inputs [get_ports pld${port}_${bus}*]
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -from $inputs -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        error "no $side path from pld${port}_${bus}"
      }
      set path [lindex $paths 0]
      puts $stream [format "SUMMARY %s %s pld%s_%s %s %s -> %s slack %.1f" $timing $corner $port $bus $side \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
      with_output_to_variable text {
        report_checks -path_delay $side -from $inputs -group_path_count 1 -endpoint_path_count 1 \
          -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1
      }
      puts $stream $text
    }
  }
}
close $stream
puts "wrote $work/${timing}_$corner$tag.rpt"
