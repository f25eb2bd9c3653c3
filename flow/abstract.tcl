# =============================================================================
# abstract.tcl : lane LEF and timing view for the top
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The driving cell of the block's constraints would be counted into every arc
# of the view, so the view is written without it.
set ::no_driving_cell 1
open_stage $results/5_place.odb
estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name ${level}_$view -cell_name $level $results/${level}_$view.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
