// ===========================================================================
// rectify.v : REC_HIGH read data merged into the response register
// ===========================================================================

// The access and REC_HIGH flops have QN only, so they are taken inverted.
// The old data is the present D of response_read_data[8:0], which is
// already correct for every cycle without a read of REC_HIGH.
module rec_high_rectify (
  input  wire [8:0] old_data,
  input  wire       access_valid_n,
  input  wire [9:0] access_address_n,
  input  wire [8:0] record_high_n,
  output wire [8:0] new_data
);

  wire selected;

  assign selected = !access_valid_n && (access_address_n == ~10'h011);
  assign new_data = old_data | ({9{selected}} & ~record_high_n);

endmodule
