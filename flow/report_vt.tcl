# ==============================================================================
# report_vt.tcl: threshold-voltage share of the standard cells
# ==============================================================================

# Taps, fill and macros are not counted. SLVT above a quarter of the cells
# is an error.
proc report_vt_share {file} {
    array set count {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        if {[string match TAPCELL* [$master getName]]} continue
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} continue
        incr count($flavour)
        incr total
    }
    set report [open $file w]
    puts $report [format "%-6s %8s %7s" flavour cells share]
    foreach flavour {L R SL} {
        set share [expr {$total ? 100.0 * $count($flavour) / $total : 0.0}]
        puts $report [format "%-6s %8d %6.1f%%" ${flavour}VT $count($flavour) $share]
    }
    puts $report [format "%-6s %8d" total $total]
    close $report

    set slvt_share [expr {$total ? 100.0 * $count(SL) / $total : 0.0}]
    puts [format "vt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $total $count(L) $count(R) $count(SL) $slvt_share]
    if {$slvt_share > 25.0} {
        error [format "SLVT share %.1f%% is above 25%%" $slvt_share]
    }
}
