# ==============================================================================
# rse_partition.shift.sdc: partition constraints, scan shift mode
# ==============================================================================

set ::rse_mode  shift
set ::rse_grade 1050
source constraints/rse_partition.shared.sdc
