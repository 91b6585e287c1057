// ----------------------------------------------------------------------------
// sram_fault_pkg.sv : stored-bit fault requests for the macro model
// ----------------------------------------------------------------------------

package sram_fault_pkg;

  int flip_writes = 0;
  int flip_bit    = 0;

endpackage
