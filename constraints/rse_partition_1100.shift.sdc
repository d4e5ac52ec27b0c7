# ==============================================================================
# rse_partition_1100.shift.sdc: partition constraints, scan shift mode
# ==============================================================================

set ::rse_mode  shift
set ::rse_grade 1100
source constraints/rse_partition.shared.sdc
