# =============================================================================
# harq_top.shift.sdc : harq_top constraints, scan shift mode
# =============================================================================
set sdc_mode shift
source [file join [file dirname [info script]] harq_top.sdc]
