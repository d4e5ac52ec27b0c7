# ==============================================================================
# kohuhu_rse.shift.sdc: top constraints, scan shift mode
# ==============================================================================

set ::rse_mode  shift
set ::rse_grade 1050
source constraints/kohuhu_rse.shared.sdc
