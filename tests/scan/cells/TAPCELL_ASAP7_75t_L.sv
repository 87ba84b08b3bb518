// ASAP7 well tap, no logic
module TAPCELL_ASAP7_75t_L;
endmodule
