// Slope estimator against release 1.1

`timescale 1ns / 1ps

module estimator_tb;

  // tone pipeline protocol
  localparam int UPDATE_DELAY = 9;
  localparam int SYMBOL_GAP = 40;
  localparam int TONES = 2048;
  localparam int PASSES = 2048;

  // solve
  localparam int LATENCY_LIMIT = 18;
  localparam int DRAIN_CYCLES = 80;
  localparam longint WEIGHT_MINIMUM = 4;
  localparam longint DENOMINATOR_MINIMUM = 65536;
  localparam int ATAN [15] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3};
  localparam real TURN = 262144.0;
  localparam real PI = 3.14159265358979;

  // Range of the CORDIC phase over every input. The top is reached only by a
  // tiny z on the negative real axis, where the shifted Y stays at zero.
  localparam int PHASE_HIGHEST = 138265;
  localparam int PHASE_LOWEST = -131101;
  localparam bit [31:0] HIGHEST_OLD = {16'sd1, 16'sd0};
  localparam bit [31:0] HIGHEST_NEW = {-16'sd1600, 16'sd50};
  localparam bit [31:0] LOWEST_OLD = {16'sd4, 16'sd0};
  localparam bit [31:0] LOWEST_NEW = {-16'sd12800, -16'sd10};

  typedef struct {
    bit        valid;
    int        index;
    int        weight;
    bit [31:0] coef_old;
    bit [31:0] coef_new;
  } tone_t;

  typedef struct {
    bit        tone;
    bit        valid;
    bit        last;
    bit        first;
    bit [10:0] index;
    bit [3:0]  weight;
    bit [31:0] coef_old;
    bit [31:0] coef_new;
    int        symbol;
    int        reset_cycles;
  } slot_t;

  typedef struct {
    string     test;
    int        number;
    string     stream;
    int        gap;
    int        passes;
    bit        repeated;
    bit        last_valid;
    int        last_weight;
    bit        after_reset;
    bit        killed;
    int        last_cycle;
    longint    weight_sum;
    longint    sum_k;
    longint    sum_kk;
    longint    sum_p;
    longint    sum_kp;
    longint    denominator;
    longint    numerator;
    bit [31:0] delta;
    bit        weight_low;
    bit        denom_low;
  } symbol_t;

  typedef struct {
    int          symbol;
    int          cycle;
    logic [31:0] delta;
    logic        weight_low;
    logic        denom_low;
  } solve_t;

  // clock and ports

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        early_valid;
  logic [10:0] early_index;
  logic [3:0]  early_weight;
  logic        early_last;
  logic        update_valid;
  logic [10:0] update_index;
  logic [3:0]  update_weight;
  logic [31:0] update_coef_old;
  logic [31:0] update_coef_new;
  logic        update_last;

  logic        release_valid;
  logic [31:0] release_delta;
  logic        release_weight_low;
  logic        release_denom_low;
  logic        current_valid;
  logic [31:0] current_delta;
  logic        current_weight_low;
  logic        current_denom_low;

  always #6.25 clk = ~clk;

  slope_estimator_1_1 u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .early_valid     (early_valid),
    .early_index     (early_index),
    .early_weight    (early_weight),
    .early_last      (early_last),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_weight   (update_weight),
    .update_coef_old (update_coef_old),
    .update_coef_new (update_coef_new),
    .update_last     (update_last),
    .solve_valid     (release_valid),
    .solve_delta     (release_delta),
    .weight_low      (release_weight_low),
    .denom_low       (release_denom_low)
  );

  slope_estimator u_current (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .early_valid     (early_valid),
    .early_index     (early_index),
    .early_weight    (early_weight),
    .early_last      (early_last),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_weight   (update_weight),
    .update_coef_old (update_coef_old),
    .update_coef_new (update_coef_new),
    .update_last     (update_last),
    .solve_valid     (current_valid),
    .solve_delta     (current_delta),
    .weight_low      (current_weight_low),
    .denom_low       (current_denom_low)
  );

  // bench state

  int seed = 1;
  int cycle = 0;
  int errors = 0;
  int mismatches = 0;
  int test_mismatches = 0;
  int reported = 0;
  int report_limit = 8;
  string test_name = "none";
  int symbol_number = 0;
  int stall_percent = 0;

  tone_t   tones[$];
  slot_t   feed[$];
  slot_t   flight[$];
  symbol_t symbols[$];
  int      waiting_release[$];
  int      waiting_current[$];
  solve_t  release_solves[$];
  solve_t  current_solves[$];

  bit powered = 1'b0;
  int reset_left = 0;
  bit reset_ended = 1'b0;
  int last_early_cycle = -1000;
  int release_latency = -1;
  int current_latency = -1;
  int release_count = 0;
  int current_count = 0;
  int compared = 0;
  int total_compared = 0;
  int coverage[string];

  // arithmetic of the specification

  function automatic longint real_part(bit [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint imag_part(bit [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic int cordic_phase(bit [31:0] coef_old, bit [31:0] coef_new);
    longint z_real = real_part(coef_new) * real_part(coef_old) + imag_part(coef_new) * imag_part(coef_old);
    longint z_imag = imag_part(coef_new) * real_part(coef_old) - real_part(coef_new) * imag_part(coef_old);
    longint x = z_real >>> 7;
    longint y = z_imag >>> 7;
    longint next_x;
    longint angle = 0;

    // fold the left half plane
    if (x < 0 && y >= 0) begin
      next_x = y;
      y = -x;
      x = next_x;
      angle = 65536;
    end else if (x < 0 && y < 0) begin
      next_x = -y;
      y = x;
      x = next_x;
      angle = -65536;
    end

    // rotate toward the real axis
    for (int step = 0; step < 15; step++) begin
      if (y >= 0) begin
        next_x = x + (y >>> step);
        y = y - (x >>> step);
        angle += ATAN[step];
      end else begin
        next_x = x - (y >>> step);
        y = y + (x >>> step);
        angle -= ATAN[step];
      end
      x = next_x;
    end
    return int'(angle);
  endfunction

  function automatic void model_solve(ref symbol_t symbol);
    logic signed [127:0] product;
    logic signed [127:0] scaled;
    longint mantissa;
    longint reciprocal;
    int exponent;
    int shift;

    symbol.denominator = symbol.weight_sum * symbol.sum_kk - symbol.sum_k * symbol.sum_k;
    symbol.numerator = symbol.weight_sum * symbol.sum_kp - symbol.sum_k * symbol.sum_p;
    symbol.weight_low = symbol.weight_sum < WEIGHT_MINIMUM;
    symbol.denom_low = symbol.denominator < DENOMINATOR_MINIMUM;
    symbol.delta = '0;
    if (symbol.weight_low || symbol.denom_low) return;

    // normalize D and take its reciprocal
    exponent = 0;
    while ((symbol.denominator >> (exponent + 1)) != 0) exponent++;
    mantissa = exponent >= 15 ? symbol.denominator >> (exponent - 15) : symbol.denominator << (15 - exponent);
    reciprocal = (64'sd1 << 31) / mantissa;

    // scale N by it, round and saturate
    product = symbol.numerator;
    product = product * reciprocal;
    shift = exponent - 10;
    scaled = shift > 0 ? (product + (128'sd1 <<< (shift - 1))) >>> shift : product <<< -shift;
    if (scaled > 128'sh7fff_ffff) symbol.delta = 32'h7fff_ffff;
    else if (scaled < -128'sh8000_0000) symbol.delta = 32'h8000_0000;
    else symbol.delta = scaled[31:0];
  endfunction

  // coefficients

  function automatic bit [15:0] clamp(real value);
    int rounded = $rtoi(value < 0.0 ? value - 0.5 : value + 0.5);
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  // old and new coefficient whose change has a phase of about `phase`
  // (2**-18 turn), at a random angle and magnitude
  function automatic void rotated(real phase, output bit [31:0] coef_old, output bit [31:0] coef_new);
    real start = 2.0 * PI * uniform();
    real turn = start + 2.0 * PI * phase / TURN;
    real magnitude_old = 4096.0 + 28000.0 * uniform();
    real magnitude_new = magnitude_old * (0.8 + 0.4 * uniform());
    coef_old = {clamp(magnitude_old * $cos(start)), clamp(magnitude_old * $sin(start))};
    coef_new = {clamp(magnitude_new * $cos(turn)), clamp(magnitude_new * $sin(turn))};
  endfunction

  // symbol building

  function automatic void add_tone(bit valid, int index, int weight, bit [31:0] coef_old, bit [31:0] coef_new);
    tone_t tone;
    tone.valid = valid && weight != 0;
    tone.index = index;
    tone.weight = weight;
    tone.coef_old = coef_old;
    tone.coef_new = coef_new;
    tones.push_back(tone);
  endfunction

  // a tone with a ramp phase of `slope` per index around index 1024, plus noise
  function automatic void add_ramp(int index, int weight, real slope, real noise);
    bit [31:0] coef_old;
    bit [31:0] coef_new;
    rotated(slope * (index - 1024) + noise * (2.0 * uniform() - 1.0), coef_old, coef_new);
    add_tone(1'b1, index, weight, coef_old, coef_new);
  endfunction

  // a tone with a zero bit load, which the pipeline does not weight
  function automatic void add_unloaded(int index);
    add_tone(1'b0, index, $urandom_range(15), $urandom, $urandom);
  endfunction

  function automatic slot_t idle_slot();
    slot_t slot;
    slot.tone = 1'b0;
    slot.valid = 1'b0;
    slot.last = 1'b0;
    slot.first = 1'b0;
    slot.index = $urandom;
    slot.weight = $urandom;
    slot.coef_old = $urandom;
    slot.coef_new = $urandom;
    slot.symbol = -1;
    slot.reset_cycles = 0;
    return slot;
  endfunction

  // Turn the staged tones into one symbol on the feed, with its sums by the
  // specification, then `gap` cycles from its early_last to the next slot.
  function automatic void finish_symbol(string stream, int gap);
    symbol_t symbol;
    slot_t slot;
    int seen[int];
    int phase;

    if (tones.size() == 0) $fatal(1, "estimator: bench error, symbol %s has no tone", stream);
    if (gap < SYMBOL_GAP) $fatal(1, "estimator: bench error, gap of %0d cycles", gap);
    symbol.test = test_name;
    symbol.number = symbol_number++;
    symbol.stream = stream;
    symbol.gap = gap;
    symbol.passes = 0;
    symbol.repeated = 1'b0;
    symbol.after_reset = 1'b0;
    symbol.killed = 1'b0;
    symbol.last_cycle = -1;
    symbol.weight_sum = 0;
    symbol.sum_k = 0;
    symbol.sum_kk = 0;
    symbol.sum_p = 0;
    symbol.sum_kp = 0;

    // add up the weighted tones
    foreach (tones[position]) begin
      if (!tones[position].valid) continue;
      phase = cordic_phase(tones[position].coef_old, tones[position].coef_new);
      symbol.passes++;
      if (seen.exists(tones[position].index)) symbol.repeated = 1'b1;
      seen[tones[position].index] = 1;
      symbol.weight_sum += tones[position].weight;
      symbol.sum_k += longint'(tones[position].weight) * tones[position].index;
      symbol.sum_kk += longint'(tones[position].weight) * tones[position].index * tones[position].index;
      symbol.sum_p += longint'(tones[position].weight) * phase;
      symbol.sum_kp += longint'(tones[position].weight) * tones[position].index * phase;
    end
    if (symbol.passes > PASSES) $fatal(1, "estimator: bench error, %0d weighted passes in %s", symbol.passes, stream);
    symbol.last_valid = tones[$].valid;
    symbol.last_weight = tones[$].weight;
    model_solve(symbol);
    symbols.push_back(symbol);

    // queue the slots, with stalls between tones
    foreach (tones[position]) begin
      if (position > 0 && $urandom_range(99) < stall_percent)
        repeat ($urandom_range(4, 1)) feed.push_back(idle_slot());
      slot = idle_slot();
      slot.tone = 1'b1;
      slot.valid = tones[position].valid;
      slot.first = position == 0;
      slot.last = position == tones.size() - 1;
      slot.index = 11'(tones[position].index);
      slot.weight = 4'(tones[position].weight);
      slot.coef_old = tones[position].coef_old;
      slot.coef_new = tones[position].coef_new;
      slot.symbol = symbols.size() - 1;
      feed.push_back(slot);
    end
    repeat (gap - 1) feed.push_back(idle_slot());
    tones.delete();
  endfunction

  // A symbol cut short: only its first `count` staged tones are sent, then
  // the reset. Nothing of it reaches a solve.
  function automatic void cut_symbol(string stream, int count, int reset_cycles);
    slot_t slot;
    symbol_t symbol;
    symbol.test = test_name;
    symbol.number = symbol_number++;
    symbol.stream = stream;
    symbol.killed = 1'b1;
    symbol.last_cycle = -1;
    symbols.push_back(symbol);
    for (int position = 0; position < count; position++) begin
      slot = idle_slot();
      slot.tone = 1'b1;
      slot.valid = tones[position].valid;
      slot.first = position == 0;
      slot.index = 11'(tones[position].index);
      slot.weight = 4'(tones[position].weight);
      slot.coef_old = tones[position].coef_old;
      slot.coef_new = tones[position].coef_new;
      slot.symbol = symbols.size() - 1;
      feed.push_back(slot);
    end
    tones.delete();
    add_reset(reset_cycles);
  endfunction

  // keep only `count` idle cycles after the symbol just finished
  function automatic void trim_gap(int count);
    while (!feed[$ - count].tone) void'(feed.pop_back());
  endfunction

  function automatic void add_idle(int count);
    repeat (count) feed.push_back(idle_slot());
  endfunction

  function automatic void add_reset(int cycles);
    slot_t slot = idle_slot();
    slot.reset_cycles = cycles;
    feed.push_back(slot);
  endfunction

  // driver and monitor, once a cycle at the falling edge

  function automatic void count_bin(string test, string name);
    string key = {test, ": ", name};
    if (coverage.exists(key)) coverage[key]++;
    else coverage[key] = 1;
  endfunction

  function automatic void start_reset(int cycles);
    bit in_flight = 1'b0;
    bit last_in_flight = 1'b0;

    // name what the reset cuts off
    foreach (flight[position]) begin
      if (flight[position].valid) in_flight = 1'b1;
      if (flight[position].last) last_in_flight = 1'b1;
    end
    if (in_flight) count_bin(test_name, "reset with updates in flight");
    if (last_in_flight) count_bin(test_name, "reset between early_last and update_last");
    if (waiting_release.size() > 0) count_bin(test_name, "reset with a solve pending");
    if (!powered) powered = 1'b1;
    $display("estimator: reset for %0d cycles at cycle %0d", cycles, cycle);

    // drop the updates in flight, as the pipeline's own reset does
    foreach (waiting_release[position]) symbols[waiting_release[position]].killed = 1'b1;
    foreach (waiting_current[position]) symbols[waiting_current[position]].killed = 1'b1;
    foreach (flight[position]) flight[position] = idle_slot();
    waiting_release.delete();
    waiting_current.delete();
    reset_left = cycles;
    last_early_cycle = -1000;
  endfunction

  function automatic void report_mismatch(string what, solve_t result, solve_t other, string other_name);
    symbol_t symbol = symbols[result.symbol];
    errors++;
    if (reported++ >= report_limit) return;
    $display("MISMATCH %s: test %s, seed %0d, symbol %0d (%s), cycle %0d", what, symbol.test, seed, symbol.number,
             symbol.stream, result.cycle);
    $display("  release 1.1: delta %0d (%08h), weight_low %b, denom_low %b", $signed(result.delta), result.delta,
             result.weight_low, result.denom_low);
    $display("  %s: delta %0d (%08h), weight_low %b, denom_low %b", other_name, $signed(other.delta), other.delta,
             other.weight_low, other.denom_low);
    $display("  specification: delta %0d (%08h), weight_low %b, denom_low %b", $signed(symbol.delta), symbol.delta,
             symbol.weight_low, symbol.denom_low);
    $display("  W %0d, D %0d, N %0d, weighted passes %0d", symbol.weight_sum, symbol.denominator, symbol.numerator,
             symbol.passes);
    $error("estimator: %s in test %s, symbol %0d", what, symbol.test, symbol.number);
  endfunction

  function automatic void compare();
    solve_t first;
    solve_t second;
    solve_t model;
    symbol_t symbol;
    bit solved;
    bit high;
    bit low;
    longint largest;

    while (release_solves.size() > 0 && current_solves.size() > 0) begin
      first = release_solves.pop_front();
      second = current_solves.pop_front();
      symbol = symbols[first.symbol];
      compared++;
      total_compared++;

      // compare the two estimators
      if (first.symbol != second.symbol || first.delta !== second.delta
          || first.weight_low !== second.weight_low || first.denom_low !== second.denom_low) begin
        mismatches++;
        test_mismatches++;
        report_mismatch("estimator against release 1.1", first, second, "rtl");
      end

      // check release 1.1 against the arithmetic of the specification
      model = first;
      model.delta = symbol.delta;
      model.weight_low = symbol.weight_low;
      model.denom_low = symbol.denom_low;
      if (first.delta !== model.delta || first.weight_low !== model.weight_low || first.denom_low !== model.denom_low)
        report_mismatch("release 1.1 against the specification", first, model, "specification");

      // count what the symbol covers
      solved = !symbol.weight_low && !symbol.denom_low;
      high = $signed(symbol.delta) >= 32'sh7800_0000;
      low = $signed(symbol.delta) <= -32'sh7800_0000;
      largest = longint'(225) * 1024 * 1024 * (TONES - 1) * (PHASE_HIGHEST - PHASE_LOWEST);
      if (symbol.weight_sum == 3 && !symbol.denom_low) count_bin(symbol.test, "W = 3 with D >= 2**16");
      if (symbol.weight_sum == 4 && !symbol.denom_low) count_bin(symbol.test, "W = 4 with D >= 2**16");
      if (symbol.denominator == DENOMINATOR_MINIMUM - 1 && symbol.weight_sum >= 4)
        count_bin(symbol.test, "D = 2**16 - 1 with W >= 4");
      if (symbol.denominator == DENOMINATOR_MINIMUM && symbol.weight_sum >= 4)
        count_bin(symbol.test, "D = 2**16 with W >= 4");
      if (symbol.denominator == DENOMINATOR_MINIMUM && symbol.weight_sum == 4)
        count_bin(symbol.test, "D = 2**16 with W = 4");
      if (solved && symbol.delta == 32'h7fff_ffff) count_bin(symbol.test, "delta saturated high");
      if (solved && symbol.delta == 32'h8000_0000) count_bin(symbol.test, "delta saturated low");
      if (solved && high && symbol.delta != 32'h7fff_ffff) count_bin(symbol.test, "delta near the high end");
      if (solved && low && symbol.delta != 32'h8000_0000) count_bin(symbol.test, "delta near the low end");
      if (symbol.numerator == largest) count_bin(symbol.test, "largest positive N");
      if (symbol.numerator == -largest) count_bin(symbol.test, "largest negative N");
      if (symbol.passes == TONES && symbol.weight_sum == 15 * TONES && !symbol.repeated)
        count_bin(symbol.test, "2048 tones at weight 15");
      if (symbol.sum_p == longint'(15 * TONES) * PHASE_HIGHEST) count_bin(symbol.test, "sum of phases at its highest");
      if (symbol.sum_p == longint'(15 * TONES) * PHASE_LOWEST) count_bin(symbol.test, "sum of phases at its lowest");
      if (symbol.repeated) count_bin(symbol.test, "repeated index");
      if (symbol.passes > 0 && symbol.passes < 64) count_bin(symbol.test, "symbol with most tones absent");
      if (!symbol.last_valid && symbol.last_weight == 0) count_bin(symbol.test, "last tone with weight 0");
      if (!symbol.last_valid && symbol.last_weight != 0) count_bin(symbol.test, "last tone with bit load 0");
      if (symbol.passes == 0) count_bin(symbol.test, "no weighted tone");
      if (symbol.gap == SYMBOL_GAP) count_bin(symbol.test, "gap of 40 cycles");
      if (symbol.after_reset) count_bin(symbol.test, "symbol in the first cycle after reset");
    end
  endfunction

  function automatic void take_solve(string name, ref int waiting[$], ref solve_t solves[$], ref int latency,
                                     ref int count, input logic [31:0] delta, input logic weight_low,
                                     input logic denom_low);
    solve_t result;
    int measured;

    if (waiting.size() == 0) begin
      errors++;
      $error("estimator: %s gives a result at cycle %0d with no symbol waiting (test %s)", name, cycle, test_name);
      return;
    end
    result.symbol = waiting.pop_front();
    result.cycle = cycle;
    result.delta = delta;
    result.weight_low = weight_low;
    result.denom_low = denom_low;
    solves.push_back(result);
    count++;

    // hold the latency from update_last to one value
    measured = cycle - symbols[result.symbol].last_cycle;
    if (latency < 0) begin
      latency = measured;
    end else if (measured != latency) begin
      errors++;
      $error("estimator: %s solves %0d cycles after update_last in symbol %0d of test %s, %0d before", name,
             measured, symbols[result.symbol].number, test_name, latency);
    end
  endfunction

  function automatic void observe();
    if (!powered) return;

    // allow no solve in reset and none unknown
    if (!rst_n) begin
      if (release_valid !== 1'b0 || current_valid !== 1'b0) begin
        errors++;
        $error("estimator: solve_valid is %b (1.1) and %b (rtl) in reset at cycle %0d", release_valid,
               current_valid, cycle);
      end
      return;
    end
    if ($isunknown(release_valid) || $isunknown(current_valid)) begin
      errors++;
      $error("estimator: solve_valid is %b (1.1) and %b (rtl) at cycle %0d", release_valid, current_valid, cycle);
      return;
    end

    if (release_valid)
      take_solve("release 1.1", waiting_release, release_solves, release_latency, release_count, release_delta,
                 release_weight_low, release_denom_low);
    if (current_valid)
      take_solve("rtl", waiting_current, current_solves, current_latency, current_count, current_delta,
                 current_weight_low, current_denom_low);
    compare();
  endfunction

  function automatic void drive(slot_t slot, slot_t update);
    early_valid = slot.valid;
    early_index = slot.index;
    early_weight = slot.weight;
    early_last = slot.last;
    update_valid = update.valid;
    update_index = update.index;
    update_weight = update.weight;
    update_coef_old = update.coef_old;
    update_coef_new = update.coef_new;
    update_last = update.last;
  endfunction

  function automatic void step();
    slot_t slot;
    slot_t update;

    cycle++;
    observe();

    // start a reset where the feed asks for one
    if (reset_left > 0) reset_left--;
    if (reset_left == 0 && feed.size() > 0 && feed[0].reset_cycles > 0) start_reset(feed.pop_front().reset_cycles);
    reset_ended = rst_n === 1'b0 && reset_left == 0;
    rst_n = reset_left == 0;

    // drive this cycle's early slot and the update slot of nine cycles before
    slot = idle_slot();
    if (rst_n && feed.size() > 0) slot = feed.pop_front();
    update = flight.pop_front();
    flight.push_back(slot);
    if (!rst_n) begin
      slot.valid = 1'b0;
      slot.last = 1'b0;
      update.valid = 1'b0;
      update.last = 1'b0;
    end
    drive(slot, update);

    // check the spacing of symbols, which the bench must keep
    if (slot.first) begin
      if (cycle - last_early_cycle < SYMBOL_GAP) begin
        errors++;
        $error("estimator: bench error, symbol %0d starts %0d cycles after early_last", symbols[slot.symbol].number,
               cycle - last_early_cycle);
      end
      if (reset_ended) symbols[slot.symbol].after_reset = 1'b1;
    end
    if (slot.last) last_early_cycle = cycle;
    if (update.last) begin
      symbols[update.symbol].last_cycle = cycle;
      waiting_release.push_back(update.symbol);
      waiting_current.push_back(update.symbol);
    end
  endfunction

  // tests

  function automatic int random_gap();
    return $urandom_range(1) ? SYMBOL_GAP : $urandom_range(300, SYMBOL_GAP + 1);
  endfunction

  function automatic void shuffle_tones();
    tone_t tone;
    int other;
    for (int position = tones.size() - 1; position > 0; position--) begin
      other = $urandom_range(position);
      tone = tones[position];
      tones[position] = tones[other];
      tones[other] = tone;
    end
  endfunction

  localparam string ORDERS [4] = '{"ascending", "in random order", "drawn with repeats", "in one band"};
  localparam string WEIGHTS [3] = '{"0 to 15", "mostly 15", "0 to 3"};
  localparam string COEFFICIENTS [4] = '{"random words", "ramp", "phases within 1/65 turn", "any phase, some tiny"};

  function automatic void random_symbol();
    int count;
    int order;
    int weights;
    int unloaded;
    int coefficients;
    int start;
    int index;
    int weight;
    real slope;
    bit [31:0] coef_old;
    bit [31:0] coef_new;
    int pool[$];
    string kind;
    string stream;

    // draw the size, index order, weights, bit loads and coefficients
    case ($urandom_range(9))
      0, 1, 2: count = $urandom_range(16, 1);
      3, 4, 5, 6: count = $urandom_range(256, 17);
      7, 8: count = $urandom_range(1024, 257);
      default: count = $urandom_range(TONES, 1025);
    endcase
    order = $urandom_range(3);
    weights = $urandom_range(2);
    unloaded = $urandom_range(2) * 15;
    coefficients = $urandom_range(3);
    slope = 96.0 * uniform() - 48.0;
    stall_percent = $urandom_range(2) * 8;
    start = $urandom_range(TONES - count);
    for (int k = 0; k < TONES; k++) pool.push_back(k);
    for (int position = TONES - 1; position > 0; position--) begin
      index = $urandom_range(position);
      {pool[position], pool[index]} = {pool[index], pool[position]};
    end
    if (order == 0) begin
      pool = pool[0:count-1];
      pool.sort();
    end

    for (int position = 0; position < count; position++) begin
      case (order)
        0, 1: index = pool[position];
        2: index = $urandom_range(TONES - 1);
        default: index = start + position;
      endcase
      case (weights)
        0: weight = $urandom_range(15);
        1: weight = $urandom_range(3) == 0 ? $urandom_range(15) : 15;
        default: weight = $urandom_range(3);
      endcase
      case (coefficients)
        0: begin
          coef_old = $urandom;
          coef_new = $urandom;
        end
        1: rotated(slope * (index - 1024) + 400.0 * (uniform() - 0.5), coef_old, coef_new);
        2: rotated(8000.0 * (uniform() - 0.5), coef_old, coef_new);
        default: begin
          rotated(TURN * uniform(), coef_old, coef_new);
          if ($urandom_range(3) == 0)
            coef_new = {16'($signed(coef_new[31:16]) >>> 10), 16'($signed(coef_new[15:0]) >>> 10)};
        end
      endcase
      add_tone($urandom_range(99) >= unloaded, index, weight, coef_old, coef_new);
    end
    kind = coefficients == 1 ? $sformatf("ramp of %0.1f", slope) : COEFFICIENTS[coefficients];
    $sformat(stream, "random: %0d tones %s, weights %s, %0d%% unloaded, %s, %0d%% stalls", count, ORDERS[order],
             WEIGHTS[weights], unloaded, kind, stall_percent);
    finish_symbol(stream, random_gap());
  endfunction

  task automatic run_random(int count);
    for (int number = 0; number < count; number++) begin
      random_symbol();
      if (feed.size() > 20000) wait_feed(10000);
    end
  endtask

  task automatic run_full();
    bit [31:0] coef_old;
    bit [31:0] coef_new;
    stall_percent = 0;

    // put every phase at the top of the range, then at the bottom
    for (int k = 0; k < TONES; k++) add_tone(1'b1, k, 15, HIGHEST_OLD, HIGHEST_NEW);
    finish_symbol("full: every phase at its highest", SYMBOL_GAP);
    for (int k = 0; k < TONES; k++) add_tone(1'b1, k, 15, LOWEST_OLD, LOWEST_NEW);
    finish_symbol("full: every phase at its lowest", SYMBOL_GAP);

    // put the halves of the band at opposite ends of the range
    for (int k = 0; k < TONES; k++)
      add_tone(1'b1, k, 15, k < TONES / 2 ? LOWEST_OLD : HIGHEST_OLD, k < TONES / 2 ? LOWEST_NEW : HIGHEST_NEW);
    finish_symbol("full: lower half lowest, upper half highest", 100);
    for (int k = 0; k < TONES; k++)
      add_tone(1'b1, k, 15, k < TONES / 2 ? HIGHEST_OLD : LOWEST_OLD, k < TONES / 2 ? HIGHEST_NEW : LOWEST_NEW);
    finish_symbol("full: lower half highest, upper half lowest", SYMBOL_GAP);

    // send phases near a half turn either way, in random order
    for (int k = 0; k < TONES; k++) begin
      rotated(($urandom_range(1) ? 1.0 : -1.0) * (TURN / 2.0 - 40.0 * uniform()), coef_old, coef_new);
      add_tone(1'b1, k, 15, coef_old, coef_new);
    end
    shuffle_tones();
    stall_percent = 5;
    finish_symbol("full: near a half turn, random order, stalls", SYMBOL_GAP);

    // send a steep ramp short of saturation, from the top index down
    for (int k = TONES - 1; k >= 0; k--) add_ramp(k, 15, 30.0, 20.0);
    stall_percent = 0;
    finish_symbol("full: ramp of 30 per index, descending", 57);
  endtask

  task automatic run_weight();
    int parts;
    int left;
    int weight;
    int index;
    int noise;
    real slope;
    string stream;

    // split W of 3 and 4 among one to W tones, with unloaded tones between
    for (int total = 3; total <= 4; total++) begin
      for (int trial = 0; trial < 12; trial++) begin
        left = total;
        slope = 60.0 * uniform() - 30.0;
        parts = 0;
        while (left > 0) begin
          // Trials 0 to 5 keep two tones or more, the first in the lowest
          // quarter of the band and the rest in the highest, so D >= 2**20.
          if (trial < 6) begin
            weight = parts == 0 ? $urandom_range(left - 1, 1) : $urandom_range(left, 1);
            index = parts == 0 ? $urandom_range(TONES / 4 - 1) : $urandom_range(TONES - 1, 3 * TONES / 4);
          end else begin
            weight = $urandom_range(left, 1);
            index = trial % 4 == 3 && parts > 0 ? tones[$].index : $urandom_range(TONES - 1);
          end
          add_ramp(index, weight, slope, 200.0);
          left -= weight;
          parts++;
        end
        noise = $urandom_range(12);
        repeat (noise) add_unloaded($urandom_range(TONES - 1));
        repeat ($urandom_range(3)) add_tone(1'b1, $urandom_range(TONES - 1), 0, $urandom, $urandom);
        shuffle_tones();
        stall_percent = trial % 3 == 0 ? 10 : 0;
        $sformat(stream, "weight: W = %0d in %0d tones, %0d unloaded", total, parts, noise);
        finish_symbol(stream, random_gap());
      end
    end
  endtask

  // Index offsets and weights of up to three tones with D of 2**16 - 1 or
  // 2**16, found by an exhaustive search over three tones. D of 2**16 - 1 is
  // odd, and no split of W = 4 can make it so.
  localparam int DENOMINATOR_SETS = 9;
  localparam int SETS [DENOMINATOR_SETS][7] = '{
    '{65535, 2, 0, 3, 15, 3, 74},
    '{65535, 1, 0, 5, 27, 10, 53},
    '{65535, 5, 0, 14, 8, 5, 31},
    '{65535, 2, 0, 15, 29, 15, 34},
    '{65536, 2, 0, 2, 128, 0, 0},
    '{65536, 1, 0, 1, 16, 3, 112},
    '{65536, 1, 0, 1, 64, 6, 96},
    '{65536, 1, 0, 4, 48, 11, 64},
    '{65536, 11, 0, 14, 8, 15, 16}
  };

  task automatic run_denominator();
    int base;
    int weight;
    int piece;
    real slope;
    string stream;

    for (int set = 0; set < DENOMINATOR_SETS; set++) begin
      for (int form = 0; form < 3; form++) begin
        base = $urandom_range(TONES - 1 - SETS[set][6] - SETS[set][4]);
        slope = 80.0 * uniform() - 40.0;

        // send form 0 as listed, form 1 with each weight split into
        // repeated passes, and form 2 with unloaded tones and stalls
        for (int tone = 0; tone < 3; tone++) begin
          weight = SETS[set][1 + 2 * tone];
          while (weight > 0) begin
            piece = form == 1 ? $urandom_range(weight, 1) : weight;
            add_ramp(base + SETS[set][2 + 2 * tone], piece, slope, 300.0);
            weight -= piece;
          end
        end
        if (form == 2) repeat ($urandom_range(30, 5)) add_unloaded($urandom_range(TONES - 1));
        if (form > 0) shuffle_tones();
        stall_percent = form == 2 ? 20 : 0;
        $sformat(stream, "denominator: set %0d, form %0d, base %0d", set, form, base);
        finish_symbol(stream, random_gap());
        if (symbols[$].denominator != SETS[set][0])
          $fatal(1, "estimator: bench error, set %0d gives D = %0d", set, symbols[$].denominator);
      end
    end
  endtask

  task automatic run_numerator();
    int count;
    real slope;
    real slopes [4] = '{31.9, 32.1, -31.9, -32.1};
    string stream;
    stall_percent = 0;

    // send 1,024 passes at each end index, with opposite ends of the phase range
    for (int pass = 0; pass < TONES / 2; pass++) begin
      add_tone(1'b1, TONES - 1, 15, HIGHEST_OLD, HIGHEST_NEW);
      add_tone(1'b1, 0, 15, LOWEST_OLD, LOWEST_NEW);
    end
    finish_symbol("numerator: end indices, highest phase at the top", SYMBOL_GAP);
    for (int pass = 0; pass < TONES / 2; pass++) begin
      add_tone(1'b1, 0, 15, HIGHEST_OLD, HIGHEST_NEW);
      add_tone(1'b1, TONES - 1, 15, LOWEST_OLD, LOWEST_NEW);
    end
    finish_symbol("numerator: end indices, highest phase at the bottom", SYMBOL_GAP);

    // Ramps about the saturation of delta, which sets in at a slope of 32
    // per index.
    for (int trial = 0; trial < 24; trial++) begin
      slope = trial < 4 ? slopes[trial] : ($urandom_range(1) ? 1.0 : -1.0) * (28.0 + 8.0 * uniform());
      count = trial < 4 ? TONES : $urandom_range(TONES, 32);
      for (int k = 0; k < TONES; k++)
        if ($urandom_range(TONES - 1) < count) add_ramp(k, trial < 4 ? 15 : $urandom_range(15, 1), slope, 6.0);
      if (trial % 2) shuffle_tones();
      stall_percent = trial % 5 == 0 ? 10 : 0;
      $sformat(stream, "numerator: ramp of %0.2f per index, %0d tones", slope, tones.size());
      finish_symbol(stream, random_gap());
    end
  endtask

  task automatic run_absent();
    int step;
    int start;
    int count;
    int index;
    int repeats;
    real slope;
    string stream;

    for (int trial = 0; trial < 16; trial++) begin
      slope = 60.0 * uniform() - 30.0;
      stall_percent = trial % 4 == 1 ? 10 : 0;
      case (trial % 4)
        // send every step-th tone
        0: begin
          step = $urandom_range(200, 2);
          start = $urandom_range(step - 1);
          for (int k = start; k < TONES; k += step) add_ramp(k, $urandom_range(15), slope, 100.0);
          $sformat(stream, "absent: every %0dth tone from %0d", step, start);
        end
        // send a few tones far apart
        1: begin
          count = $urandom_range(8, 2);
          repeat (count) add_ramp($urandom_range(TONES - 1), $urandom_range(15, 1), slope, 100.0);
          $sformat(stream, "absent: %0d tones", count);
        end
        // repeat each tone of a band
        2: begin
          repeats = $urandom_range(6, 2);
          start = $urandom_range(TONES - 200);
          for (int k = start; k < start + 150; k++)
            repeat (repeats) add_ramp(k, $urandom_range(15), slope, 2000.0);
          if (trial % 8 == 6) shuffle_tones();
          $sformat(stream, "repeated: band of 150 from %0d, %0d passes each", start, repeats);
        end
        // send two indices only, many passes each
        default: begin
          count = $urandom_range(1000, 100);
          index = $urandom_range(TONES - 1);
          start = $urandom_range(TONES - 1);
          repeat (count) begin
            add_ramp(index, $urandom_range(15), slope, 3000.0);
            add_ramp(start, $urandom_range(15), slope, 3000.0);
          end
          $sformat(stream, "repeated: indices %0d and %0d, %0d passes each", index, start, count);
        end
      endcase
      repeat ($urandom_range(20)) add_unloaded($urandom_range(TONES - 1));
      if (trial % 4 != 2) shuffle_tones();
      finish_symbol(stream, random_gap());
    end
  endtask

  task automatic run_degenerate();
    real slope;
    for (int trial = 0; trial < 12; trial++) begin
      slope = 40.0 * uniform() - 20.0;
      stall_percent = 0;
      case (trial % 6)
        // end on a tone with weight 0, then on one with bit load 0
        0: begin
          repeat ($urandom_range(300, 4)) add_ramp($urandom_range(TONES - 1), $urandom_range(15, 1), slope, 50.0);
          add_tone(1'b1, $urandom_range(TONES - 1), 0, $urandom, $urandom);
          finish_symbol("degenerate: last tone with weight 0", SYMBOL_GAP);
        end
        1: begin
          repeat ($urandom_range(300, 4)) add_ramp($urandom_range(TONES - 1), $urandom_range(15, 1), slope, 50.0);
          add_tone(1'b0, $urandom_range(TONES - 1), $urandom_range(15, 1), $urandom, $urandom);
          finish_symbol("degenerate: last tone with bit load 0", SYMBOL_GAP);
        end
        // weight no tone
        2: begin
          repeat ($urandom_range(60, 1)) add_unloaded($urandom_range(TONES - 1));
          finish_symbol("degenerate: no weighted tone", SYMBOL_GAP);
        end
        // send one tone alone, weighted or not
        3: begin
          add_ramp($urandom_range(TONES - 1), $urandom_range(15, 1), slope, 50.0);
          finish_symbol("degenerate: one weighted tone", SYMBOL_GAP);
        end
        4: begin
          add_unloaded($urandom_range(TONES - 1));
          finish_symbol("degenerate: one unloaded tone", SYMBOL_GAP);
        end
        // put every pass on one index
        default: begin
          repeat ($urandom_range(40, 2)) add_ramp(trial * 100, $urandom_range(15, 1), slope, 5000.0);
          finish_symbol("degenerate: every pass on one index", SYMBOL_GAP);
        end
      endcase
    end
  endtask

  function automatic void reset_symbol(int count);
    real slope = 40.0 * uniform() - 20.0;
    repeat (count) add_ramp($urandom_range(TONES - 1), $urandom_range(15), slope, 100.0);
  endfunction

  task automatic run_reset();
    stall_percent = 0;

    // cut a symbol in its early slots, then start one in the first cycle
    reset_symbol(200);
    finish_symbol("reset: before the first cut", SYMBOL_GAP);
    reset_symbol(300);
    cut_symbol("reset: cut after 120 early slots", 120, 3);
    reset_symbol(250);
    finish_symbol("reset: first after the cut in the early slots", SYMBOL_GAP);

    // cut a symbol 5 cycles after early_last, before update_last
    reset_symbol(80);
    finish_symbol("reset: cut 5 cycles after early_last", SYMBOL_GAP);
    trim_gap(4);
    add_reset(2);
    reset_symbol(100);
    finish_symbol("reset: first after the cut before update_last", SYMBOL_GAP);

    // cut a symbol 2 cycles after update_last, with its solve pending
    reset_symbol(150);
    finish_symbol("reset: cut 2 cycles after update_last", SYMBOL_GAP);
    trim_gap(UPDATE_DELAY + 1);
    add_reset(4);
    reset_symbol(60);
    finish_symbol("reset: first after the cut with a solve pending", SYMBOL_GAP);

    // reset for one cycle while idle
    add_idle(30);
    add_reset(1);
    reset_symbol(1);
    finish_symbol("reset: one tone in the first cycle after a reset of one cycle", SYMBOL_GAP);
    reset_symbol(40);
    finish_symbol("reset: last", 60);
  endtask

  // test control

  task automatic wait_feed(int level);
    while (feed.size() > level) @(posedge clk);
  endtask

  task automatic run_test(string name, int count);
    int first_symbol = symbols.size();
    int expected = 0;
    int started = cycle;

    test_name = name;
    symbol_number = 0;
    compared = 0;
    test_mismatches = 0;
    release_count = 0;
    current_count = 0;
    $display("estimator: test %s, seed %0d", name, seed);
    case (name)
      "random": run_random(count);
      "full": run_full();
      "weight": run_weight();
      "denominator": run_denominator();
      "numerator": run_numerator();
      "absent": run_absent();
      "degenerate": run_degenerate();
      "reset": run_reset();
      default: $fatal(1, "estimator: no test %s", name);
    endcase

    // let the last solves come out
    wait_feed(0);
    repeat (UPDATE_DELAY + LATENCY_LIMIT + DRAIN_CYCLES) @(posedge clk);
    for (int id = first_symbol; id < symbols.size(); id++)
      if (symbols[id].last_cycle >= 0 && !symbols[id].killed) expected++;
    if (release_count != expected || current_count != expected || compared != expected) begin
      errors++;
      $error("estimator: test %s expected %0d solves, release 1.1 gave %0d and rtl %0d, %0d compared", name,
             expected, release_count, current_count, compared);
    end
    $display("estimator: test %s, seed %0d: %0d solves compared of %0d expected, %0d mismatches (%0d cycles)", name,
             seed, compared, expected, test_mismatches, cycle - started);
    $display("SOLVES %s %0d", name, compared);
  endtask

  function automatic void require(string test, string names [$]);
    foreach (names[position]) begin
      if (coverage.exists({test, ": ", names[position]})) continue;
      errors++;
      $error("estimator: test %s did not cover: %s", test, names[position]);
    end
  endfunction

  initial begin
    string selection;
    string names[$];
    string word;
    int random_count;
    slot_t idle;
    process this_process;

    // read the tests, the seed and the length of the random test
    selection = "random,full,weight,denominator,numerator,absent,degenerate,reset";
    random_count = 500;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", selection));
    void'($value$plusargs("symbols=%d", random_count));
    void'($value$plusargs("reports=%d", report_limit));
    this_process = process::self();
    this_process.srandom(seed);
    foreach (selection[position]) begin
      if (selection[position] == ",") begin
        names.push_back(word);
        word = "";
      end else begin
        word = {word, selection.substr(position, position)};
      end
    end
    names.push_back(word);

    // start from an idle pipeline and a reset of five cycles
    for (int position = 0; position < UPDATE_DELAY; position++) flight.push_back(idle_slot());
    idle = idle_slot();
    drive(idle, idle);
    add_reset(5);
    add_idle(3);
    fork
      forever @(negedge clk) step();
    join_none

    foreach (names[position]) run_test(names[position], random_count);

    // check what each test must have reached
    foreach (names[position]) begin
      case (names[position])
        "full": require("full", '{"2048 tones at weight 15", "sum of phases at its highest",
                                  "sum of phases at its lowest"});
        "weight": require("weight", '{"W = 3 with D >= 2**16", "W = 4 with D >= 2**16"});
        "denominator": require("denominator", '{"D = 2**16 - 1 with W >= 4", "D = 2**16 with W >= 4",
                                                "D = 2**16 with W = 4"});
        "numerator": require("numerator", '{"largest positive N", "largest negative N", "delta saturated high",
                                            "delta saturated low", "delta near the high end",
                                            "delta near the low end"});
        "absent": require("absent", '{"repeated index", "symbol with most tones absent"});
        "degenerate": require("degenerate", '{"last tone with weight 0", "last tone with bit load 0",
                                              "no weighted tone", "gap of 40 cycles"});
        "reset": require("reset", '{"reset with updates in flight", "reset between early_last and update_last",
                                    "reset with a solve pending", "symbol in the first cycle after reset"});
        default: ;
      endcase
    end
    foreach (coverage[name]) $display("estimator: covered %s (%0d)", name, coverage[name]);

    // report the latency from update_last to solve_valid
    $display("FIGURE solve_latency_1_1 %0d", release_latency);
    $display("FIGURE solve_latency %0d", current_latency);
    if (current_latency > LATENCY_LIMIT || current_latency < 0 || release_latency < 0) begin
      errors++;
      $error("estimator: solve latency %0d cycles, limit %0d", current_latency, LATENCY_LIMIT);
    end

    if (errors == 0) begin
      $display("ESTIMATOR PASS: %0d tests, %0d solves compared, seed %0d", names.size(), total_compared, seed);
      $finish;
    end
    $display("ESTIMATOR FAIL: %0d errors, %0d estimator mismatches, %0d solves compared, seed %0d", errors, mismatches,
             total_compared, seed);
    $fatal(1, "estimator: %0d errors", errors);
  end

endmodule
