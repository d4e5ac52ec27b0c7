# ==============================================================================
# rse_partition.func.sdc: partition constraints, functional mode
# ==============================================================================

set ::rse_mode  func
set ::rse_grade 1050
source constraints/rse_partition.shared.sdc
