# =============================================================================
# global_place.tcl : timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $results/3_scan.odb

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Cells are put on legal sites here already, so that the checks of this
# stage, and the stitching by location that follows it, see them on rows.
detailed_placement
global_connect

write_db      $results/4_global_place.odb
write_def     $results/4_global_place.def
write_verilog $results/4_global_place.v
