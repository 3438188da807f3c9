# ==============================================================================
# route.tcl
# Global-route capacity of the pixel_periphery top
# ==============================================================================

# About 265 nets cross the channel at the notch's northwest corner, on met1
# and met3. met1 keeps room for pin access and rails in the logic area, since
# full met1 capacity left 38,188 met1 shorts in run pp-r3, so met3 takes its
# full capacity instead. Trial global routes of run pp-r4's clock-tree
# database overflowed by 163 with met3 at 0.15 and by none at 0.
#
# The larger merge of run pp-r6 needs more horizontal room in the south part
# than met3 alone gives. Its clock-tree database started with an overflow of
# 4,939 and kept 202 after 30 rounds with met1 at 0.45, 47 at 0.40, and
# routed clean in 152 s at 0.35, which is trial d of run pp-r4.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.15
