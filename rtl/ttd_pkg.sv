// Sizes shared by the Iguazu-TTD partition and top.
package ttd_pkg;

  localparam int FRAC_BITS = 8;  // fractional-delay resolution, 8 to 12

endpackage
