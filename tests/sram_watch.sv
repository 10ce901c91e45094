// SRAM enable watch
package sram_watch;

  // Set by the SRAM model, read by the testbench
  bit attached = 1'b0;
  longint unsigned enables = 0;

endpackage
