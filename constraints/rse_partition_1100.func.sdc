# ==============================================================================
# rse_partition_1100.func.sdc: partition constraints, functional mode, 1.10 GHz
# ==============================================================================

set ::rse_mode  func
set ::rse_grade 1100
source constraints/rse_partition.shared.sdc
