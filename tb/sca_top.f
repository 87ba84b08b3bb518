// Iguana-SCA top testbench files
+define+WHITE_BOX_CHECKS
rtl/common/sca_pkg.sv
rtl/common/sca_clkgate.sv
rtl/common/sca_sram.sv
rtl/common/sca_sync.sv
rtl/tile/sca_abuf.sv
rtl/tile/sca_drain.sv
rtl/tile/sca_pe.sv
rtl/tile/sca_pe_head.sv
rtl/tile/sca_pe_product.sv
rtl/tile/sca_tile.sv
rtl/top/sca_ahb_regs.sv
rtl/top/sca_collector.sv
rtl/top/sca_core_ctrl.sv
rtl/top/sca_feeder.sv
rtl/top/sca_loader.sv
rtl/top/sca_slice.sv
rtl/top/sca_sram_port.sv
rtl/top/sca_top.sv
tb/fakeram_256x128.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
tb/sca_top_tb.sv
