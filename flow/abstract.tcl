# =============================================================================
# abstract.tcl : abstract LEF and timing views of a level
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The driving cell of the block's constraints would be counted into every arc
# of the view, so the view is written without it. Each corner is written in a
# session of its own, since with several corners loaded the fast view would
# take the slow clock-to-output.
set ::no_driving_cell 1
open_stage $results/final.odb

# The layout's own exceptions stay out of the views. At the top they take
# the hold checks off the llr inputs, which the integrator must see.
if {[info commands ::layout_exceptions] ne ""} {
  rename ::layout_exceptions {}
}
clock_tree_constraints
routed_parasitics $results/abstract_$corner.spef

set view [string tolower $corner]
write_timing_model -library_name ${level}_$view -cell_name $level $results/${level}_$view.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
