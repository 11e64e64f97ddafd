# ===========================================================================
# mcr_tile_shift.sdc    Tile constraints, scan shift mode
# ===========================================================================

set mcr_mode shift
source [file join [file dirname [info script]] mcr_tile_common.sdc]
