# ==============================================================================
# rse_partition.func.sdc: partition constraints, functional mode
# ==============================================================================

set ::rse_mode func
source constraints/rse_partition.shared.sdc
