# ===========================================================================
# brezice_mcr_shift.sdc Block constraints, scan shift mode
# ===========================================================================

set mcr_mode shift
source [file join [file dirname [info script]] brezice_mcr_common.sdc]
