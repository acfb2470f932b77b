# Threshold swaps on the routed database of one level
# Cells on the late paths take the faster flavour of the same footprint, so no
# wire moves and the routing stays as it is. SLVT stays with the clock tree
# unless the level frees it for these swaps (eco_fast_flavours).

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

source flow/lib/platform.tcl
read_db $results/routed.odb

source flow/$design/setup.tcl
set_dont_use $dont_use_cells
source flow/lib/scenes.tcl
source flow/$design/eco.tcl
source flow/lib/stage_report.tcl

# The extraction goes through a SPEF as at the final stage: read straight from
# the extractor, the clock trunks kept their estimate and the top's register
# clocks read 40 ps early.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco_routed.spef
read_spef $results/eco_routed.spef
stage_report routed

# the pins of a master, as layer and box of every shape
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# A few flavours draw their pins apart from the others, and the wires that reach
# the old pins would miss the new ones, so those flavours are left out.
set db [ord::get_db]
set apart {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    foreach flavour {L R} {
      if {[regexp "^(.*)_ASAP7_75t_$flavour\$" $name -> base]} {
        foreach other {L R} {
          set twin [$db findMaster ${base}_ASAP7_75t_$other]
          if {$other ne $flavour && $twin ne "NULL" && [pin_shapes $master] ne [pin_shapes $twin]} {
            lappend apart $name
            break
          }
        }
      }
    }
  }
}
set apart [lsort -unique $apart]
puts "threshold swaps: [llength $apart] masters left out for their pin shapes"
set_dont_use $apart

# Swaps go one way only, from RVT to LVT. The repair also counts a change
# between cells of one footprint as a swap, such as a hold cell for a buffer or
# BUFx4f for BUFx5, whose pins lie apart, so those cells are held as they are.
set_dont_use {*_ASAP7_75t_R BUFx4f_*}
if {[info exists eco_fast_flavours]} {
  foreach flavour $eco_fast_flavours {
    unset_dont_use "*_ASAP7_75t_$flavour"
  }
  set_dont_use {BUFx4f_*}
}
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {HB*} [[$inst getMaster] getName]] || [string match {BUFx4f_*} [[$inst getMaster] getName]]
      || [string match {BUFx5_*} [[$inst getMaster] getName]]} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]

# partition clock pins and input delay cells, where the level sets them
source flow/lib/port_eco.tcl
if {[info exists eco_partition_clock_buffers]} {
  balance_partition_clocks $eco_partition_clock_buffers $eco_input_setup_scene
}
if {[info exists eco_input_ports]} {
  relax_input_delay_cells $eco_input_ports
}
if {[info exists eco_input_fast_hold_keep]} {
  speed_up_inputs $eco_input_ports $eco_input_fast_hold_keep
}
if {[info exists eco_input_hold_target]} {
  slow_early_inputs $eco_input_ports $eco_input_hold_target $eco_input_setup_keep
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -setup_margin $eco_setup_margin

# any swap that changed pin shapes all the same is taken back
set swapped 0
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] eq [$inst getMaster]} {
    continue
  }
  incr swapped
  set old [dict get $masters $name]
  if {[pin_shapes $old] ne [pin_shapes [$inst getMaster]]} {
    $inst swapMaster $old
    incr restored
  }
}
puts "threshold swaps: $swapped cells, $restored taken back for their pin shapes"
if {[info exists eco_delay_cell_target]} {
  speed_up_delay_cells $eco_input_setup_scene $eco_delay_cell_target $eco_input_hold_keep
}
unset_dont_touch [get_cells $held]
check_wiring
stage_report eco

write_db $results/eco.odb
