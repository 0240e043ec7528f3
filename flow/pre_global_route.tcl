# Before global routing

# Reserve more of the lower layers, which the cells' pins and the SRAM pin
# edges crowd, so that detailed routing converges. Set here and not in the
# floorplan, because the placer reads the adjustments too and inflates cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Keep tie cells off their neighbours, since some pairs break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source $::env(PCC_ROOT)/flow/data_buffers.tcl
