`timescale 1ns/1ps

// Testbench shared definitions
package rdo_tb_pkg;

  // Count mismatches
  int error_count = 0;
  int error_limit = 20;
  string context_label = "";
  string hang_message = "";

  function automatic void fail(string message);
    error_count++;
    if (context_label != "") begin
      $display("BENCH FAIL: %s (%s)", message, context_label);
    end else begin
      $display("BENCH FAIL: %s", message);
    end
  endfunction

  // Draw pseudo-random numbers
  // A private xorshift generator keeps every run repeatable under any simulator seed.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 32'h1234_5678;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Build the bin cost table
  int cost_table [64];

  function automatic void build_cost_table();
    real bits;
    for (int index = 0; index < 64; index++) begin
      bits = -256.0 * $ln((index + 0.5) / 64.0) / $ln(2.0);
      cost_table[index] = $rtoi(bits + 0.5);
    end
  endfunction

  // Cost a bin and update its state
  function automatic int bin_cost(logic [31:0] state, bit bin);
    int p0;
    int p1;
    int probability;
    int index;
    p0 = int'(state[9:0]);
    p1 = int'(state[23:10]);
    probability = 16 * p0 + p1;
    if (!bin) begin
      probability = 32768 - probability;
    end
    index = probability >> 9;
    if (index > 63) begin
      index = 63;
    end
    return cost_table[index];
  endfunction

  function automatic logic [31:0] update_state(logic [31:0] state, bit bin);
    int p0;
    int p1;
    int rate_index;
    int shift0;
    int shift1;
    p0 = int'(state[9:0]);
    p1 = int'(state[23:10]);
    rate_index = int'(state[27:24]);
    shift0 = (rate_index >> 2) + 2;
    shift1 = (rate_index & 3) + 3 + shift0;
    p0 = p0 - (p0 >> shift0) + ((1023 * int'(bin)) >> shift0);
    p1 = p1 - (p1 >> shift1) + ((16383 * int'(bin)) >> shift1);
    return {4'd0, rate_index[3:0], p1[13:0], p0[9:0]};
  endfunction

  function automatic int round_rate(longint sum);
    longint rounded;
    rounded = (sum + 4) >>> 3;
    if (rounded > 64'd16777215) begin
      rounded = 16777215;
    end
    return int'(rounded);
  endfunction

  // Build element words
  // Headers built here clear both availability flags, so their rates never depend on the neighbor store.
  function automatic logic [63:0] header_word(int row, int column, bit last);
    logic [63:0] word;
    word = '0;
    word[59] = last;
    word[54:50] = row[4:0];
    word[49:39] = column[10:0];
    word[2:0] = 3'd2;
    word[5:3] = 3'd2;
    return word;
  endfunction

  function automatic logic [63:0] regular_word(int context_base, int context_bins, int cap,
                                               int bin_count, int value, bit last);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd1;
    word[59] = last;
    word[54:46] = context_base[8:0];
    word[45:42] = context_bins[3:0];
    word[41:39] = cap[2:0];
    word[23:16] = bin_count[7:0];
    word[15:0] = value[15:0];
    return word;
  endfunction

  function automatic logic [63:0] bypass_word(int count, bit last);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'd2;
    word[59] = last;
    word[15:0] = count[15:0];
    return word;
  endfunction

  // Give every context a distinct initial state
  function automatic logic [31:0] own_state(int context_index);
    int p0;
    int p1;
    int rate_index;
    p0 = 200 + ((context_index * 37) % 600);
    p1 = 3000 + ((context_index * 1013) % 10000);
    rate_index = context_index % 16;
    return {4'd0, rate_index[3:0], p1[13:0], p0[9:0]};
  endfunction

endpackage
