# ===========================================================================
# mcr_tile_func.sdc     Tile constraints, functional mode
# ===========================================================================

set mcr_mode func
source [file join [file dirname [info script]] mcr_tile_common.sdc]
