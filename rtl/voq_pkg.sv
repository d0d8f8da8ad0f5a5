package voq_pkg;

  // VOQs per slice, 128 to 256; voq_slice takes it as its default so that the
  // top instantiates the hardened slice without a parameter override
  localparam int VOQS = 128;

endpackage
