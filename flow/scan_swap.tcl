# =============================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $results/2_pdn.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# Every DFFHQN becomes the SDFH of the same size and threshold. The
# synchronizer stages that the level names stay plain, to keep them off the
# chains (the first stage at least), and the
# reset synchronizers have an asynchronous clear, for which ASAP7 has no scan
# flip-flop.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  if {[regexp $synchronizer_plain_stages $name]} {
    incr kept
    continue
  }

  # The scan flip-flop has two more pins, so it replaces the cell under the
  # same name instead of a master swap.
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable

  # Each scan input is held on its own output until the chains are stitched
  # by location after global placement.
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

global_connect

set asynchronous 0
foreach inst [$block getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    incr asynchronous
  }
}

puts "SCAN swapped to scan flip-flops        $swapped"
puts "SCAN synchronizer stages kept plain    $kept"
puts "SCAN asynchronous flip-flops kept      $asynchronous"

write_db  $results/3_scan.odb
write_def $results/3_scan.def
