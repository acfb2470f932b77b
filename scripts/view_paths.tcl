# Port paths of the routed top, through its own Liberty view and flat through both netlists

set build [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set work $build/view_paths
set timing $::env(VIEW_PATHS_TIMING)
set top dmp_top
set partition dmp_port
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ports and the clock that each one's budget counts from
# The register port runs on cfg_clk inside the block. Its budgets count from core_clk
# here, the pin that cfg_clk is divided from, because the view relates it to that pin.
set ports {
  pld0_data[0] core_clk
  pld3_data[2] core_clk
  pld3_bytes[6] core_clk
  pld7_data[511] core_clk
  s_axi_awvalid core_clk
  s_axi_wdata[31] core_clk
  cli0_data[0] tx_clk_0
  cli4_valid tx_clk_4
  cli7_data[527] tx_clk_7
  s_axi_rdata[0] core_clk
  s_axi_rvalid core_clk
}

# comparison of the four sessions
if {$timing eq "compare"} {
  set figures {}
  foreach kind {view flat} {
    foreach corner {SS FF} {
      set stream [open $work/${kind}_$corner.txt]
      foreach line [split [read $stream] "\n"] {
        if {[llength $line] >= 4} {
          lassign $line port direction side value
          dict set figures $port $side$corner $kind $value
          dict set figures $port direction $direction
        }
      }
      close $stream
    }
  }
  puts [format "%-16s %-26s %8s %8s %8s" port figure view flat view-flat]
  foreach {port clock} $ports {
    set direction [dict get $figures $port direction]
    foreach {key label} {maxSS "late, SS" minFF "early, FF"} {
      if {$direction eq "input"} {
        set figure [expr {$key eq "maxSS" ? "setup, SS" : "hold, FF"}]
      } else {
        set figure "clock to output, $label"
      }
      set view [dict get $figures $port $key view]
      set flat [dict get $figures $port $key flat]
      puts [format "%-16s %-26s %8.1f %8.1f %8.1f" $port $figure $view $flat [expr {$view - $flat}]]
    }
  }
  exit 0
}

set corner $::env(VIEW_PATHS_CORNER)
file mkdir $work
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# the design: both netlists with their parasitics, or the view in a wrapper of the
# top's own ports
if {$timing eq "flat"} {
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_verilog $build/$top/final.v
  read_verilog $build/$partition/final.v
  link_design $top
  read_spef $build/$top/final.spef
  foreach copy [get_cells u_port*] {
    read_spef -path [get_full_name $copy] $build/$partition/final.spef
  }
} else {
  read_liberty $build/$top/views/${top}_$corner.lib
  set declarations {}
  set names {}
  set stream [open $build/$top/final.v]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    }
  }
  close $stream
  set wrapper $work/${top}_view.v
  set stream [open $wrapper w]
  puts $stream "module ${top}_view ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $top u_view ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${top}_view
}

# clocks as the block's SDC defines them, and the same port conditions in both
create_clock -name core_clk -period 677.97 [get_ports core_clk]
foreach port {0 1 2 3 4 5 6 7} {
  create_clock -name tx_clk_$port -period 1279.87 [get_ports tx_clk_$port]
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_transition 20 [all_inputs]
set_load 10 [all_outputs]

# Both take the derates of the block's SDC: the view's delay arcs are written without
# them, so that the timer applies them as it does to any cell, and its check arcs hold
# the derated paths. Both also propagate the clocks, so that the view's arcs count from
# the clock edge at its pin, where an ideal clock would move that edge by the model's
# clock tree path.
if {$timing eq "flat"} {
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 \
    [get_pins -hierarchical u_clkrst?u_cfg_mux?u_mux/Y]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
if {$timing eq "flat"} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
}
set_propagated_clock [all_clocks]

# Each budget is 0 ps from the clock edge at the block's pin, so the slack gives the
# view's arc or constraint directly.
foreach {port clock} $ports {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

set stream [open $work/${timing}_$corner.txt w]
foreach {port clock} $ports {
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  foreach side {max min} {
    if {$input} {
      set paths [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
      error "view_paths: no $side path through $port"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    # Between core_clk and cfg_clk the setup edges lie one core_clk period apart, as
    # between the view's arcs and core_clk.
    set period [expr {min([get_property [get_property $path startpoint_clock] period], \
      [get_property [get_property $path endpoint_clock] period])}]
    if {$side eq "max"} {
      set value [expr {$period - $slack}]
    } else {
      set value [expr {$input ? -$slack : $slack}]
    }
    puts $stream [format "%s %s %s %.2f %s %s" $port [expr {$input ? "input" : "output"}] $side $value \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $stream
puts "view_paths: wrote $work/${timing}_$corner.txt"
