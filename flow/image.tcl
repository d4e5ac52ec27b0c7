# ==============================================================================
# image.tcl: DEF of a checkpoint for the layout picture
# ==============================================================================

read_db build/$::env(DESIGN)/$::env(STAGE).odb
write_def build/$::env(DESIGN)/$::env(STAGE).def
