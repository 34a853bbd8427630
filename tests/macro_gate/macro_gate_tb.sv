// SRAM wrapper clock gates

`timescale 1ns / 1ps

module macro_gate_tb;

  // wrapper under test
`ifdef SRAM_512X32
  localparam string WRAPPER = "sram_512x32";
  localparam int ADDRESS_BITS = 9;
  localparam int DATA_BITS = 32;
  localparam bit MASKED = 1'b1;
`elsif SRAM_1024X8
  localparam string WRAPPER = "sram_1024x8";
  localparam int ADDRESS_BITS = 10;
  localparam int DATA_BITS = 8;
  localparam bit MASKED = 1'b0;
`endif
  localparam int MASK_BITS = DATA_BITS / 8;
  localparam int WORDS = 1 << ADDRESS_BITS;

  // clock and drive
  localparam real PERIOD = 10.0;
  localparam real DRIVE_DELAY = 2.0;

  // minimum figures of a run
  localparam int SCAN_WRITES_MINIMUM = 20;
  localparam int SCAN_READBACKS_MINIMUM = 10;
  localparam int REPORT_LIMIT = 10;

  logic                    clk = 1'b0;
  logic                    scan_en;
  logic                    scan_mode;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [DATA_BITS-1:0]    write_data;
  logic [MASK_BITS-1:0]    write_mask;
  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [DATA_BITS-1:0]    read_data;

  always #(PERIOD / 2.0) clk = !clk;

`ifdef SRAM_512X32
  sram_512x32 dut (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );
`elsif SRAM_1024X8
  sram_1024x8 dut (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );
