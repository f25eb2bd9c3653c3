# =============================================================================
# harq_lane.func.sdc : harq_lane constraints, functional mode
# =============================================================================
set sdc_mode func
source [file join [file dirname [info script]] harq_lane.sdc]
