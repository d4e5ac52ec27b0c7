# ==============================================================================
# kohuhu_rse.func.sdc: top constraints, functional mode
# ==============================================================================

set ::rse_mode func
source constraints/kohuhu_rse.shared.sdc
