# ==============================================================================
# image.tcl: DEF of a checkpoint for the layout picture
# ==============================================================================

set grade_suffix [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? "_$::env(GRADE)" : ""}]
read_db build/$::env(DESIGN)$grade_suffix/$::env(STAGE).odb
write_def build/$::env(DESIGN)$grade_suffix/$::env(STAGE).def
