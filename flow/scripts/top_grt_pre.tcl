# Before global routing of mha_top

# M6 is the only horizontal layer over the regfile columns, and the overflow of the first
# runs was all there. M6 has no pins and few vias to leave room for, so it gets 15% of
# derating instead of the platform's 25%.
set_global_routing_layer_adjustment M6 0.15
