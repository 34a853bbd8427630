// Macro port selects

// A macro port takes a clock edge only in a cycle that selects it, so a
// select without a use costs power that no output shows. Every read select
// must come with an issued tone.
module select_check (
  input logic       clk,
  input logic       issue,
  input logic [3:0] coef_read,
  input logic [1:0] bits_read,
  input logic [1:0] error_read
);

  int reads;

  always @(posedge clk) begin
    if (!issue && (|coef_read || |bits_read || |error_read)) begin
      $display("CHECK FAIL %0t: macro read selected without an issued tone (coef %b, bits %b, error %b)",
               $time, coef_read, bits_read, error_read);
      $error("macro read selected without an issued tone");
    end
    reads <= reads + $countones({coef_read, bits_read, error_read});
  end

  final $display("select check: %0d read selects, every one with an issued tone", reads);

endmodule

bind tone_pipeline select_check u_select_check (
  .clk        (clk),
  .issue      (issue),
  .coef_read  (coef_read),
  .bits_read  (bits_read),
  .error_read (error_read)
);
