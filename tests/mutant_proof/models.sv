// Models for the block-level proof: a clock gate as a latch on the enable
// while the clock is low, written in the form that the prover's
// declockgate step turns into a clock enable, and the two SRAM macros with
// their read data left undriven, which the proof's script makes free.

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  logic open_latch;
  always_latch begin
    if (!clk) open_latch = enable | test_enable;
  end
  assign gated_clk = clk & open_latch;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);
endmodule

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic        wmask0,
  input  logic [9:0]  addr0,
  input  logic [7:0]  din0,
  output logic [7:0]  dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [9:0]  addr1,
  output logic [7:0]  dout1
);
endmodule
