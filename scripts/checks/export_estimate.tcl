# ============================================================================
# export_estimate.tcl : netlist and estimated parasitics of a database
# ============================================================================
# Run through the flow's run target, which gives the corners' libraries.
# Before routing there is no extracted SPEF, so the timing checks read the
# placement estimate written here instead, one file for each corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(CHECK_ODB)
set out $::env(CHECK_OUT)
if {![file isfile $database]} {
  error "export_estimate.tcl: $database does not exist"
}
file mkdir $out

read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement -spef_file $out/estimate.spef
write_verilog -remove_cells [find_physical_only_masters] $out/netlist.v

# The platform has one set of layer values, so every corner's estimate is
# the same, and one file serves them all.
set corners $::env(CORNERS)
set first $out/estimate_[lindex $corners 0].spef
foreach corner $corners {
  set spef $out/estimate_$corner.spef
  if {![file isfile $spef]} {
    error "export_estimate.tcl: no estimate written for the $corner corner"
  }
  if {[catch {exec cmp -s $first $spef}]} {
    error "export_estimate.tcl: the estimates differ between corners"
  }
}
file rename -force $first $out/estimate.spef
foreach corner [lrange $corners 1 end] {
  file delete $out/estimate_$corner.spef
}
