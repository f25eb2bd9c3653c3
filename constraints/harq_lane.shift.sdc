# =============================================================================
# harq_lane.shift.sdc : harq_lane constraints, scan shift mode
# =============================================================================
set sdc_mode shift
source [file join [file dirname [info script]] harq_lane.sdc]
