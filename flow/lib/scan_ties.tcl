# Scan inputs tied low next to their flops

# Until the chains are stitched, the SI pins in each 5 um square share one
# tie-low cell among them, so that no tie net crosses the level and repair
# leaves them alone.
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set shared_net [$block findNet scan_tie_low]
set square [ord::microns_to_dbu 5.0]

set squares {}
foreach iterm [$shared_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SI"} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend squares [list [expr {$x / $square}] [expr {$y / $square}]] $iterm
}

set index 0
dict for {key iterms} $squares {
  set net [odb::dbNet_create $block scan_tie_low_$index]
  set tie [odb::dbInst_create $block $tie_master scan_tie_low_$index]
  [$tie findITerm L] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $tie setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
  $tie setPlacementStatus PLACED
  incr index
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $shared_net
global_connect
set_dont_touch [get_nets scan_tie_low_*]
puts "scan ties: $index tie cells"
