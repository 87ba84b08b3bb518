// Iguana-SCA tile testbench files
rtl/common/sca_pkg.sv
rtl/common/sca_clkgate.sv
rtl/tile/sca_abuf.sv
rtl/tile/sca_pe_head.sv
rtl/tile/sca_pe_product.sv
rtl/tile/sca_pe.sv
rtl/tile/sca_drain.sv
rtl/tile/sca_tile.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/sca_tile_tb.sv
