# ============================================================================
# layout_image.tcl : picture of a placed or routed block
# ============================================================================

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(IMAGE_DEF) $::env(OBJECTS_DIR)/$stage.def
if {![info exists ::env(IMAGE_PNG)]} {
  set ::env(IMAGE_PNG) $::env(REPORTS_DIR)/$stage.png
}
write_def $::env(IMAGE_DEF)

# The GUI's own save_image fails without a display, so KLayout draws it.
exec klayout -b -r [file join [file dirname [info script]] layout_image.py] >@ stdout 2>@ stderr
