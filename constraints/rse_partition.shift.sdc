# ==============================================================================
# rse_partition.shift.sdc: partition constraints, scan shift mode
# ==============================================================================

set ::rse_mode shift
source constraints/rse_partition.shared.sdc
