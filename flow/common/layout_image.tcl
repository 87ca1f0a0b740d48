# ============================================================================
# layout_image.tcl : picture of the placed block
# ============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(IMAGE_DEF) $::env(OBJECTS_DIR)/3_place.def
if {![info exists ::env(IMAGE_PNG)]} {
  set ::env(IMAGE_PNG) $::env(REPORTS_DIR)/3_place.png
}
write_def $::env(IMAGE_DEF)

# The GUI's own save_image fails without a display, so KLayout draws it.
exec klayout -b -r [file join [file dirname [info script]] layout_image.py] >@ stdout 2>@ stderr
