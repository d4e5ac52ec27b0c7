# ==============================================================================
# kohuhu_rse_1100.shift.sdc: top constraints, scan shift mode, 1.10 GHz
# ==============================================================================

set ::rse_mode  shift
set ::rse_grade 1100
source constraints/kohuhu_rse.shared.sdc
