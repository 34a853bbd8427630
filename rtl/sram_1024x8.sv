// SRAM wrapper, 1024 x 8

module sram_1024x8 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,

  // port 0, writes only
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [7:0]  write_data,

  // port 1, reads
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [7:0]  read_data
);

  logic       write_select_n;
  logic       read_select_n;
  logic       write_clk;
  logic       read_clk;
  logic [7:0] macro_data;

  // Deselect both ports in scan so that shift patterns never write a table.
  assign write_select_n = !write_enable || scan_mode;
  assign read_select_n  = !read_enable || scan_mode;

  // Each port's clock runs only in the cycles that select the port, so that
  // an idle port takes no clock edge. In shift mode scan_en opens both gates
  // and the macro sees the free clock with both ports deselected; in capture
  // mode the ports stay deselected and the gates closed.
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (!write_select_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!read_select_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Port 0 never reads, so its read data stays open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (macro_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The read data holds only until just after the next rising edge, so it
  // is captured there with nothing between the macro and this flop.
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
