// Symbol status packets

module status_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // solve result
  input  logic        solve_valid,
  input  logic [31:0] solve_delta,
  input  logic        weight_low,
  input  logic        denom_low,

  // loop update
  input  logic        nco_load,
  input  logic        applied,
  input  logic        rate_clipped,
  input  logic [11:0] symbol_count,
  input  logic [23:0] nco_rate,
  input  logic [7:0]  lost_count,

  // words to the output FIFO
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [10:0] out_index,
  output logic        out_last,
  output logic        done
);

  logic [31:0] delta;
  logic        delta_low;
  logic        weight_short;
  logic [7:0]  lost;
  logic        sending;
  logic [1:0]  word;
  logic [31:0] next_data;
  logic [1:0]  word_index;
  logic        packet_clk;

  // The held words change only around a solve and its packet, so their
  // clock runs only then.
  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (solve_valid || nco_load || sending),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  // hold the solve result
  always_ff @(posedge packet_clk) begin
    if (solve_valid) begin
      delta        <= solve_delta;
      weight_short <= weight_low;
      delta_low    <= denom_low;
    end
  end

  // hold the lost count for the last word
  always_ff @(posedge packet_clk) begin
    if (nco_load) begin
      lost <= lost_count;
    end
  end

  // pick the next word
  always_comb begin
    case (word)
      2'd0:    next_data = {4'h1, symbol_count, 13'd0, delta_low, weight_short, applied};
      2'd1:    next_data = delta;
      2'd2:    next_data = {{8{nco_rate[23]}}, nco_rate};
      default: next_data = {4'h2, 19'd0, rate_clipped, lost};
    endcase
  end

  // Send the header in the cycle after the NCO load and the other three words
  // behind it. The rate is read live because it changes only at a solve.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending   <= 1'b0;
      word      <= 2'd0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      if (nco_load) begin
        sending <= 1'b1;
      end else if (word == 2'd3) begin
        sending <= 1'b0;
      end
      if (nco_load || sending) begin
        word <= word + 2'd1;
      end
      out_valid <= nco_load || sending;
      out_last  <= sending && (word == 2'd3);
    end
  end

  // The packet is done as its last word is written.
  assign done      = out_last;
  assign out_index = {9'd0, word_index};

  // data of the word in flight
  always_ff @(posedge packet_clk) begin
    if (nco_load || sending) begin
      out_data   <= next_data;
      word_index <= word;
    end
  end

endmodule