`endif

  // reference memory
  logic [DATA_BITS-1:0] memory [WORDS];
  bit                   blocked [int];

  // counts
  int seed = 0;
  int errors = 0;
  int cycles = 0;
  int write_clock_cycles = 0;
  int read_clock_cycles = 0;
  int write_edges = 0;
  int read_edges = 0;
  int writes = 0;
  int partial_writes = 0;
  int reads_compared = 0;
  int shift_cycles = 0;
  int capture_cycles = 0;
  int test_enable_cycles = 0;
  int scan_writes = 0;
  int scan_readbacks = 0;
  real next_rise = PERIOD / 2.0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("MISMATCH %s seed %0d cycle %0d: %s", WRAPPER, seed, cycles, message);
  endfunction

  function automatic logic [DATA_BITS-1:0] byte_mask(logic [MASK_BITS-1:0] mask);
    logic [DATA_BITS-1:0] bits;
    for (int index = 0; index < MASK_BITS; index++) bits[8 * index +: 8] = {8{mask[index]}};
    return bits;
  endfunction

  // macro clock edges
  // An edge of a port clock counts only at the time of a rising edge of clk,
  // so that a glitch or a late edge is reported even where the cycle's count
  // is right.
  always @(posedge dut.u_macro.clk0) begin
    write_edges++;
    if (dut.u_macro.clk0 !== 1'b1) fail($sformatf("clk0 goes to %b", dut.u_macro.clk0));
    if ($realtime != next_rise) fail($sformatf("clk0 rises at %.3f ns, not at a rising edge of clk", $realtime));
  end

  always @(posedge dut.u_macro.clk1) begin
    read_edges++;
    if (dut.u_macro.clk1 !== 1'b1) fail($sformatf("clk1 goes to %b", dut.u_macro.clk1));
    if ($realtime != next_rise) fail($sformatf("clk1 rises at %.3f ns, not at a rising edge of clk", $realtime));
  end

  // cycle checks
  // The inputs of the cycle are taken at the rising edge, before the bench
  // drives the next ones. Edge counts and read data are checked a quarter
  // period later, and the read data again after the falling edge.
  logic                 read_pending = 1'b0;
  logic [DATA_BITS-1:0] read_expected;
  int                   read_from;

  always @(posedge clk) begin
    automatic logic [3:0] inputs = {write_enable, read_enable, scan_mode, scan_en};
    automatic logic write_due = write_enable && !scan_mode;
    automatic logic read_due = read_enable && !scan_mode;
    automatic logic write_clock_due = write_due || scan_en;
    automatic logic read_clock_due = read_due || scan_en;
    automatic int write_edges_before = write_edges;
    automatic int read_edges_before = read_edges;
    automatic logic check_read = read_pending;
    automatic logic [DATA_BITS-1:0] expected = read_expected;
    automatic int address = read_from;
    automatic logic [DATA_BITS-1:0] mask;

    // check inputs
    if ($isunknown({scan_en, scan_mode, write_enable, read_enable}))
      $fatal(1, "macro_gate: bench error, a control input is unknown at cycle %0d", cycles);
    if (write_due && read_due && write_address == read_address)
      $fatal(1, "macro_gate: bench error, read and write of address %0d in cycle %0d", read_address, cycles);

    // count selected cycles
    cycles++;
    if (write_clock_due) write_clock_cycles++;
    if (read_clock_due) read_clock_cycles++;
    if (scan_mode && scan_en) shift_cycles++;
    if (scan_mode && !scan_en) capture_cycles++;
    if (!scan_mode && scan_en) test_enable_cycles++;

    // take the expected read data
    read_pending = read_due;
    if (read_due) begin
      read_expected = memory[read_address];
      read_from = read_address;
      if (blocked.exists(read_address)) begin
        scan_readbacks++;
        blocked.delete(read_address);
      end
    end

    // update the reference
    mask = MASKED ? byte_mask(write_mask) : '1;
    if (write_due) begin
      memory[write_address] = (memory[write_address] & ~mask) | (write_data & mask);
      writes++;
      if (mask != '1) partial_writes++;
      blocked.delete(write_address);
    end
    if (write_enable && scan_mode) begin
      scan_writes++;
      blocked[write_address] = 1'b1;
    end

    // check edges and read data
    #(PERIOD / 4.0);
    next_rise += PERIOD;
    if (write_edges - write_edges_before != int'(write_clock_due))
      fail($sformatf("%0d clk0 edges, %0d expected (write_enable %b, scan_mode %b, scan_en %b)",
                     write_edges - write_edges_before, write_clock_due, inputs[3], inputs[1], inputs[0]));
    if (read_edges - read_edges_before != int'(read_clock_due))
      fail($sformatf("%0d clk1 edges, %0d expected (read_enable %b, scan_mode %b, scan_en %b)",
                     read_edges - read_edges_before, read_clock_due, inputs[2], inputs[1], inputs[0]));
    if (check_read) begin
      reads_compared++;
      if (read_data !== expected)
        fail($sformatf("read of address %0d gives %h, %h expected", address, read_data, expected));
    end
    #(PERIOD / 2.0);
    if (check_read && read_data !== expected)
      fail($sformatf("read data of address %0d changes to %h after the falling edge", address, read_data));
  end

  // stimulus
  task automatic drive(logic scan_enable, logic scan, logic write, int write_at, logic [DATA_BITS-1:0] data,
                       logic [MASK_BITS-1:0] mask, logic read, int read_at);
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = scan_enable;
    scan_mode = scan;
    write_enable = write;
    write_address = ADDRESS_BITS'(write_at);
    write_data = data;
    write_mask = mask;
    read_enable = read;
    read_address = ADDRESS_BITS'(read_at);
  endtask

  function automatic logic [MASK_BITS-1:0] random_mask();
    case ($urandom_range(3))
      0: return '1;
      1: return MASK_BITS'($urandom_range(1));
      default: return MASK_BITS'($urandom);
    endcase
  endfunction

  // Reads never meet a write of the same address in one cycle, because the
  // macro reads and writes at the same falling edge and the model's order
  // is not defined there.
  function automatic int other_address(int write_at);
    int address = $urandom_range(WORDS - 1);
    return address == write_at ? address ^ 1 : address;
  endfunction

  task automatic functional_phase(int length, int recent);
    for (int step = 0; step < length; step++) begin
      automatic logic write = $urandom_range(1);
      automatic int write_at = $urandom_range(WORDS - 1);
      automatic logic read = $urandom_range(1);
      automatic int read_at = other_address(write_at);
      automatic logic test_enable = $urandom_range(39) == 0;
      if ($urandom_range(2) == 0 && recent != write_at) read_at = recent;
      drive(test_enable, 1'b0, write, write_at, DATA_BITS'($urandom), random_mask(), read, read_at);
      if (write) recent = write_at;
    end
  endtask

  // A write in scan mode carries the complement of the stored word, so that
  // any write that lands changes every bit.
  task automatic scan_phase(int length);
    int attempted [$];
    for (int step = 0; step < length; step++) begin
      automatic logic write = $urandom_range(4) != 0;
      automatic int write_at = $urandom_range(WORDS - 1);
      automatic logic shift = $urandom_range(5) != 0;
      drive(shift, 1'b1, write, write_at, ~memory[write_at], '1, $urandom_range(1), other_address(write_at));
      if (write) attempted.push_back(write_at);
    end
    foreach (attempted[index])
      if (index < 16) drive(1'b0, 1'b0, 1'b0, 0, '0, '0, 1'b1, attempted[index]);
  endtask

  initial begin
    automatic int random_cycles = 3000;
    automatic int next_report = 1000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", random_cycles));
    foreach (memory[address]) memory[address] = 'x;

    // idle at reset
    scan_en = 1'b0;
    scan_mode = 1'b0;
    write_enable = 1'b0;
    write_address = '0;
    write_data = '0;
    write_mask = '0;
    read_enable = 1'b0;
    read_address = '0;
    $display("macro_gate: %s seed %0d, %0d words of %0d bits", WRAPPER, seed, WORDS, DATA_BITS);

    // fill every word
    for (int address = 0; address < WORDS; address++) begin
      automatic int read_at = address > 0 ? $urandom_range(address - 1) : 0;
      drive(1'b0, 1'b0, 1'b1, address, DATA_BITS'($urandom), '1, address > 0, read_at);
    end
    drive(1'b0, 1'b0, 1'b0, 0, '0, '0, 1'b0, 0);
    $display("macro_gate: filled %0d words, %0d reads compared", WORDS, reads_compared);

    // random phases
    while (cycles < WORDS + random_cycles) begin
      if ($urandom_range(3) == 0) scan_phase($urandom_range(40, 4));
      else functional_phase($urandom_range(150, 10), $urandom_range(WORDS - 1));
      if (cycles >= next_report) begin
        $display("macro_gate: cycle %0d, %0d writes, %0d reads compared, %0d shift and %0d capture cycles, %0d errors",
                 cycles, writes, reads_compared, shift_cycles, capture_cycles, errors);
        next_report += 1000;
      end
    end
    repeat (2) drive(1'b0, 1'b0, 1'b0, 0, '0, '0, 1'b0, 0);
    @(posedge clk);
    #(PERIOD * 0.9);

    // totals
    $display("macro_gate: clk0 %0d edges in %0d selected cycles, clk1 %0d edges in %0d selected cycles",
             write_edges, write_clock_cycles, read_edges, read_clock_cycles);
    $display("macro_gate: %0d writes (%0d partial), %0d reads compared, %0d writes in scan mode, %0d read back",
             writes, partial_writes, reads_compared, scan_writes, scan_readbacks);
    if (write_edges != write_clock_cycles) fail("clk0 edge count differs from its selected cycles");
    if (read_edges != read_clock_cycles) fail("clk1 edge count differs from its selected cycles");
    if (scan_writes < SCAN_WRITES_MINIMUM || scan_readbacks < SCAN_READBACKS_MINIMUM)
      fail("too few writes in scan mode were read back");
    if (shift_cycles == 0 || capture_cycles == 0 || test_enable_cycles == 0)
      fail("a scan case was not reached");
    if (MASKED && partial_writes == 0) fail("no partial write");

    if (errors == 0) begin
      $display("MACRO GATE PASS %s seed %0d: %0d cycles, %0d reads compared", WRAPPER, seed, cycles, reads_compared);
    end else begin
      $display("MACRO GATE FAIL %s seed %0d: %0d errors in %0d cycles", WRAPPER, seed, errors, cycles);
      $error("macro_gate: %0d errors", errors);
    end
    $finish;
  end

endmodule
