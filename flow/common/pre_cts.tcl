# ============================================================================
# pre_cts.tcl : clock wire model for the tree builder
# ============================================================================

# The platform models clock wires at 51 ohm/um, while the tree is routed on
# M5 at about 19, so the builder would insert too many buffers.
set_wire_rc -clock -layer M5
