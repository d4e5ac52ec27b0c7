# ==============================================================================
# kohuhu_rse_1100.func.sdc: top constraints, functional mode, 1.10 GHz
# ==============================================================================

set ::rse_mode  func
set ::rse_grade 1100
source constraints/kohuhu_rse.shared.sdc
