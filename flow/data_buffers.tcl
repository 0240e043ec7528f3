# Data buffering cells

# Keep the clock buffers and inverters out of repair, so that data nets get
# the kit's data buffers. On route-f, repair drove one SRAM read path
# through nine clkbuf_2 cells, whose weak drive cost 0.3 ns a stage.
set_dont_use [get_lib_cells */sky130_fd_sc_hd__clkbuf_*]
set_dont_use [get_lib_cells */sky130_fd_sc_hd__clkinv_*]
set_dont_use [get_lib_cells */sky130_fd_sc_hd__clkinvlp_*]
