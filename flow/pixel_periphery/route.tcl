# ==============================================================================
# route.tcl
# Global-route capacity of the pixel_periphery top
# ==============================================================================

# Every wire to groups 6 and 7 and to the link pins passes the channel at the
# notch's northwest corner, about 263 nets across 81.6 um, since the partitions
# and the notch take all other room. At the common adjustment of 0.15 that
# cross-section is a few tracks short, and global routing detours through the
# notch. The horizontal layers therefore keep their full capacity.
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met3 0.0
