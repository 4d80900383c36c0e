`timescale 1ns / 1ps

package cpr_model_pkg;

  typedef logic [63:0] estimate_t [64];      // one packet, beat k at index k
  typedef logic [15:0] group16_t [32];       // one value per carrier group

  localparam int GROUPS = 32;
  localparam int HYPOTHESES = 1024;
  localparam logic [27:0] COST_MAX = 28'hFFF_FFFF;

  // REVISION
`ifdef CPR_REV_B
  localparam logic [7:0] VERSION = 8'd2;
  localparam bit HAS_RES_STALL = 1'b1;
`else
  localparam logic [7:0] VERSION = 8'd1;
  localparam bit HAS_RES_STALL = 1'b0;
`endif

  function automatic logic [31:0] id_word(input int lanes);
    return {16'h4350, VERSION, 8'(lanes)};
  endfunction

  // RES_STALL after a clk edge that saw these values on the result port
  function automatic logic res_stall_sample(input logic valid, input logic ready);
    return HAS_RES_STALL && valid === 1'b1 && ready === 1'b0;
  endfunction

  // CORDIC ANGLES
  function automatic int atan_step(input int i);
    case (i)
      0: return 8192;
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      9: return 20;
      10: return 10;
      11: return 5;
      12: return 3;
      13: return 1;
      default: return 0;
    endcase
  endfunction

  // TONE ACCESS
  function automatic longint tone_i(input estimate_t packet, input int tone);
    logic [63:0] word;
    word = packet[tone / 2];
    if (tone % 2 == 0) return longint'(signed'(word[15:0]));
    return longint'(signed'(word[47:32]));
  endfunction

  function automatic longint tone_q(input estimate_t packet, input int tone);
    logic [63:0] word;
    word = packet[tone / 2];
    if (tone % 2 == 0) return longint'(signed'(word[31:16]));
    return longint'(signed'(word[63:48]));
  endfunction

  // COMBINE
  // Group sums of the tone products, 35-bit signed values held in longint. The heavier functions are
  // kept out of line, because Verilator would otherwise copy them into every caller and the bench
  // would take many minutes to build.
  function automatic void group_sum(input estimate_t forward, input estimate_t reverse, input int group,
                                    output longint sum_i, output longint sum_q);
    /* verilator no_inline_task */
    sum_i = 0;
    sum_q = 0;
    for (int t = 4 * group; t < 4 * group + 4; t++) begin
      longint fi, fq, ri, rq;
      fi = tone_i(forward, t);
      fq = tone_q(forward, t);
      ri = tone_i(reverse, t);
      rq = tone_q(reverse, t);
      sum_i += fi * ri - fq * rq;
      sum_q += fi * rq + fq * ri;
    end
  endfunction

  // PHASE EXTRACTION
  function automatic logic [15:0] cordic_phase(input longint sum_i, input longint sum_q);
    /* verilator no_inline_task */
    longint x, y, z, x_next, y_next;
    x = sum_i >>> 10;
    y = sum_q >>> 10;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end else begin
      z = 0;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + atan_step(i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - atan_step(i);
      end
      x = x_next;
      y = y_next;
    end
    return z[15:0];
  endfunction

  function automatic group16_t phases(input estimate_t forward, input estimate_t reverse);
    /* verilator no_inline_task */
    group16_t phi;
    for (int g = 0; g < GROUPS; g++) begin
      longint sum_i, sum_q;
      group_sum(forward, reverse, g, sum_i, sum_q);
      phi[g] = cordic_phase(sum_i, sum_q);
    end
    return phi;
  endfunction

  // PHASE TABLE WORDS
  function automatic logic [63:0] table_word(input group16_t phi, input int word);
    return {phi[4 * word + 3], phi[4 * word + 2], phi[4 * word + 1], phi[4 * word]};
  endfunction

  // SEARCH
  function automatic logic [27:0] cost(input group16_t phi, input group16_t offset, input group16_t slope,
                                       input int h);
    /* verilator no_inline_task */
    logic [27:0] total;
    total = 0;
    for (int g = 0; g < GROUPS; g++) begin
      logic [15:0] residual;
      logic signed [11:0] reduced;
      logic [31:0] term;
      residual = phi[g] - offset[g] - 16'(h * int'(slope[g]));
      reduced = 12'(signed'(residual) >>> 4);
      term = 32'(int'(reduced) * int'(reduced));
      total += term[27:0];
    end
    return total;
  endfunction

  // Cost of hypothesis h at a lane position, with the lanes past the window at the largest cost.
  function automatic logic [27:0] lane_cost(input group16_t phi, input group16_t offset, input group16_t slope,
                                            input int h);
    if (h >= HYPOTHESES) return COST_MAX;
    return cost(phi, offset, slope, h);
  endfunction

  function automatic void winner(input group16_t phi, input group16_t offset, input group16_t slope,
                                 input int lanes, output int best_h, output logic [27:0] best_cost);
    /* verilator no_inline_task */
    int batches;
    batches = (HYPOTHESES + lanes - 1) / lanes;
    best_h = 0;
    best_cost = COST_MAX;
    for (int h = 0; h < batches * lanes; h++) begin
      logic [27:0] c;
      c = lane_cost(phi, offset, slope, h);
      if (h == 0 || c < best_cost) begin
        best_cost = c;
        best_h = h;
      end
    end
  endfunction

  // RESULT BEAT
  function automatic logic [31:0] range_of(input logic [31:0] base, input logic [15:0] step, input int h);
    return base + 32'(h) * {16'h0, step};
  endfunction

  function automatic logic [15:0] quality_of(input logic [27:0] c);
    return c[27:12];
  endfunction

  function automatic logic [63:0] result_beat(input logic [31:0] base, input logic [15:0] step, input int best_h,
                                              input logic [27:0] best_cost, input logic [3:0] peer);
    return {2'b00, 10'(best_h), peer, quality_of(best_cost), range_of(base, step, best_h)};
  endfunction

  function automatic logic [63:0] expected_beat(input estimate_t forward, input estimate_t reverse,
                                                input logic [3:0] peer, input group16_t offset,
                                                input group16_t slope, input logic [31:0] base,
                                                input logic [15:0] step, input int lanes);
    /* verilator no_inline_task */
    group16_t phi;
    int best_h;
    logic [27:0] best_cost;
    phi = phases(forward, reverse);
    winner(phi, offset, slope, lanes, best_h, best_cost);
    return result_beat(base, step, best_h, best_cost, peer);
  endfunction

  // Search time in core cycles at a lane count.
  function automatic int search_cycles(input int lanes);
    return 32 * ((HYPOTHESES + lanes - 1) / lanes);
  endfunction

  // BIST FAULT WALK
  // Macros of the walk are the banks, then table 0 and table 1. Each pass places one stuck cell in some
  // of them. A macro is faulty in 2 x its word width passes, once for each bit and stuck value.
