// Tone pipeline

module tone_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // FFT tone link
  input  logic        tone_valid,
  input  logic [31:0] tone_data,
  input  logic [10:0] tone_index,
  input  logic        tone_last,
  input  logic        tone_config,
  output logic        tone_ready,

  output logic        sweep_active,

  // loop
  input  logic [31:0] theta,
  input  logic        correction_done,
  output logic [4:0]  gain_kp,
  output logic [4:0]  gain_ki,
  output logic        loop_enable,

  // slope estimator
  output logic        early_valid,
  output logic [10:0] early_index,
  output logic [3:0]  early_weight,
  output logic        early_last,
  output logic        update_valid,
  output logic [10:0] update_index,
  output logic [3:0]  update_weight,
  output logic [31:0] update_coef_old,
  output logic [31:0] update_coef_new,
  output logic        update_last,

  // output FIFO
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [10:0] out_index,
  output logic [3:0]  out_bits,
  output logic        out_last,
  output logic        out_status,
  input  logic        out_pop
);

  localparam logic [3:0]  OPCODE_TABLE  = 4'h1;
  localparam logic [3:0]  OPCODE_READ   = 4'h4;
  localparam logic [31:0] UNITY         = 32'h2000_0000;
  localparam int          FIFO_DEPTH    = 16;
  localparam int          LARGEST_CLAIM = 5;

  typedef struct packed {
    logic        config_word;
    logic        last;
    logic [10:0] index;
    logic [31:0] data;
  } link_word_t;

  // input buffer
  link_word_t  incoming;
  link_word_t  head;
  link_word_t  skid;
  logic        head_valid;
  logic        skid_valid;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        head_load;
  logic        skid_load;
  logic        head_clk;
  logic        skid_clk;
  logic        accept;

  // flow control
  logic [4:0]  fifo_claims;
  logic [4:0]  fifo_claims_next;
  logic        claim_word;
  logic        claim_status;
  logic        hold;
  logic        hold_next;
  logic [9:0]  sweep_count;

  // issue
  logic [3:0]  head_opcode;
  logic        head_is_tone;
  logic        head_is_read;
  logic        head_is_table;
  logic        head_reads_errors;
  logic [10:1] index_match;
  logic        write_conflict;
  logic        stall;
  logic        issue;
  logic [3:0]  step;

  // slot control
  logic [10:1] stage_tone;
  logic [6:1]  stage_read;
  logic        write_valid;
  logic        busy;
  logic        pipe_clk;

  // slot fields by stage
  logic [10:0] stage_index   [1:11];
  logic        stage_last    [1:10];
  logic [3:0]  stage_step    [1:9];
  logic [31:0] stage_data    [1:3];
  logic [31:0] stage_coef    [3:11];
  logic [15:0] stage_average [3:10];
  logic [3:0]  stage_bits    [3:7];
  logic [3:0]  stage_weight  [3:11];
  logic        stage_adapt   [8:10];
  logic [31:0] stage_rotated [6:8];

  // memories
  logic [3:0]  coef_read;
  logic [3:0]  coef_write;
  logic [31:0] coef_read_data [4];
  logic [8:0]  write_address;
  logic [31:0] coef_write_data;
  logic [1:0]  bits_read;
  logic [1:0]  bits_write;
  logic [7:0]  bits_read_data [2];
  logic [9:0]  bits_write_address;
  logic [7:0]  bits_write_data;
  logic [1:0]  error_read;
  logic [1:0]  error_write;
  logic [31:0] error_read_data [2];
  logic [31:0] error_write_data;
  logic [3:0]  error_write_mask;

  // arithmetic
  logic [7:0]         bits_word;
  logic [31:0]        error_word;
  logic signed [15:0] rot_cos;
  logic signed [15:0] rot_sin;
  logic [31:0]        rotated;
  logic signed [16:0] error_re;
  logic signed [16:0] error_im;
  logic [15:0]        average_new;

  // accept a word
  assign accept   = tone_valid && tone_ready;
  assign incoming = '{config_word: tone_config, last: tone_last, index: tone_index, data: tone_data};

  // move words into the head, or into the skid while the head waits
  assign head_load       = (!head_valid || issue) && (skid_valid || accept);
  assign skid_load       = accept && head_valid && !issue;
  assign head_valid_next = (head_valid && !issue) || skid_valid || accept;
  assign skid_valid_next = (skid_valid && !issue) || skid_load;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Claim an output FIFO entry for each tone or READ, and four more for the
  // status packet that follows a symbol's last tone. out_pop returns them.
  assign claim_word       = accept && (!tone_config || tone_data[31:28] == OPCODE_READ);
  assign claim_status     = accept && !tone_config && tone_last;
  assign fifo_claims_next = fifo_claims + 5'(claim_word) + (claim_status ? 5'd4 : 5'd0) - 5'(out_pop);

  // hold the link from a last tone until its correction is in effect
  assign hold_next = (hold && !correction_done) || claim_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_claims <= 5'd0;
      hold        <= 1'b0;
    end else begin
      fifo_claims <= fifo_claims_next;
      hold        <= hold_next;
    end
  end

  // Ready is a flop, so it must allow for a word in the next cycle. The
  // skid must then be free and the FIFO must have room for the largest
  // claim.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_ready <= 1'b0;
    end else begin
      tone_ready <= !sweep_active && !hold_next && !skid_valid_next
                    && fifo_claims_next <= 5'(FIFO_DEPTH - LARGEST_CLAIM);
    end
  end

  // sweep the tables after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_count  <= 10'd0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 10'd1;
      if (sweep_count == 10'd1023) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // classify the head word
  assign head_opcode       = head.data[31:28];
  assign head_is_tone      = !head.config_word;
  assign head_is_read      = head.config_word && head_opcode == OPCODE_READ;
  assign head_is_table     = head.config_word && head_opcode == OPCODE_TABLE;
  assign head_reads_errors = head_is_tone || head_is_read;

  // A read waits while a tone of its index is in stages 1 to 10, and while
  // stage 11 writes its word. That write check covers the same index and
  // the other half of an error-average word, and lets a tone pass behind a
  // tone of bit load 0, which writes nothing.
  always_comb begin
    for (int stage = 1; stage <= 10; stage++) begin
      index_match[stage] = stage_tone[stage] && stage_index[stage] == head.index;
    end
  end

  assign write_conflict = write_valid && stage_index[11][10:1] == head.index[10:1];
  assign stall          = head_reads_errors && (|index_match || write_conflict);
  assign issue          = head_valid && !stall;

  // configuration registers, set as their words issue
  config_unit u_config (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (issue && head.config_word),
    .opcode      (head_opcode),
    .field_low   (head.data[4:0]),
    .field_high  (head.data[12:8]),
    .gain_kp     (gain_kp),
    .gain_ki     (gain_ki),
    .loop_enable (loop_enable),
    .step        (step)
  );

  // slot valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_tone   <= '0;
      stage_read   <= '0;
      early_last   <= 1'b0;
      out_valid    <= 1'b0;
      write_valid  <= 1'b0;
      update_valid <= 1'b0;
      update_last  <= 1'b0;
    end else begin
      stage_tone   <= {stage_tone[9:1], issue && head_is_tone};
      stage_read   <= {stage_read[5:1], issue && head_is_read};
      early_last   <= stage_tone[1] && stage_last[1];
      out_valid    <= stage_tone[6] || stage_read[6];
      write_valid  <= stage_tone[10] && stage_adapt[10];
      update_valid <= stage_tone[10] && stage_adapt[10] && stage_weight[10] != 4'd0;
      update_last  <= stage_tone[10] && stage_last[10];
    end
  end

  // Stop the datapath clock while no slot is in the pipeline, which is most
  // of each symbol.
  assign busy = head_valid || |stage_tone || |stage_read;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // read at issue
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      coef_read[macro] = issue && head_is_tone && head.index[1:0] == 2'(macro);
    end
    for (int macro = 0; macro < 2; macro++) begin
      bits_read[macro]  = issue && head_is_tone && head.index[0] == 1'(macro);
      error_read[macro] = issue && head_reads_errors && head.index[1] == 1'(macro);
    end
  end

  // write back from stage 11, tables from the issue stage, or sweep
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      coef_write[macro] = sweep_active || (write_valid && stage_index[11][1:0] == 2'(macro));
    end
    for (int macro = 0; macro < 2; macro++) begin
      error_write[macro] = sweep_active || (write_valid && stage_index[11][1] == 1'(macro));
      bits_write[macro]  = sweep_active || (issue && head_is_table && head.index[0] == 1'(macro));
    end
  end

  // The sweep writes each word of the 512-word macros twice.
  assign write_address      = sweep_active ? sweep_count[8:0] : stage_index[11][10:2];
  assign coef_write_data    = sweep_active ? UNITY : update_coef_new;
  assign error_write_data   = sweep_active ? 32'd0 : {average_new, average_new};
  assign error_write_mask   = sweep_active ? 4'b1111 : (stage_index[11][0] ? 4'b1100 : 4'b0011);
  assign bits_write_address = sweep_active ? sweep_count : head.index[10:1];
  assign bits_write_data    = sweep_active ? 8'd0 : head.data[7:0];

  sram_512x32 u_coef_sram_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (coef_write[0]),
    .write_address (write_address),
    .write_data    (coef_write_data),
    .write_mask    (4'b1111),
    .read_enable   (coef_read[0]),
    .read_address  (head.index[10:2]),
    .read_data     (coef_read_data[0])
  );

  sram_512x32 u_coef_sram_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (coef_write[1]),
    .write_address (write_address),
    .write_data    (coef_write_data),
    .write_mask    (4'b1111),
    .read_enable   (coef_read[1]),
    .read_address  (head.index[10:2]),
    .read_data     (coef_read_data[1])
  );

  sram_512x32 u_coef_sram_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (coef_write[2]),
    .write_address (write_address),
    .write_data    (coef_write_data),
    .write_mask    (4'b1111),
    .read_enable   (coef_read[2]),
    .read_address  (head.index[10:2]),
    .read_data     (coef_read_data[2])
  );

  sram_512x32 u_coef_sram_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (coef_write[3]),
    .write_address (write_address),
    .write_data    (coef_write_data),
    .write_mask    (4'b1111),
    .read_enable   (coef_read[3]),
    .read_address  (head.index[10:2]),
    .read_data     (coef_read_data[3])
  );

  sram_1024x8 u_bits_sram_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (bits_write[0]),
    .write_address (bits_write_address),
    .write_data    (bits_write_data),
    .read_enable   (bits_read[0]),
    .read_address  (head.index[10:1]),
    .read_data     (bits_read_data[0])
  );

  sram_1024x8 u_bits_sram_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (bits_write[1]),
    .write_address (bits_write_address),
    .write_data    (bits_write_data),
    .read_enable   (bits_read[1]),
    .read_address  (head.index[10:1]),
    .read_data     (bits_read_data[1])
  );

  sram_512x32 u_err_sram_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (error_write[0]),
    .write_address (write_address),
    .write_data    (error_write_data),
    .write_mask    (error_write_mask),
    .read_enable   (error_read[0]),
    .read_address  (head.index[10:2]),
    .read_data     (error_read_data[0])
  );

  sram_512x32 u_err_sram_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (error_write[1]),
    .write_address (write_address),
    .write_data    (error_write_data),
    .write_mask    (error_write_mask),
    .read_enable   (error_read[1]),
    .read_address  (head.index[10:2]),
    .read_data     (error_read_data[1])
  );

  // rotation factor, cycles 1 and 2
  rotation_gen u_rotation (
    .clk     (pipe_clk),
    .index   (stage_index[1]),
    .theta   (theta),
    .rot_cos (rot_cos),
    .rot_sin (rot_sin)
  );

  // Take the estimator's early word straight from the capture flops, which
  // load at the start of cycle 2.
  assign bits_word    = bits_read_data[stage_index[2][0]];
  assign early_valid  = stage_tone[2] && bits_word[3:0] != 4'd0 && bits_word[7:4] != 4'd0;
  assign early_index  = stage_index[2];
  assign early_weight = bits_word[7:4];

  // select the read word of each table
  assign error_word = error_read_data[stage_index[2][1]];

  // counter-rotation, cycles 3 and 4
  complex_multiplier #(
    .SHIFT (14)
  ) u_derotate (
    .clk         (pipe_clk),
    .a_re        (stage_data[3][31:16]),
    .a_im        (stage_data[3][15:0]),
    .b_re        (rot_cos),
    .b_im        (rot_sin),
    .bypass      (1'b0),
    .bypass_data (32'd0),
    .result      (rotated)
  );

  // Equalize in cycles 5 and 6. An error-average read takes the tone's
  // place as a status word.
  complex_multiplier #(
    .SHIFT (13)
  ) u_equalize (
    .clk         (pipe_clk),
    .a_re        (stage_coef[5][31:16]),
    .a_im        (stage_coef[5][15:0]),
    .b_re        (rotated[31:16]),
    .b_im        (rotated[15:0]),
    .bypass      (stage_read[6]),
    .bypass_data ({16'h4000, stage_average[6]}),
    .result      (out_data)
  );

  // output word, cycle 7
  always_ff @(posedge pipe_clk) begin
    out_status <= stage_read[6];
  end

  assign out_index = stage_index[7];
  assign out_bits  = stage_bits[7];
  assign out_last  = stage_last[7];

  // slicing and error, cycle 7
  tone_slicer u_slicer (
    .clk      (pipe_clk),
    .value    (out_data),
    .bits     (stage_bits[7]),
    .error_re (error_re),
    .error_im (error_im)
  );

  // update, cycles 8 to 10
  lms_update u_update (
    .clk         (pipe_clk),
    .error_re    (error_re),
    .error_im    (error_im),
    .rotated     (stage_rotated[8]),
    .step        (stage_step[9]),
    .coef        (stage_coef[10]),
    .average     (stage_average[10]),
    .coef_new    (update_coef_new),
    .average_new (average_new)
  );

  assign update_index    = stage_index[11];
  assign update_weight   = stage_weight[11];
  assign update_coef_old = stage_coef[11];

  // Load the slot fields at issue, at capture and at the output stage, and
  // carry them along between.
  always_ff @(posedge pipe_clk) begin
    stage_index[1]   <= head.index;
    stage_last[1]    <= head.last;
    stage_step[1]    <= step;
    stage_data[1]    <= head.data;
    stage_coef[3]    <= coef_read_data[stage_index[2][1:0]];
    stage_average[3] <= stage_index[2][0] ? error_word[31:16] : error_word[15:0];
    stage_bits[3]    <= bits_word[3:0];
    stage_weight[3]  <= bits_word[7:4];
    stage_rotated[6] <= rotated;
    stage_bits[7]    <= stage_read[6] ? 4'd0 : stage_bits[6];
    stage_last[7]    <= stage_read[6] || stage_last[6];
    stage_adapt[8]   <= stage_bits[7] != 4'd0;

    for (int stage = 2; stage <= 11; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
    end
    for (int stage = 2; stage <= 10; stage++) begin
      if (stage != 7) begin
        stage_last[stage] <= stage_last[stage-1];
      end
    end
    for (int stage = 2; stage <= 9; stage++) begin
      stage_step[stage] <= stage_step[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      stage_data[stage] <= stage_data[stage-1];
    end
    for (int stage = 4; stage <= 11; stage++) begin
      stage_coef[stage]   <= stage_coef[stage-1];
      stage_weight[stage] <= stage_weight[stage-1];
    end
    for (int stage = 4; stage <= 10; stage++) begin
      stage_average[stage] <= stage_average[stage-1];
    end
    for (int stage = 4; stage <= 6; stage++) begin
      stage_bits[stage] <= stage_bits[stage-1];
    end
    for (int stage = 7; stage <= 8; stage++) begin
      stage_rotated[stage] <= stage_rotated[stage-1];
    end
    for (int stage = 9; stage <= 10; stage++) begin
      stage_adapt[stage] <= stage_adapt[stage-1];
    end
  end

  // checks
  skid_free_on_accept: assert property (@(posedge clk) disable iff (!rst_n) accept |-> !skid_valid);
  claims_within_fifo: assert property (@(posedge clk) disable iff (!rst_n) fifo_claims <= 5'(FIFO_DEPTH));
  no_read_of_written_coef: assert property (@(posedge clk) disable iff (!rst_n)
    !(|(coef_read & coef_write) && !sweep_active && stage_index[11][10:2] == head.index[10:2]));
  no_read_of_written_error: assert property (@(posedge clk) disable iff (!rst_n)
    !(|(error_read & error_write) && !sweep_active && stage_index[11][10:2] == head.index[10:2]));
  no_issue_in_sweep: assert property (@(posedge clk) disable iff (!rst_n) sweep_active |-> !head_valid);

endmodule
