`timescale 1ns/1ps

// ==========================================================================
// axi_reset_released.sv : reset check with rst_axi_n never asserted
// ==========================================================================

module axi_reset_released;

    xcheck_tb #(.AXI_RESET_CYCLES(0)) harness ();

endmodule
