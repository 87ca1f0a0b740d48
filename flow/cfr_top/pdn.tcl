# ============================================================================
# pdn.tcl : power grid of the top, M1 to M9
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the standard-cell rows
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Straps over rows and tiles, and the mesh. M8 at twice M9's density spreads
# the current from the single M9 strap under each bump pad.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 5.4

# Vias. The default arrays between M6 and M7, and between M8 and M9, break
# the cut spacing rules, so their cut pitch is given.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Tiles: their M6 straps meet the M7 straps above them. With a halo of 1 um
# the rails beside each tile lost their M2 to M5 vias over its whole width
# (PDN-0195) and read 31 mV of drop; at 0.5 um every stack fits.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells cfr_tile -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply pins meet the M5 straps above them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1 1 1 1}
add_pdn_connect -grid srams -layers {M4 M5}
