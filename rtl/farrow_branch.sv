// Farrow branch filter

module farrow_branch #(
  parameter int TAPS     = 6,
  parameter int ORDER    = 0,
  parameter int SUM_BITS = 20
) (
  input  logic                       clk_product,
  input  logic                       clk_sum,
  input  logic [TAPS-1:0][13:0]      samples,
  output logic signed [SUM_BITS-1:0] sum
);

  localparam int HALF = TAPS / 2;
  localparam int DIGITS = farrow_coeffs_pkg::COEFFICIENT_BITS;
  // a product is in steps of 2**-(13 + FRACTION_BITS) of full scale, the sum in 2**-15
  localparam int DROP = farrow_coeffs_pkg::FRACTION_BITS - 2;
  localparam int ACC_BITS = SUM_BITS + DROP;

  // bits of a signed word that holds every value within +-bound
  function automatic int signed_bits(input longint bound);
    int bits = 1;
    while ((64'sd1 <<< (bits - 1)) <= bound) begin
      bits++;
    end
    return bits;
  endfunction

  // Even coefficients are applied as an odd factor and a shift, so that no
  // product register holds bits that are always zero.
  function automatic int trailing_zeros(input int value);
    int count = 0;
    while (count < 31 && ((value >>> count) & 1) == 0) begin
      count++;
    end
    return count;
  endfunction

  // digit of the canonical signed-digit form at one position
  function automatic int csd_digit(input int value, input int position);
    int rest = value;
    int digit = 0;
    for (int k = 0; k <= position; k++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = 2 - ((rest % 4 + 4) % 4);
        rest = rest - digit;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  logic signed [ACC_BITS-1:0] product_wide [HALF];
  logic signed [ACC_BITS-1:0] total;

  for (genvar i = 0; i < HALF; i++) begin : g_tap
    localparam int COEFF = farrow_coeffs_pkg::coefficient(TAPS, 2'(ORDER), 2'(i));
    localparam int SHIFT = trailing_zeros(COEFF);
    localparam int FACTOR = COEFF >>> SHIFT;
    localparam int MAGNITUDE = FACTOR < 0 ? -FACTOR : FACTOR;
    localparam int PRODUCT_BITS = signed_bits(longint'(MAGNITUDE) <<< 14);

    logic signed [14:0]             pair;
    logic signed [PRODUCT_BITS-1:0] product_next;
    logic signed [PRODUCT_BITS-1:0] product;

    // pre-add (even order) or pre-subtract (odd order) the mirrored samples
    if (ORDER % 2 == 0) begin : g_sum
      assign pair = 15'(signed'(samples[i])) + 15'(signed'(samples[TAPS-1-i]));
    end else begin : g_difference
      assign pair = 15'(signed'(samples[i])) - 15'(signed'(samples[TAPS-1-i]));
    end

    // Build the constant product from its signed digits. Partial sums may
    // wrap, but the product itself fits PRODUCT_BITS.
    always_comb begin
      product_next = '0;
      for (int k = 0; k < DIGITS; k++) begin
        if (csd_digit(FACTOR, k) > 0) begin
          product_next = product_next + (PRODUCT_BITS'(pair) <<< k);
        end else if (csd_digit(FACTOR, k) < 0) begin
          product_next = product_next - (PRODUCT_BITS'(pair) <<< k);
        end
      end
    end

    always_ff @(posedge clk_product) begin
      product <= product_next;
    end

    assign product_wide[i] = ACC_BITS'(product) <<< SHIFT;
  end

  // sum the products and round to s.15
  always_comb begin
    total = ACC_BITS'(1) <<< (DROP - 1);
    for (int i = 0; i < HALF; i++) begin
      total = total + product_wide[i];
    end
  end

  always_ff @(posedge clk_sum) begin
    sum <= SUM_BITS'(total >>> DROP);
  end

endmodule
