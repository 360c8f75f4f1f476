// Way-0 and way-1 bucket hashes of a flow key.
module flc_bucket_hash
  import flc_pkg::*;
  import flc_h3_pkg::*;
(
  input  logic [KEY_BITS-1:0]    key,
  output logic [BUCKET_BITS-1:0] bucket0,
  output logic [BUCKET_BITS-1:0] bucket1
);

  for (genvar j = 0; j < BUCKET_BITS; j++) begin : g_bit
    assign bucket0[j] = ^(key & h3_0_mask(j));
    assign bucket1[j] = ^(key & h3_1_mask(j));
  end

endmodule
