# ==============================================================================
# kohuhu_rse.func.sdc: top constraints, functional mode
# ==============================================================================

set ::rse_mode  func
set ::rse_grade 1050
source constraints/kohuhu_rse.shared.sdc
