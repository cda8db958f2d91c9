// ----------------------------------------------------------------------------
// header_check.sv  CRC-16 of fragment header bits 63:16
// ----------------------------------------------------------------------------
module header_check (
  input  logic [47:0] header_bits,
  output logic [15:0] check
);

  // Polynomial 0x1021, initial value 0, most significant bit first
  always_comb begin
    logic [15:0] remainder;
    logic        feedback;

    remainder = 16'd0;
    for (int i = 47; i >= 0; i--) begin
      feedback  = remainder[15] ^ header_bits[i];
      remainder = {remainder[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    check = remainder;
  end

endmodule
