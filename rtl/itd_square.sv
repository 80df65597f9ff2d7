module itd_square (
  input  logic [15:0] magnitude,
  input  logic        negative,
  output logic [32:0] square
);

  // rows of the folded array: bit i on the diagonal, bit pairs i<j once at weight i+j+1
  logic [32:0] rows [17];
  logic [32:0] total;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (magnitude[i]) begin
        rows[i] = ((33'(magnitude) >> (i + 1)) << (2 * i + 2)) | (33'(1) << (2 * i));
      end else begin
        rows[i] = '0;
      end
    end

    // the operand arrives in ones' complement; (u + 1)^2 = u^2 + 2u + 1
    if (negative) begin
      rows[16] = (33'(magnitude) << 1) + 33'(1);
    end else begin
      rows[16] = '0;
    end

    total = '0;
    for (int i = 0; i < 17; i++) begin
      total = total + rows[i];
    end
  end

  assign square = total;

endmodule
