# =============================================================================
# harq_top.func.sdc : harq_top constraints, functional mode
# =============================================================================
set sdc_mode func
source [file join [file dirname [info script]] harq_top.sdc]
