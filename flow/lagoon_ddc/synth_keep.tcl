# ===========================================================================
# synth_keep.tcl : line buffer units kept as modules of their own
# ===========================================================================

# Flat synthesis would merge the eight units' equal control registers into
# one, which would then drive all eight tiles from one end of the spine.
# The front end names each unit's module after its instance.
setattr -mod -set keep_hierarchy 1 {lb_unit$*}
