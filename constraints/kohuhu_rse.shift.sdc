# ==============================================================================
# kohuhu_rse.shift.sdc: top constraints, scan shift mode
# ==============================================================================

set ::rse_mode shift
source constraints/kohuhu_rse.shared.sdc