`ifdef CPR_WIDE
  localparam int BANKS = 4;
  localparam int BANK_BITS = 128;
`else
  localparam int BANKS = 8;
  localparam int BANK_BITS = 64;
`endif
  localparam int TABLE_BITS = 64;
  localparam int WALK_MACROS = BANKS + 2;
  localparam int CODE_BITS = $clog2(WALK_MACROS);

  // Split passes leave clean the macros whose index has a given value in one bit, so that for any two
  // macros some pass has the first faulty and the second clean. A macro is clean in CODE_BITS of them.
  localparam int SPLIT_PASSES = 2 * CODE_BITS;
  localparam int WALK_PASSES = 2 * BANK_BITS + CODE_BITS;
  localparam int REGULAR_PASSES = WALK_PASSES - SPLIT_PASSES;

  function automatic bit is_bank(input int m);
    return m < BANKS;
  endfunction

  function automatic string walk_macro_name(input int m);
    return is_bank(m) ? $sformatf("bank%0d", m) : $sformatf("table%0d", m - BANKS);
  endfunction

  function automatic int macro_bits(input int m);
    return is_bank(m) ? BANK_BITS : TABLE_BITS;
  endfunction

  function automatic int macro_words(input int m);
    return is_bank(m) ? 256 : 128;
  endfunction

  // BIST_RESULT flags of a failing macro. A wide bank m stands for the banks 2m and 2m+1 of the
  // narrow levels and sets both their flags.
  function automatic logic [9:0] macro_flags(input int m);
    if (!is_bank(m)) return 10'(1) << (8 + m - BANKS);
`ifdef CPR_WIDE
    return 10'(3) << (2 * m);
`else
    return 10'(1) << m;
`endif
  endfunction

  function automatic int split_of_pass(input int pass);
    for (int j = 0; j < SPLIT_PASSES; j++) if (pass == (j + 1) * WALK_PASSES / (SPLIT_PASSES + 1)) return j;
    return -1;
  endfunction

  // A macro with fewer cells in a word than the banks spreads its faulty passes evenly over the
  // regular ones.
  function automatic bit walk_faulty(input int m, input int pass);
    int split;
    int regular;
    int needed;
    split = split_of_pass(pass);
    if (split >= 0) return ((m >> (split / 2)) & 1) != split % 2;
    regular = pass;
    for (int p = 0; p < pass; p++) if (split_of_pass(p) >= 0) regular--;
    needed = 2 * macro_bits(m) - CODE_BITS;
    return (regular + 1) * needed / REGULAR_PASSES != regular * needed / REGULAR_PASSES;
  endfunction

  // The k-th fault of macro m. Faults 2i and 2i+1 stick one bit at both values, and the bits follow a
  // stride coprime to the width, so every bit is taken once. A quarter of the pairs sit on address 0
  // or the last address, the rest inside the array.
  function automatic void walk_fault(input int m, input int k, output int address, output int bit_index,
                                     output bit value);
    int width;
    int words;
    int pair;
    width = macro_bits(m);
    words = macro_words(m);
    pair = (k % (2 * width)) / 2;
    bit_index = (5 * pair + 11 * m) % width;
    value = 1'((k + m) % 2);
    case ((pair + 3 * m) % 8)
      0: address = 0;
      4: address = words - 1;
      default: address = 1 + (37 * k + 53 * m) % (words - 2);
    endcase
  endfunction

endpackage
