// Temporal vector scaling

module kitwe_mv_scale (
  input  logic               core_clk,
  input  logic [6:0]         significand,
  input  logic [3:0]         shift,
  input  logic [12:0]        factor,
  output logic [17:0]        scaled
);

  logic               negative;
  logic [7:0]         bias;
  logic [7:0]         extended;
  logic [3:0]         digit_negative;
  logic [13:0]        row [4];
  logic [7:0]         constant;
  logic [3:0]         right;
  logic [3:0]         coarse_select;
  logic [3:0]         fine_select;
  logic [8:0]         high_mask;
  logic [13:0]        row_q [4];
  logic [7:0]         constant_q;
  logic [3:0]         coarse_q;
  logic [3:0]         fine_q;
  logic [8:0]         mask_q;
  logic signed [20:0] product;
  logic signed [20:0] product_q;
  logic [3:0]         coarse_qq;
  logic [3:0]         fine_qq;
  logic [8:0]         mask_qq;
  logic [26:0]        widened;
  logic [26:0]        coarse;
  logic [26:0]        quotient;
  logic               too_high;
  logic               too_low;
  logic [17:0]        clipped;

  // Fold the rounding of the divide by 256 into the product
  // The bias is 127 >> shift, or 128 >> shift for a negative product, because the low shift bits of the shifted product are zero.
  assign negative = factor[12] ^ significand[6];

  always_comb begin
    bias = 8'd0;
    if (shift < 4'd8) begin
      bias = (8'd127 + 8'(negative)) >> shift;
    end
  end

  // Form the radix-4 Booth partial products
  assign extended = {significand[6], significand};

  always_comb begin
    for (int digit = 0; digit < 4; digit++) begin
      logic low;
      logic middle;
      logic high;
      logic [13:0] multiple;

      low = (digit == 0) ? 1'b0 : extended[2*digit - 1];
      middle = extended[2*digit];
      high = extended[2*digit + 1];
      multiple = 14'd0;
      if (middle ^ low) begin
        multiple = {factor[12], factor};
      end
      if ((high & !middle & !low) | (!high & middle & low)) begin
        multiple = {factor, 1'b0};
      end
      digit_negative[digit] = high;
      row[digit] = multiple ^ {14{high}};
    end
  end

  assign constant = bias + {1'b0, digit_negative[3], 1'b0, digit_negative[2], 1'b0, digit_negative[1], 1'b0, digit_negative[0]};

  // Decode the right shift by 14 less the exponent shift, and the bits that overflow after it
  assign right = 4'd14 - shift;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      coarse_select[index] = right[3:2] == 2'(index);
      fine_select[index] = right[1:0] == 2'(index);
    end
    for (int index = 0; index < 9; index++) begin
      high_mask[index] = 4'(index) >= right;
    end
  end

  always_ff @(posedge core_clk) begin
    row_q <= row;
    constant_q <= constant;
    coarse_q <= coarse_select;
    fine_q <= fine_select;
    mask_q <= high_mask;
  end

  // Sum the partial products
  assign product = 21'($signed(row_q[0])) + (21'($signed(row_q[1])) << 2) + (21'($signed(row_q[2])) << 4) + (21'($signed(row_q[3])) << 6) + 21'(constant_q);

  always_ff @(posedge core_clk) begin
    product_q <= product;
    coarse_qq <= coarse_q;
    fine_qq <= fine_q;
    mask_qq <= mask_q;
  end

  // Shift right in steps of four, then of one
  assign widened = {product_q, 6'd0};

  always_comb begin
    coarse = '0;
    quotient = '0;
    for (int index = 0; index < 4; index++) begin
      if (coarse_qq[index]) begin
        coarse = coarse | 27'($signed(widened) >>> (4*index));
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (fine_qq[index]) begin
        quotient = quotient | 27'($signed(coarse) >>> index);
      end
    end
  end

  // Clip to the 18-bit vector range, detecting overflow from the product beside the shift
  assign too_high = !product_q[20] & ((product_q[19:11] & mask_qq) != 9'd0);
  assign too_low = product_q[20] & ((product_q[19:11] | ~mask_qq) != 9'h1ff);

  always_comb begin
    clipped = quotient[17:0];
    if (too_high) begin
      clipped = 18'h1ffff;
    end
    if (too_low) begin
      clipped = 18'h20000;
    end
  end

  always_ff @(posedge core_clk) begin
    scaled <= clipped;
  end

endmodule
