// ----------------------------------------------------------------------------
// panay_pkg.sv : block formats and common constants
// ----------------------------------------------------------------------------

package panay_pkg;

  // 66b blocks
  localparam logic [65:0] IDLE_BLOCK  = {2'b10, 8'h1E, 56'h0};
  localparam logic [65:0] ERROR_BLOCK = {2'b10, 8'h1E, {8{7'h1E}}};

  // Overflow limit in slot positions (seven calendars)
  localparam int OVERFLOW_FILL = 140;

endpackage
