# -----------------------------------------------------------------------------
# write_def.tcl: DEF of a database for the layout picture
# -----------------------------------------------------------------------------

read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
