# ===========================================================================
# brezice_mcr_func.sdc  Block constraints, functional mode
# ===========================================================================

set mcr_mode func
source [file join [file dirname [info script]] brezice_mcr_common.sdc]
