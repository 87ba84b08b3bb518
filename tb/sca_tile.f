// Iguana-SCA tile testbench files
rtl/common/sca_pkg.sv
rtl/common/sca_clkgate.sv
rtl/tile/sca_abuf.sv
rtl/tile/sca_pe_head.sv
rtl/tile/sca_pe_product.sv
rtl/tile/sca_pe.sv
rtl/tile/sca_drain.sv
rtl/tile/sca_tile.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/sca_tile_tb.sv
