`timescale 1ns / 1ps
`include "models/cpr_mem_fault.svh"

module cpr_tb;
  import cpr_model_pkg::*;

  localparam int ERROR_LIMIT = 8;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_EPOCHS = 256;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_OFFSET = 0.731;
  localparam int RESET_CLK_CYCLES = 24;          // both resets: 24 clk and 12 hclk cycles, whichever is longer
  localparam int RESET_HCLK_CYCLES = 12;
  localparam int COMBINE_LIMIT = 400;
  localparam int OVERHEAD_LIMIT = 99;
  localparam int BIST_LIMIT = 2700;
  localparam int BIST_MIN_CYCLES = 10 * 256;     // March C- makes ten accesses to each bank word
  localparam int TRANSFER_LIMIT = 20;
  localparam int INPUT_RESUME_CYCLES = 4;
  localparam int AHB_RESUME_CYCLES = 8;

  // A counter or a peer flag changes in the core a few cycles after the beat or transfer that the
  // model counts at the port.
  localparam int COUNT_LAG = 8;
  localparam int HISTORY = 128;

  // A peer leaves the ready set a few cycles after its first beat passes the port, and enters it a
  // few cycles after its last beat, because the writer registers its input. The order checks allow
  // for that latency and no more.
  localparam int DEAD_SLACK = 4;
  localparam int READY_SLACK = 8;

  // A combine must start once a table is free, the previous combine has ended and a peer is ready.
  // The bench allows this many cycles for the decision.
  localparam int START_SLACK = 16;

  // A table turns free once its search has read the last word, up to this many cycles before the
  // search's last cycle.
  localparam int READ_AHEAD = 6;

  // An acknowledge that left the core just before its reset began can still reach the fabric side
  // first, so an OKAY is accepted up to this many hclk cycles after the core reset began.
  localparam int RESET_NEWS_CYCLES = 3;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_BASE    = 12'h00C;
  localparam logic [11:0] ADDR_STEP    = 12'h010;
  localparam logic [11:0] ADDR_PACKETS = 12'h014;
  localparam logic [11:0] ADDR_ERRORS  = 12'h018;
  localparam logic [11:0] ADDR_RESULTS = 12'h01C;
  localparam logic [11:0] ADDR_BIST    = 12'h020;
  localparam logic [11:0] ADDR_OFFSET  = 12'h100;
  localparam logic [11:0] ADDR_SLOPE   = 12'h180;
  localparam logic [11:0] ADDR_TABLE   = 12'h800;

  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_ABORTED} response_t;
  typedef enum int {EXPECT_OKAY, EXPECT_ERROR, EXPECT_ANY, EXPECT_FREE} expect_t;
  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;

  typedef struct packed {
    logic [63:0] data;
    logic [4:0] user;
    logic last;
  } beat_t;

  // RUN CONTROL
  string test_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int error_count = 0;
  string first_error = "";
  longint cycle_limit = 60000;
  bit finished = 0;
  bit trace = 0;
  int selected_test = -1;

  // CLOCKS AND RESETS
  real clk_period_ns = 0.889;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;
  longint hcycle = 0;

  // DUT PORTS
  logic        s_est_tvalid = 1'b0;
  wire         s_est_tready;
  logic [63:0] s_est_tdata = '0;
  logic [4:0]  s_est_tuser = '0;
  logic        s_est_tlast = 1'b0;
  wire         m_res_tvalid;
  logic        m_res_tready = 1'b0;
  wire  [63:0] m_res_tdata;
  logic        s_ahb_hsel = 1'b0;
  logic [11:0] s_ahb_haddr = '0;
  logic [1:0]  s_ahb_htrans = '0;
  logic        s_ahb_hwrite = 1'b0;
  logic [2:0]  s_ahb_hsize = 3'd2;
  logic [31:0] s_ahb_hwdata = '0;
  wire         s_ahb_hready;
  wire         s_ahb_hreadyout;
  wire  [31:0] s_ahb_hrdata;
  wire         s_ahb_hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // single slave on the bus
  assign s_ahb_hready = s_ahb_hreadyout;

  cpr_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .s_est_tvalid    (s_est_tvalid),
    .s_est_tready    (s_est_tready),
    .s_est_tdata     (s_est_tdata),
    .s_est_tuser     (s_est_tuser),
    .s_est_tlast     (s_est_tlast),
    .m_res_tvalid    (m_res_tvalid),
    .m_res_tready    (m_res_tready),
    .m_res_tdata     (m_res_tdata),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .s_ahb_hsel      (s_ahb_hsel),
    .s_ahb_haddr     (s_ahb_haddr),
    .s_ahb_htrans    (s_ahb_htrans),
    .s_ahb_hwrite    (s_ahb_hwrite),
    .s_ahb_hsize     (s_ahb_hsize),
    .s_ahb_hwdata    (s_ahb_hwdata),
    .s_ahb_hready    (s_ahb_hready),
    .s_ahb_hreadyout (s_ahb_hreadyout),
    .s_ahb_hrdata    (s_ahb_hrdata),
    .s_ahb_hresp     (s_ahb_hresp),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The bench drives inputs and reads outputs at falling edges, half a cycle away from the rising
  // edges at which the design samples, so that no simulator can order the two differently.
  realtime clk_rise_time = 0.0;
  realtime hclk_fall_time = -1.0;

  initial begin : core_clock
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ps = int'(clk_period_ns * 500.0);
    low_ps = int'(clk_period_ns * 1000.0) - high_ps;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // The fabric clock starts at an odd offset, so the two clocks slide past each other.
  initial begin : fabric_clock
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk_fall_time = $realtime;
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic real random_unit();
    return real'(random_word()) / 4294967296.0;
  endfunction

  // LANE COUNT AND LIMITS
  int lanes = 16;
  int search_length = 2048;
  int gap_limit = 2147;
  int wait_length = 1632;               // first cycles of a search in which the next combine may wait

  // REGISTER MODEL
  bit model_run = 0;
  logic [31:0] model_base = '0;
  logic [15:0] model_step = '0;
  group16_t model_offset = '{default: '0};
  group16_t model_slope = '{default: '0};
  logic [31:0] packets_model = '0;
  logic [31:0] errors_model = '0;
  logic [31:0] results_model = '0;
  int packets_seen = 0;
  int errors_seen = 0;

  // Register values in force for the searches of one running period.
  longint epoch_start [MAX_EPOCHS] = '{default: 0};
  longint epoch_end [MAX_EPOCHS] = '{default: 0};
  logic [31:0] epoch_base [MAX_EPOCHS] = '{default: '0};
  logic [15:0] epoch_step [MAX_EPOCHS] = '{default: '0};
  logic [15:0] epoch_offset [MAX_EPOCHS][32] = '{default: '{default: '0}};
  logic [15:0] epoch_slope [MAX_EPOCHS][32] = '{default: '{default: '0}};
  int epoch_count = 0;
  longint run_request_cycle = -1;      // address phase of a write that sets RUN, until it ends

  // WRITER AND PEER MODEL
  logic [63:0] bank_model [8][256] = '{default: '{default: '0}};
  bit peer_f [16] = '{default: 1'b0};
  bit peer_r [16] = '{default: 1'b0};
  bit peer_v [16] = '{default: 1'b0};
  int live_record [16] = '{default: -1};
  bit writer_discard = 0;
  int writer_index = 0;
  logic [3:0] writer_peer = '0;
  logic writer_dir = 1'b0;
  int first_beat_record = -1;

  // Complete exchanges, each a candidate for one result beat.
  logic [63:0] record_forward [MAX_RECORDS][64] = '{default: '{default: '0}};
  logic [63:0] record_reverse [MAX_RECORDS][64] = '{default: '{default: '0}};
  int record_peer [MAX_RECORDS] = '{default: 0};
  longint record_ready [MAX_RECORDS] = '{default: 0};
  longint record_dead [MAX_RECORDS] = '{default: 0};
  bit record_done [MAX_RECORDS] = '{default: 1'b0};
  int record_result [MAX_RECORDS] = '{default: -1};     // index of its beat, once combined
  int record_count = 0;
  int peer_records [16][$];                             // each peer's exchanges since reset or BIST

  // Input held for more than a cycle, by the exchange whose combine it waits for.
  int stall_record [$];
  longint stall_from [$];
  longint stall_to [$];

  // SEQUENCER AND TABLE MODEL
  // Beats leave in the order of their combines, so the order of last combines is known. Which peers may
  // be the target is known only as a set of states, because a peer that turns pending during a start
  // window may or may not have been the target, and so passed over. A peer drops out of the targets when
  // its combine starts or it is passed over, and may be the target again from the cycle after it is next
  // ready, so each state keeps the cycles between which each peer last dropped out.
  typedef struct packed {
    logic [15:0][3:0] order;             // peers, least recently combined first
    logic [15:0][63:0] left_from;
    logic [15:0][63:0] left_to;
  } order_t;
  order_t order_states [$];
  longint combine_floor = 0;
  int combine_count = 0;
  logic [63:0] table_model [2][128] = '{default: '{default: '0}};
  bit table_known [2][128] = '{default: '{default: 1'b0}};
  bit table_fresh [2][128] = '{default: '{default: 1'b0}};

  // RESULT BOOKKEEPING
  int beats_taken = 0;
  longint last_beat_cycle = -1;
  bit ready_dropped = 1;
  bit gap_check = 0;
  longint beat_cycles [$];
  longint period_beats [$];
  bit period_prompt [$];
  longint ready_low_last = 0;
  longint period_start = 0;
  int beat_peers [$];
  logic [63:0] beat_words [$];
  longint beat_starts [$];               // earliest start of each beat's combine

  // STREAM DRIVER STATE
  beat_t est_queue [$];
  bit est_hold = 0;
  ready_mode_t ready_mode = READY_NEVER;
  int ready_low_percent = 0;
  bit defer_writer = 0;
  beat_t deferred_beats [$];

  // CORE RESET AS SEEN AT THE PORTS
  logic reset_stage1 = 1'b1;
  logic reset_stage2 = 1'b1;
  bit core_reset_active = 0;
  bit checks_armed = 0;
  int edges_since_release = 0;           // clk edges that sampled rst_n high since it was last low
  realtime release_time = -1000.0;
  longint results_possible_from = 0;     // no beat can be formed before this cycle
  realtime core_reset_begin_time = -1000.0;
  longint core_reset_begin_cycle = 0;
  bit result_held = 0;
  logic [63:0] result_held_data = '0;
  int input_wait = 0;
  int input_stalls = 0;
  int longest_wait = 0;
  bit bist_window = 0;
  int bist_low_cycles = 0;
  longint bist_low_first = -1;
  longint bist_low_last = -1;
  logic [31:0] bist_result_model = '0;

  logic [31:0] packets_history [HISTORY] = '{default: '0};
  logic [31:0] errors_history [HISTORY] = '{default: '0};
  logic [31:0] results_history [HISTORY] = '{default: '0};
  logic [15:0] ready_history [HISTORY] = '{default: '0};
  bit packet_history [HISTORY] = '{default: 1'b0};   // a packet in progress, or a beat taken

  // RESULT STALL
  // A read returns RES_STALL as it stood at one edge of its handshake, so the model keeps it for every
  // edge, beside whether a beat waited at the port at that edge.
  localparam int STALL_SLACK = 3;              // clk edges from the address phase to the master's note of it
  logic stall_model = 1'b0;
  logic stall_next = 1'b0;
  bit held_next = 0;
  logic stall_history [HISTORY] = '{default: 1'b0};
  bit held_history [HISTORY] = '{default: 1'b0};

  // FAILURES AND END OF RUN
  function automatic void finish_run();
    if (finished) return;
    finished = 1;

    // a combine that held the input gives its beat, unless a reset or BIST came between
    for (int i = 0; i < stall_record.size(); i++) begin
      if (record_done[stall_record[i]] || stall_from[i] > cycle - COMBINE_LIMIT - 2 * gap_limit - 200) continue;
      fail($sformatf("input held from cycle %0d for a combine of peer %0d that gave no beat", stall_from[i],
                     record_peer[stall_record[i]]));
      break;
    end
    $display("RUN %s: %0d result beats, %0d packets ended, %0d malformed, %0d core cycles, %0d errors", test_name,
             beats_taken, packets_seen, errors_seen, cycle, error_count);
    $display("RUN %s: input held for %0d cycles, at most %0d in a row", test_name, input_stalls, longest_wait);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s", first_error);
      $error("%s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (error_count == 1) first_error = message;
    if (error_count >= ERROR_LIMIT) finish_run();
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // WRITER MODEL
  function automatic void kill_record(input int peer);
    if (live_record[peer] >= 0) begin
      record_dead[live_record[peer]] = cycle;
      live_record[peer] = -1;
    end
  endfunction

  function automatic void clear_peer(input int peer);
    peer_f[peer] = 0;
    peer_r[peer] = 0;
    peer_v[peer] = 0;
    kill_record(peer);
  endfunction

  function automatic void make_record(input int peer);
    int index;
    if (record_count == MAX_RECORDS) begin
      fail("record table full");
      return;
    end
    index = record_count;
    record_count++;
    for (int k = 0; k < 64; k++) begin
      record_forward[index][k] = bank_model[peer % 4][{2'(peer / 4), 6'(k)}];
      record_reverse[index][k] = bank_model[4 + peer % 4][{2'(peer / 4), 6'(k)}];
    end
    record_peer[index] = peer;
    record_ready[index] = cycle;
    record_dead[index] = NEVER;
    record_done[index] = 0;
    record_result[index] = -1;
    live_record[peer] = index;
    peer_records[peer].push_back(index);
  endfunction

  function automatic void writer_accept(input beat_t beat);
    int peer;
    if (writer_discard) begin
      clear_peer(int'(beat.user[3:0]));
      if (beat.last) writer_discard = 0;
      return;
    end
    if (writer_index == 0) begin
      writer_peer = beat.user[3:0];
      writer_dir = beat.user[4];
      peer = int'(writer_peer);
      first_beat_record = live_record[peer];
      if (first_beat_record >= 0 && record_done[first_beat_record]) first_beat_record = -1;
      if (!writer_dir) begin
        clear_peer(peer);
      end else begin
        peer_r[peer] = 0;
        if (peer_v[peer]) peer_f[peer] = 0;
        peer_v[peer] = 1;
        kill_record(peer);
      end
    end
    peer = int'(writer_peer);
    bank_model[4 * int'(writer_dir) + peer % 4][{writer_peer[3:2], 6'(writer_index)}] = beat.data;
    if (beat.last && writer_index < 63) begin
      errors_model++;
      errors_seen++;
      clear_peer(peer);
      writer_index = 0;
    end else if (writer_index == 63) begin
      if (beat.last) begin
        packets_model++;
        packets_seen++;
        if (writer_dir) peer_r[peer] = 1;
        else peer_f[peer] = 1;
        if (peer_f[peer] && peer_r[peer]) make_record(peer);
      end else begin
        errors_model++;
        errors_seen++;
        clear_peer(peer);
        writer_discard = 1;
      end
      writer_index = 0;
    end else begin
      writer_index++;
    end
  endfunction

  function automatic bit peer_ready_now(input int peer);
    return live_record[peer] >= 0 && !record_done[live_record[peer]];
  endfunction

  function automatic logic [15:0] ready_mask();
    logic [15:0] mask;
    for (int p = 0; p < 16; p++) mask[p] = peer_ready_now(p);
    return mask;
  endfunction

  // Live exchanges that the engine has not served yet.
  function automatic int live_pending();
    int count;
    count = 0;
    for (int p = 0; p < 16; p++) if (peer_ready_now(p)) count++;
    return count;
  endfunction

  // Whether a combine of exchange r can be in progress now: it was ready in a running period that
  // ended no more than a combine's length ago, and no beat of it has left. A write that sets RUN can
  // take effect before its response.
  function automatic bit combine_may_run(input int r);
    if (record_done[r]) return 0;
    if (run_request_cycle >= 0 && (record_dead[r] == NEVER || record_dead[r] + DEAD_SLACK >= run_request_cycle))
      return 1;
    for (int e = 0; e < epoch_count; e++) begin
      longint from;
      longint to;
      from = (epoch_start[e] > record_ready[r]) ? epoch_start[e] : record_ready[r];
      to = (epoch_end[e] < cycle) ? epoch_end[e] : cycle;
      if (record_dead[r] != NEVER && record_dead[r] + DEAD_SLACK < to) to = record_dead[r] + DEAD_SLACK;
      if (from <= to && to + COMBINE_LIMIT + START_SLACK >= cycle) return 1;
    end
    return 0;
  endfunction

  function automatic bit any_combine_may_run();
    for (int r = 0; r < record_count; r++) if (combine_may_run(r)) return 1;
    return 0;
  endfunction

  function automatic void forget_all_records();
    for (int r = 0; r < record_count; r++) begin
      if (record_dead[r] == NEVER) record_dead[r] = cycle;
      record_done[r] = 1;
    end
    for (int p = 0; p < 16; p++) begin
      peer_f[p] = 0;
      peer_r[p] = 0;
      peer_v[p] = 0;
      live_record[p] = -1;
      peer_records[p].delete();
    end
    order_states.delete();
    order_states.push_back(order_reset());
    combine_floor = cycle;
    combine_count = 0;
    period_beats.delete();
    period_prompt.delete();
    period_start = cycle;
  endfunction

  // Reset begins in the core: every flag, counter and register of the model returns to reset. The
  // tables keep their words, except those of a peer whose combine may have been under way or whose
  // beat had not left, which the model cannot know.
  function automatic void core_reset_model();
    for (int r = 0; r < record_count; r++) begin
      if (record_done[r]) continue;
      for (int t = 0; t < 2; t++) for (int w = 0; w < 8; w++) table_known[t][{4'(record_peer[r]), 3'(w)}] = 0;
    end
    forget_all_records();
    writer_discard = 0;
    writer_index = 0;
    packets_model = '0;
    errors_model = '0;
    results_model = '0;
    if (model_run && epoch_count > 0) epoch_end[epoch_count - 1] = cycle;
    model_run = 0;
    model_base = '0;
    model_step = '0;
    for (int g = 0; g < 32; g++) begin
      model_offset[g] = '0;
      model_slope[g] = '0;
    end
    last_beat_cycle = -1;
    ready_dropped = 1;
    bist_result_model = '0;
  endfunction

  // BIST leaves zeros in every macro and empties every peer and table.
  function automatic void bist_model();
    forget_all_records();
    writer_discard = 0;
    writer_index = 0;
    for (int b = 0; b < 8; b++) for (int a = 0; a < 256; a++) bank_model[b][a] = '0;
    for (int t = 0; t < 2; t++) for (int a = 0; a < 128; a++) begin
      table_model[t][a] = '0;
      table_known[t][a] = 1;
      table_fresh[t][a] = 0;
    end
  endfunction

  // RESULT SCOREBOARD
  function automatic void epoch_config(input int e, output group16_t offset, output group16_t slope);
    for (int g = 0; g < 32; g++) begin
      offset[g] = epoch_offset[e][g];
      slope[g] = epoch_slope[e][g];
    end
  endfunction

  function automatic logic [63:0] record_beat(input int r, input int e);
    estimate_t forward;
    estimate_t reverse;
    group16_t offset;
    group16_t slope;
    for (int k = 0; k < 64; k++) begin
      forward[k] = record_forward[r][k];
      reverse[k] = record_reverse[r][k];
    end
    epoch_config(e, offset, slope);
    return expected_beat(forward, reverse, 4'(record_peer[r]), offset, slope, epoch_base[e], epoch_step[e], lanes);
  endfunction

  function automatic group16_t record_phases(input int r);
    estimate_t forward;
    estimate_t reverse;
    for (int k = 0; k < 64; k++) begin
      forward[k] = record_forward[r][k];
      reverse[k] = record_reverse[r][k];
    end
    return phases(forward, reverse);
  endfunction

  function automatic string beat_text(input logic [63:0] beat);
    return $sformatf("peer %0d h %0d quality %0d range %08h", beat[51:48], beat[61:52], beat[47:32], beat[31:0]);
  endfunction

  // STATUS reads that returned IDLE, as the address and response cycles of each.
  longint idle_read_from [$];
  longint idle_read_to [$];

  // Start window and faults of one candidate origin of a beat: exchange r combined under the
  // registers of epoch e. Fills judged_low, judged_high, judged_states and judged_problems, and
  // changes nothing else.
  longint judged_low = 0;
  longint judged_high = 0;
  order_t judged_states [$];
  string judged_problems [$];

  // The same for one state of the order of service, from the exchanges that can be ready from the
  // start point on and the cycles at which a start can fall due.
  longint state_low = 0;
  longint state_high = 0;
  order_t state_next [$];
  string state_problems [$];
  int nearby_records [$];
  longint start_moments [$];
  int forced_peer = -1;
  bit forced_target = 0;

  // A peer may be pending and not passed over from pending_low on, and surely is from pending_high on.
  // It may be the target until target_high, from which a peer ahead of it in the order surely is.
  longint pending_low [16] = '{default: NEVER};
  longint pending_high [16] = '{default: NEVER};
  longint target_high [16] = '{default: NEVER};
  int rank [16] = '{default: 0};                 // place of each peer in the order

  function automatic order_t order_reset();
    order_t state;
    for (int q = 0; q < 16; q++) begin
      state.order[q] = 4'(q);
      state.left_from[q] = 64'(cycle);
      state.left_to[q] = 64'(cycle);
    end
    return state;
  endfunction

  // A peer may be the target again from the cycle after the first of its exchanges that turned ready
  // after it dropped out. An exchange still alive when the peer was passed over turned ready after the
  // pass, because a ready target is never passed over.
  function automatic void load_pending(input order_t state);
    for (int q = 0; q < 16; q++) begin
      longint from;
      longint to;
      from = longint'(state.left_from[q]);
      to = longint'(state.left_to[q]);
      pending_low[q] = NEVER;
      pending_high[q] = NEVER;
      for (int i = peer_records[q].size() - 1; i >= 0; i--) begin
        int k;
        k = peer_records[q][i];
        if (record_ready[k] + READY_SLACK <= from) break;
        pending_low[q] = record_ready[k] + 1;
        if (record_ready[k] > to || record_dead[k] > to) pending_high[q] = record_ready[k] + READY_SLACK + 1;
      end
    end
    for (int i = 0; i < 16; i++) rank[int'(state.order[i])] = i;
    for (int q = 0; q < 16; q++) begin
      target_high[q] = NEVER;
      for (int other = 0; other < 16; other++)
        if (rank[other] < rank[q] && pending_high[other] < target_high[q]) target_high[q] = pending_high[other];
    end
  endfunction

  // Whether the peer may be the target in some cycle from one to the other.
  function automatic bit may_lead(input int peer, input longint from, input longint to);
    return pending_low[peer] <= to && pending_low[peer] < target_high[peer] && from < target_high[peer];
  endfunction

  // Whether the peer is surely the target in every cycle from one to the other.
  function automatic bit surely_leads(input int peer, input longint from, input longint to);
    if (pending_high[peer] > from) return 0;
    for (int other = 0; other < 16; other++) if (rank[other] < rank[peer] && pending_low[other] <= to) return 0;
    return 1;
  endfunction

  function automatic void add_state(input order_t base, input int passed, input longint from, input longint to);
    order_t state;
    state = base;
    if (passed >= 0) begin
      state.left_from[passed] = 64'(from);
      state.left_to[passed] = 64'(to);
    end
    foreach (state_next[i]) if (state_next[i] == state) return;
    state_next.push_back(state);
  endfunction

  // Whether an exchange of the peer was surely ready in every cycle from one to the other.
  function automatic bit surely_ready(input int peer, input longint from, input longint to);
    foreach (nearby_records[i]) begin
      int k;
      k = nearby_records[i];
      if (record_peer[k] == peer && record_ready[k] + READY_SLACK <= from && record_dead[k] > to) return 1;
    end
    return 0;
  endfunction

  // Whether the rule surely starts a combine in this cycle, once a table is free and no combine is in
  // progress: the wait is over and some peer is ready, or a peer is surely pending and every peer that
  // may be the target is ready.
  function automatic bit start_forced(input longint when, input longint wait_end);
    forced_peer = -1;
    forced_target = 0;
    if (when >= wait_end) begin
      foreach (nearby_records[i]) begin
        int k;
        k = nearby_records[i];
        if (record_ready[k] + READY_SLACK <= when && record_dead[k] > when) begin
          forced_peer = record_peer[k];
          return 1;
        end
      end
    end
    for (int q = 0; q < 16; q++) begin
      if (!may_lead(q, when, when)) continue;
      if (!surely_ready(q, when, when)) begin
        forced_peer = -1;
        return 0;
      end
      if (pending_high[q] <= when) forced_peer = q;
    end
    forced_target = forced_peer >= 0;
    return forced_target;
  endfunction

  function automatic void judge_state(input order_t state, input int r, input int peer, input longint low,
                                      input longint high, input longint start_point, input longint wait_earliest,
                                      input longint wait_latest, input bit running);
    int leader;
    bit may_be_target;
    bit may_be_alone;
    longint taken_from;
    longint other_from;
    longint limit;
    int limit_peer;
    bit limit_target;
    order_t base;
    load_pending(state);
    state_problems.delete();
    state_next.delete();
    state_low = low;
    state_high = high;

    // While the combine may wait it takes only the target, once that is ready. This peer is the target
    // from the cycle in which it is pending, until a peer ahead of it in the order surely is. A combine
    // of another peer, or one while there is no target, starts after the wait.
    may_be_target = may_lead(peer, state_low, state_high);
    taken_from = NEVER;
    if (may_be_target) taken_from = (pending_low[peer] > state_low) ? pending_low[peer] : state_low;
    if (wait_earliest > state_low && taken_from > state_low) begin
      other_from = (taken_from < wait_earliest) ? taken_from : wait_earliest;
      if (other_from > state_high) begin
        leader = -1;
        for (int q = 0; q < 16; q++)
          if (pending_high[q] <= state_high && (leader < 0 || rank[q] < rank[leader])) leader = q;
        state_problems.push_back($sformatf("peer %0d combined by cycle %0d, while the combine waited for %s %0d",
                                           peer, state_high, (leader >= 0) ? $sformatf(
                                           "the target, peer %0d, until cycle", leader) : "a target until cycle",
                                           wait_earliest));
      end else begin
        state_low = other_from;
      end
    end

    // The combine had to start in the first cycle from the start point at which the rule surely starts one.
    if (running) begin
      limit = NEVER;
      limit_peer = -1;
      limit_target = 0;
      for (int i = 0; i < start_moments.size() + 16; i++) begin
        longint when;
        when = (i < start_moments.size()) ? start_moments[i] : pending_high[i - start_moments.size()];
        if (when < start_point || when >= limit) continue;
        if (start_forced(when, wait_latest)) begin
          limit = when;
          limit_peer = forced_peer;
          limit_target = forced_target;
        end
      end
      if (limit != NEVER) begin
        string reason;
        reason = limit_target ? "as the target" : "after the wait";
        if (limit + START_SLACK < state_low)
          state_problems.push_back($sformatf("no combine from cycle %0d, when peer %0d was ready %s %s", limit,
                                             limit_peer, reason,
                                             $sformatf("and a table free (peer %0d served next)", peer)));
        else if (limit + START_SLACK < state_high)
          state_high = limit + START_SLACK;
      end
    end

    // Order: no peer ahead of this one, and no peer that was surely the target, was ready over the
    // whole start window. A ready peer ahead of it is pending, so it would have been the target or
    // the first ready peer.
    foreach (nearby_records[i]) begin
      int k;
      int q;
      k = nearby_records[i];
      q = record_peer[k];
      if (q == peer || record_ready[k] + READY_SLACK > state_low || record_dead[k] <= state_high) continue;
      if (rank[q] < rank[peer])
        state_problems.push_back($sformatf("peer %0d served while peer %0d, combined less recently, %s %0d", peer,
                                           q, "was ready from cycle", record_ready[k]));
      else if (surely_leads(q, state_low, state_high))
        state_problems.push_back($sformatf("peer %0d served while the target, peer %0d, %s %0d", peer, q,
                                           "was ready from cycle", record_ready[k]));
    end

    // The peer taken goes to the end of the order. Taking another peer while the target is not ready
    // passes the target over, and with no target there is none to pass. Every outcome that the window
    // allows is followed.
    base = state;
    for (int i = rank[peer]; i < 15; i++) base.order[i] = state.order[i + 1];
    base.order[15] = 4'(peer);
    base.left_from[peer] = 64'(record_ready[r] + READY_SLACK);
    base.left_to[peer] = 64'(record_ready[r] + READY_SLACK);
    if (may_be_target) add_state(base, -1, 0, 0);
    other_from = (wait_earliest > state_low) ? wait_earliest : state_low;
    if (other_from <= state_high) begin
      may_be_alone = 1;
      for (int q = 0; q < 16; q++) if (pending_high[q] <= other_from) may_be_alone = 0;
      if (may_be_alone) add_state(base, -1, 0, 0);

      // a target that was ready whenever it could be passed over is not a candidate
      for (int q = 0; q < 16; q++) begin
        longint from;
        longint to;
        if (q == peer || !may_lead(q, other_from, state_high)) continue;
        from = (pending_low[q] > other_from) ? pending_low[q] : other_from;
        to = (target_high[q] - 1 < state_high) ? target_high[q] - 1 : state_high;
        if (surely_ready(q, from, to)) continue;
        add_state(base, q, from, to);
      end
    end
    if (state_next.size() == 0 && state_problems.size() == 0)
      state_problems.push_back($sformatf("peer %0d combined in cycles %0d to %0d, %s", peer, state_low, state_high,
                                         "neither as the target nor after the wait"));
  endfunction

  function automatic void judge_origin(input int r, input int e, input int peer, input longint low,
                                       input longint high);
    int index;
    longint start_point;
    longint wait_earliest;
    longint wait_latest;
    longint search_floor;
    bit passed;
    string fallback [$];
    judged_problems.delete();
    judged_states.delete();
    if (epoch_start[e] > low) low = epoch_start[e];
    if (epoch_end[e] < high) high = epoch_end[e];

    // The combine could start once its table was free (the search two beats back had ended), the
    // combine before it had ended (its search had started), and some peer was ready.
    index = period_beats.size();
    start_point = period_start;
    if (index >= 2 && period_beats[index - 2] > start_point) start_point = period_beats[index - 2];
    if (index >= 1 && period_beats[index - 1] - search_length > start_point)
      start_point = period_beats[index - 1] - search_length;
    if (epoch_start[e] > start_point) start_point = epoch_start[e];

    // A beat that met no back-pressure left within 10 cycles of its search, which freed the table
    // that this combine writes.
    if (index >= 2 && period_prompt[index - 2] && period_beats[index - 2] - 12 - READ_AHEAD > low)
      low = period_beats[index - 2] - 12 - READ_AHEAD;
    if (low > high)
      judged_problems.push_back($sformatf("combine of peer %0d started before cycle %0d, %s %0d", peer, high,
                                          "while its table was busy until cycle", low));

    // The combine after another may wait while the other table's search has not started or is in its
    // first wait_length cycles. That search started a search length before its beat at the latest, and
    // 12 cycles before that at the earliest if the beat met no back-pressure.
    wait_earliest = 0;
    wait_latest = 0;
    if (index >= 1) begin
      wait_latest = period_beats[index - 1] - search_length + wait_length;
      if (period_prompt[index - 1]) wait_earliest = wait_latest - 12;
    end

    nearby_records.delete();
    for (int k = 0; k < record_count; k++)
      if (!record_done[k] && record_dead[k] > start_point) nearby_records.push_back(k);
    start_moments.delete();
    start_moments.push_back(start_point);
    start_moments.push_back(wait_latest);
    foreach (nearby_records[i]) start_moments.push_back(record_ready[nearby_records[i]] + READY_SLACK);

    // The window is the widest that some state allows, and the states that follow are those of every
    // state that fits. With none, the first state's faults are reported.
    passed = 0;
    judged_low = low;
    judged_high = high;
    foreach (order_states[i]) begin
      judge_state(order_states[i], r, peer, low, high, start_point, wait_earliest, wait_latest,
                  epoch_end[e] == NEVER);
      if (state_problems.size() == 0) begin
        if (!passed) begin
          judged_low = state_low;
          judged_high = state_high;
          judged_states.delete();
        end
        if (state_low < judged_low) judged_low = state_low;
        if (state_high > judged_high) judged_high = state_high;
        foreach (state_next[j]) begin
          bit known;
          known = 0;
          foreach (judged_states[k]) if (judged_states[k] == state_next[j]) known = 1;
          if (!known) judged_states.push_back(state_next[j]);
        end
        passed = 1;
      end else if (!passed && fallback.size() == 0) begin
        fallback = state_problems;
        judged_low = state_low;
        judged_high = state_high;
        judged_states = state_next;
      end
    end
    if (!passed) foreach (fallback[i]) judged_problems.push_back(fallback[i]);

    // a held packet waits for this combine, from its start to its end
    for (int i = 0; i < stall_record.size(); i++) begin
      if (stall_record[i] != r) continue;
      if (stall_from[i] + DEAD_SLACK < judged_low)
        judged_problems.push_back($sformatf("input held from cycle %0d for peer %0d, %s %0d", stall_from[i], peer,
                                            "whose combine started no earlier than cycle", judged_low));
      if (stall_to[i] != NEVER && stall_to[i] > judged_high + COMBINE_LIMIT + DEAD_SLACK)
        judged_problems.push_back($sformatf("input held until cycle %0d for peer %0d, %s %0d", stall_to[i], peer,
                                            "whose combine started by cycle", judged_high));
    end

    // IDLE stays low while a combined peer waits for its search, so a search that started after an
    // IDLE read belongs to a combine that started after it too. Only a beat that met no back-pressure
    // dates its search.
    search_floor = cycle - search_length - 12;
    if (ready_low_last < search_floor) begin
      for (int i = 0; i < idle_read_from.size(); i++) begin
        if (judged_high < idle_read_from[i] && idle_read_to[i] < search_floor) begin
          judged_problems.push_back($sformatf("peer %0d combined before cycle %0d was searched %s %0d", peer,
                                              judged_high, "after IDLE was read at cycle", idle_read_to[i]));
          break;
        end
      end
    end
  endfunction

  task automatic result_taken(input logic [63:0] beat);
    int peer;
    longint latest_start;
    int matched;
    int matched_epoch;
    int candidates;
    int first_record;
    longint match_low;
    longint match_high;
    order_t match_states [$];
    string problems [$];
    group16_t phi;
    int table_index;
    results_model++;
    beats_taken++;
    beat_cycles.push_back(cycle);
    peer = int'(beat[51:48]);
    if (trace) note($sformatf("result %s", beat_text(beat)));
    beat_peers.push_back(peer);
    beat_words.push_back(beat);
    beat_starts.push_back(0);
    if (beat[63:62] != 2'b00) fail($sformatf("result bits [63:62] are %b", beat[63:62]));

    // gap between beats while the consumer is always ready
    if (gap_check && last_beat_cycle >= 0 && !ready_dropped && cycle - last_beat_cycle > gap_limit)
      fail($sformatf("result beats %0d cycles apart, limit %0d", cycle - last_beat_cycle, gap_limit));
    last_beat_cycle = cycle;
    ready_dropped = 0;

    // Every exchange and register epoch that give this beat is a candidate, because an epoch can
    // repeat the registers of the one before. The first candidate whose start window holds is kept.
    // The combine started before a full search, and after the previous combine started.
    latest_start = cycle - search_length;
    matched = -1;
    matched_epoch = -1;
    candidates = 0;
    for (int r = 0; r < record_count && matched < 0; r++) begin
      longint low;
      longint high;
      if (record_done[r] || record_peer[r] != peer) continue;
      low = (record_ready[r] > combine_floor) ? record_ready[r] : combine_floor;
      high = (record_dead[r] == NEVER) ? latest_start
           : ((record_dead[r] + DEAD_SLACK < latest_start) ? record_dead[r] + DEAD_SLACK : latest_start);
      if (low > high) continue;
      for (int e = 0; e < epoch_count && matched < 0; e++) begin
        if (epoch_start[e] > high || epoch_end[e] < low) continue;
        if (record_beat(r, e) != beat) continue;
        candidates++;
        judge_origin(r, e, peer, low, high);
        if (candidates == 1 || judged_problems.size() == 0) begin
          first_record = r;
          matched_epoch = e;
          match_low = judged_low;
          match_high = judged_high;
          match_states = judged_states;
          problems = judged_problems;
        end
        if (judged_problems.size() == 0) matched = r;
      end
    end

    if (candidates == 0) begin
      int newest;
      newest = -1;
      for (int r = 0; r < record_count; r++) if (record_peer[r] == peer && !record_done[r]) newest = r;
      // say what the beat does match, outside the rules
      for (int r = 0; r < record_count; r++) begin
        if (record_peer[r] != peer) continue;
        for (int e = 0; e < epoch_count; e++)
          if (record_beat(r, e) == beat)
            note($sformatf("the beat matches the exchange ready at cycle %0d (ended %0d) %s %0d", record_ready[r],
                           record_dead[r] == NEVER ? -1 : record_dead[r], "with the registers of the run from cycle",
                           epoch_start[e]));
      end
      if (newest >= 0 && epoch_count > 0)
        fail($sformatf("result %s matches no complete exchange (newest exchange of that peer gives %s)",
                       beat_text(beat), beat_text(record_beat(newest, epoch_count - 1))));
      else
        fail($sformatf("result %s for a peer with no complete exchange", beat_text(beat)));
      return;
    end

    // no candidate fits: report the first one's faults and follow it
    if (matched < 0) begin
      matched = first_record;
      if (candidates > 1) note($sformatf("none of %0d candidate origins of the beat fits its timing", candidates));
      foreach (problems[i]) fail(problems[i]);
    end

    if (trace) begin
      string order;
      order = "";
      if (order_states.size() > 0)
        for (int i = 0; i < 16; i++) order = {order, $sformatf(" %0d", order_states[0].order[i])};
      note($sformatf("combine of peer %0d started in cycles %0d to %0d, registers of cycle %0d, %0d states, order%s",
                     peer, match_low, match_high, epoch_start[matched_epoch], order_states.size(), order));
    end

    for (int r = 0; r <= matched; r++) if (record_peer[r] == peer) record_done[r] = 1;
    record_result[matched] = beat_peers.size() - 1;
    beat_starts[beat_starts.size() - 1] = match_low;
    period_beats.push_back(cycle);
    period_prompt.push_back(ready_low_last < cycle - search_length - 20);
    order_states = match_states;
    combine_floor = match_low + 1;

    // the n-th combine writes table n mod 2
    phi = record_phases(matched);
    table_index = combine_count % 2;
    combine_count++;
    for (int w = 0; w < 8; w++) begin
      table_model[table_index][{4'(peer), 3'(w)}] = table_word(phi, w);
      table_known[table_index][{4'(peer), 3'(w)}] = 1;
      table_fresh[table_index][{4'(peer), 3'(w)}] = 1;
    end
  endtask

  // CORE DOMAIN MONITOR AND STREAM DRIVERS
  // Transfers are decided at the falling edge before the rising edge that makes them.
  bit est_will_take = 0;
  bit est_taken_last = 0;
  beat_t est_bus_beat = '0;
  bit res_will_take = 0;
  logic [63:0] res_bus_data = '0;

  always @(posedge clk) begin : core_edge
    logic stage2_before;
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", cycle_limit));
      finish_run();
    end

    // transfers at this edge
    est_taken_last = est_will_take;
    if (est_will_take) begin
      if (est_queue.size() > 0) void'(est_queue.pop_front());
      if (defer_writer) deferred_beats.push_back(est_bus_beat);
      else writer_accept(est_bus_beat);
    end
    if (res_will_take) result_taken(res_bus_data);
    est_will_take = 0;
    res_will_take = 0;

    // core reset two edges after rst_n changes
    if (rst_n === 1'b1) edges_since_release++;
    else edges_since_release = 0;
    stage2_before = reset_stage2;
    reset_stage2 = reset_stage1;
    reset_stage1 = rst_n;
    if (stage2_before && !reset_stage2) begin
      core_reset_active = 1;
      checks_armed = 1;
      core_reset_begin_time = $realtime;
      core_reset_begin_cycle = cycle;
      core_reset_model();
      result_held = 0;
      results_possible_from = NEVER;
    end else if (!stage2_before && reset_stage2) begin
      core_reset_active = 0;
    end

    // RES_STALL clears from the first edge of a core reset
    stall_model = core_reset_active ? 1'b0 : stall_next;
    stall_history[cycle % HISTORY] = stall_model;
    held_history[cycle % HISTORY] = held_next;

    // model values of this cycle, for reads that take many cycles
    packets_history[cycle % HISTORY] = packets_model;
    errors_history[cycle % HISTORY] = errors_model;
    results_history[cycle % HISTORY] = results_model;
    ready_history[cycle % HISTORY] = ready_mask();
    packet_history[cycle % HISTORY] = writer_index != 0 || writer_discard || est_taken_last;
  end

  always @(negedge clk) begin : core_sample
    logic ready;
    logic res_valid;
    logic [63:0] res_data;
    bit long_wait_allowed;
    int held_peer;
    int held_record;
    ready = s_est_tready;
    res_valid = m_res_tvalid;
    res_data = m_res_tdata;

    if (checks_armed) begin
      if (core_reset_active) begin
        if (ready !== 1'b0) fail("s_est_tready is not low while the core is in reset");
        if (res_valid !== 1'b0) fail("m_res_tvalid is not low while the core is in reset");
      end else begin
        if ($isunknown(ready)) fail("s_est_tready is unknown");
        if ($isunknown(res_valid)) fail("m_res_tvalid is unknown");
        if (res_valid === 1'b1 && cycle < results_possible_from)
          fail("m_res_tvalid high after a core reset, before any search could have ended");
        if (res_valid === 1'b1 && $isunknown(res_data)) fail("m_res_tdata is unknown while valid");

        // result held until taken
        if (result_held) begin
          if (res_valid !== 1'b1) fail("m_res_tvalid fell before its beat was taken");
          else if (res_data !== result_held_data)
            fail($sformatf("m_res_tdata changed from %h to %h while waiting", result_held_data, res_data));
        end
      end
    end

    // BIST time measured as the time the input is held
    if (bist_window && ready === 1'b0 && !core_reset_active) begin
      if (bist_low_first < 0) bist_low_first = cycle;
      bist_low_last = cycle;
      bist_low_cycles++;
    end

    // estimate source: a beat stays on the bus until it is taken
    if (!(s_est_tvalid && !est_taken_last)) begin
      if (est_queue.size() > 0 && !est_hold) begin
        s_est_tvalid = 1'b1;
        s_est_tdata = est_queue[0].data;
        s_est_tuser = est_queue[0].user;
        s_est_tlast = est_queue[0].last;
      end else begin
        s_est_tvalid = 1'b0;
      end
    end
    est_taken_last = 0;

    // input flow control
    if (checks_armed && !core_reset_active && s_est_tvalid && !bist_window
        && edges_since_release >= INPUT_RESUME_CYCLES) begin
      if (ready === 1'b1) begin
        if (input_wait > 1 && stall_to.size() > 0 && stall_to[stall_to.size() - 1] == NEVER) begin
          stall_to[stall_to.size() - 1] = cycle;
          if (trace) note($sformatf("input held from cycle %0d", stall_from[stall_from.size() - 1]));
        end
        input_wait = 0;
      end else begin
        input_wait++;
        input_stalls++;
        if (input_wait > longest_wait) longest_wait = input_wait;

        // A packet may be held at its first beat, or at its second or third that the port registers
        // took, while a combine of its peer can be in progress.
        held_peer = (writer_index == 0) ? int'(s_est_tuser[3:0]) : int'(writer_peer);
        held_record = -1;
        if (!writer_discard && writer_index == 0) held_record = live_record[held_peer];
        else if (!writer_discard && writer_index <= 2) held_record = first_beat_record;
        long_wait_allowed = held_record >= 0 && combine_may_run(held_record);
        if (input_wait == 2 && long_wait_allowed) begin
          stall_record.push_back(held_record);
          stall_from.push_back(cycle - 1);
          stall_to.push_back(NEVER);
        end
        if (!long_wait_allowed && input_wait > 1)
          fail($sformatf("s_est_tready low for %0d cycles in a row at beat %0d of a packet for peer %0d, %s",
                         input_wait, writer_index, held_peer, "with no combine of that peer in progress"));

        // a single cycle is a write that lost its bank to a combine
        if (input_wait == 1 && !long_wait_allowed && !any_combine_may_run())
          fail($sformatf("s_est_tready low at beat %0d of a packet for peer %0d with no combine in progress",
                         writer_index, held_peer));
        if (input_wait > COMBINE_LIMIT + 2)
          fail($sformatf("a first beat waited %0d cycles", input_wait));
      end
    end
    if (!s_est_tvalid) input_wait = 0;
    if (traffic_on && !s_est_tvalid) traffic_gaps++;
    est_will_take = checks_armed && s_est_tvalid && ready === 1'b1;
    est_bus_beat.data = s_est_tdata;
    est_bus_beat.user = s_est_tuser;
    est_bus_beat.last = s_est_tlast;

    // result sink
    case (ready_mode)
      READY_ALWAYS: m_res_tready = 1'b1;
      READY_NEVER: m_res_tready = 1'b0;
      default: m_res_tready = (random_range(0, 99) >= ready_low_percent);
    endcase
    if (m_res_tready !== 1'b1) begin
      ready_dropped = 1;
      ready_low_last = cycle;
    end
    res_will_take = checks_armed && res_valid === 1'b1 && m_res_tready === 1'b1;
    held_next = res_valid === 1'b1 && m_res_tready === 1'b0;
    stall_next = res_stall_sample(res_valid, m_res_tready);
    res_bus_data = res_data;
    result_held = checks_armed && !core_reset_active && res_valid === 1'b1 && m_res_tready !== 1'b1;
    result_held_data = res_data;
  end

  // Stream handshakes may change only in step with the core clock.
  always @(s_est_tready or m_res_tvalid) begin
    if (checks_armed && $realtime != clk_rise_time)
      fail($sformatf("stream handshake changed %0.3f ns after the clock edge", $realtime - clk_rise_time));
  end

  // FABRIC DOMAIN MONITOR
  // hresetn changes at falling edges, and this is the value that the slave took at the last rising one.
  logic hresetn_sampled = 1'b0;

  always @(posedge hclk) begin : fabric_edge
    hcycle++;
    hresetn_sampled = hresetn;
  end

  always @(negedge hclk) begin : fabric_sample
    if (hcycle > 0 && hresetn_sampled !== 1'b1) begin
      if (s_ahb_hreadyout !== 1'b1) fail("s_ahb_hreadyout is not 1 while hresetn is low");
      if (s_ahb_hresp !== 1'b0) fail("s_ahb_hresp is not OKAY while hresetn is low");
    end
  end

  // AHB MASTER
  // Every transfer runs in the one master process below, and the tests post requests to it.
  int last_transfer_cycles = 0;
  longint last_address_cycle = 0;
  longint last_response_cycle = 0;
  bit request_pending = 0;
  bit request_write = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_wdata = '0;
  logic [2:0] request_size = 3'd2;
  expect_t request_expected = EXPECT_ANY;
  logic [31:0] reply_data = '0;
  response_t reply_response = RESP_OKAY;

  function automatic string response_text(input response_t response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "aborted";
    endcase
  endfunction

  // Register model after a write that was accepted.
  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data);
    if (address == ADDR_CTRL) begin
      if (data[0] && !model_run) begin
        if (epoch_count < MAX_EPOCHS) begin
          epoch_start[epoch_count] = last_address_cycle;
          epoch_end[epoch_count] = NEVER;
          epoch_base[epoch_count] = model_base;
          epoch_step[epoch_count] = model_step;
          for (int g = 0; g < 32; g++) begin
            epoch_offset[epoch_count][g] = model_offset[g];
            epoch_slope[epoch_count][g] = model_slope[g];
          end
          epoch_count++;
        end
      end
      if (!data[0] && model_run) epoch_end[epoch_count - 1] = last_response_cycle;
      model_run = data[0];
    end else if (address == ADDR_BASE) begin
      model_base = data;
    end else if (address == ADDR_STEP) begin
      model_step = data[15:0];
    end else if (address >= ADDR_OFFSET && address < ADDR_SLOPE) begin
      model_offset[(address - ADDR_OFFSET) / 4] = data[15:0];
    end else if (address >= ADDR_SLOPE && address < ADDR_SLOPE + 12'h080) begin
      model_slope[(address - ADDR_SLOPE) / 4] = data[15:0];
    end
  endfunction

  task automatic bus_idle();
    s_ahb_hsel = 1'b0;
    s_ahb_htrans = 2'b00;
  endtask

  // A transfer starts its address phase at a falling edge, and the address is taken at the next rising
  // edge at which HREADY is high. The values read at a falling edge are those of the next rising edge.
  initial begin : ahb_master
    int waits;
    bit error_first;
    bit aborted;
    bit address_ready;
    logic ready_now;
    logic response_now;
    logic [31:0] data_now;
    realtime address_time;
    realtime response_time;
    bit reset_at_address;
    expect_t reset_rule;
    string kind;
    forever begin
      wait (request_pending);
      if ($realtime != hclk_fall_time) @(negedge hclk);
      kind = request_write ? "write" : "read";
      reply_data = '0;
      reset_rule = EXPECT_FREE;
      aborted = 0;
      s_ahb_hsel = 1'b1;
      s_ahb_htrans = 2'b10;
      s_ahb_haddr = request_address;
      s_ahb_hwrite = request_write;
      s_ahb_hsize = request_size;

      // address phase
      forever begin
        address_ready = s_ahb_hready === 1'b1;
        @(negedge hclk);
        if (hresetn_sampled !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (address_ready) break;
      end
      s_ahb_hsel = 1'b0;
      s_ahb_htrans = 2'b00;
      address_time = $realtime - HCLK_PERIOD / 2.0;
      last_address_cycle = cycle;
      if (request_write && request_address == ADDR_CTRL && request_wdata[0] && !model_run) begin
        run_request_cycle = cycle;
        if (results_possible_from == NEVER) results_possible_from = cycle + search_length;
      end
      reset_at_address = core_reset_active || rst_n === 1'b0;
      s_ahb_hwdata = request_write ? request_wdata : 32'hDEAD_BEEF;

      // data phase
      waits = 0;
      error_first = 0;
      while (!aborted) begin
        ready_now = s_ahb_hreadyout;
        response_now = s_ahb_hresp;
        data_now = s_ahb_hrdata;
        @(negedge hclk);
        waits++;
        if (hresetn_sampled !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (ready_now === 1'b1) begin
          if (response_now === 1'b1) begin
            if (!error_first) fail($sformatf("ERROR response to %03h without its first cycle", request_address));
            reply_response = RESP_ERROR;
          end else begin
            if (response_now !== 1'b0) fail("s_ahb_hresp unknown");
            if (error_first) fail($sformatf("ERROR response to %03h ended as OKAY", request_address));
            reply_response = RESP_OKAY;
            reply_data = data_now;
            if (!request_write && $isunknown(reply_data))
              fail($sformatf("read of %03h returned unknown bits", request_address));
            if (!request_write && request_address == ADDR_STATUS) check_status_bits(reply_data);
          end
          break;
        end
        if (ready_now !== 1'b0) begin
          fail("s_ahb_hreadyout unknown");
        end else if (response_now === 1'b1) begin
          if (error_first) fail($sformatf("first ERROR cycle of %03h repeated", request_address));
          error_first = 1;
        end else if (error_first) begin
          fail($sformatf("ERROR response to %03h withdrawn", request_address));
          error_first = 0;
        end
        if (waits == TRANSFER_LIMIT + 1)
          fail($sformatf("%s of %03h longer than %0d hclk cycles", kind, request_address, TRANSFER_LIMIT));
        if (waits > 400) begin
          fail($sformatf("%s of %03h never ends", kind, request_address));
          aborted = 1;
        end
      end

      if (aborted) begin
        s_ahb_hsel = 1'b0;
        s_ahb_htrans = 2'b00;
        reply_response = RESP_ABORTED;
      end else begin
        response_time = $realtime - HCLK_PERIOD / 2.0;
        last_response_cycle = cycle;
        last_transfer_cycles = waits;
        if (!request_write && request_address == ADDR_STATUS && reply_response == RESP_OKAY && reply_data[1]) begin
          idle_read_from.push_back(last_address_cycle);
          idle_read_to.push_back(last_response_cycle);
        end

        // what a core reset demands of this response
        if (reset_at_address) begin
          reset_rule = EXPECT_ERROR;
        end else if (core_reset_begin_time > address_time) begin
          if (core_reset_begin_time <= response_time - RESET_NEWS_CYCLES * HCLK_PERIOD) reset_rule = EXPECT_ERROR;
          else reset_rule = EXPECT_ANY;
        end else if (address_time < release_time + AHB_RESUME_CYCLES * HCLK_PERIOD) begin
          reset_rule = EXPECT_ANY;
        end
        if (reset_rule == EXPECT_ERROR && reply_response != RESP_ERROR)
          fail($sformatf("%s of %03h ended OKAY although the core was in reset", kind, request_address));
        if (reset_rule == EXPECT_FREE && request_expected == EXPECT_OKAY && reply_response != RESP_OKAY)
          fail($sformatf("%s of %03h got %s, expected OKAY", kind, request_address, response_text(reply_response)));
        if (reset_rule == EXPECT_FREE && request_expected == EXPECT_ERROR && reply_response != RESP_ERROR)
          fail($sformatf("%s of %03h got %s, expected ERROR", kind, request_address, response_text(reply_response)));

        // a write caught by a core reset is wiped by it
        if (request_write && reply_response == RESP_OKAY && request_size == 3'd2
            && !(core_reset_begin_cycle > last_address_cycle))
          apply_write(request_address, request_wdata);
      end
      if (trace)
        $display("[%0d] %s %03h %08h size %0d: %s after %0d cycles", cycle, kind, request_address,
                 request_write ? request_wdata : reply_data, request_size, response_text(reply_response), waits);
      run_request_cycle = -1;
      request_pending = 0;
    end
  end

  // RES_STALL and the port's stall over the edges of the transfer in progress, from its address phase to
  // the cycle given.
  bit stall_any = 0;
  bit stall_all = 0;
  bit held_any = 0;
  bit held_all = 0;

  function automatic void stall_window(input longint to);
    longint from;
    from = last_address_cycle - STALL_SLACK;
    if (from < to - HISTORY + 1) from = to - HISTORY + 1;
    if (from < 1) from = 1;
    stall_any = 0;
    stall_all = 1;
    held_any = 0;
    held_all = 1;
    for (longint c = from; c <= to; c++) begin
      stall_any |= stall_history[c % HISTORY];
      stall_all &= stall_history[c % HISTORY];
      held_any |= held_history[c % HISTORY];
      held_all &= held_history[c % HISTORY];
    end
  endfunction

  // Rules that hold in every STATUS value. RES_STALL is exact when it held still over the read.
  function automatic void check_status_bits(input logic [31:0] status);
    if (status[15:7] != 9'h0) fail($sformatf("STATUS reads %08h, reserved bits set", status));
    stall_window(cycle);
    if ((status[6] && !stall_any) || (!status[6] && stall_all))
      fail($sformatf("STATUS reads %08h, RES_STALL %0d where it was %0d over the whole read", status, status[6],
                     stall_any));
    if (status[2] && !status[1]) fail($sformatf("STATUS reads %08h, DRAINED without IDLE", status));
    if (status[1] && (status[0] || status[3] || status[4] || status[5]))
      fail($sformatf("STATUS reads %08h, IDLE while running or busy", status));
  endfunction

  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input expect_t expected, output logic [31:0] rdata,
                              output response_t response);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_size = size;
    request_expected = expected;
    request_pending = 1;
    wait (!request_pending);
    rdata = reply_data;
    response = reply_response;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input expect_t expected,
                           output response_t response);
    logic [31:0] unused;
    bus_transfer(1, address, data, 3'd2, expected, unused, response);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    response_t response;
    reg_write(address, data, EXPECT_OKAY, response);
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] data);
    response_t response;
    reg_write(address, data, EXPECT_ERROR, response);
  endtask

  task automatic reg_read(input logic [11:0] address, input expect_t expected, output logic [31:0] data,
                          output response_t response);
    bus_transfer(0, address, 32'h0, 3'd2, expected, data, response);
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    response_t response;
    reg_read(address, EXPECT_OKAY, data, response);
  endtask

  task automatic read_error(input logic [11:0] address);
    response_t response;
    logic [31:0] data;
    reg_read(address, EXPECT_ERROR, data, response);
  endtask

  // Expected contents of a read/write register.
  function automatic logic [31:0] register_model(input logic [11:0] address);
    if (address == ADDR_CTRL) return {31'h0, model_run};
    if (address == ADDR_BASE) return model_base;
    if (address == ADDR_STEP) return {16'h0, model_step};
    if (address >= ADDR_OFFSET && address < ADDR_SLOPE) return {16'h0, model_offset[(address - ADDR_OFFSET) / 4]};
    if (address >= ADDR_SLOPE && address < ADDR_SLOPE + 12'h080)
      return {16'h0, model_slope[(address - ADDR_SLOPE) / 4]};
    return 32'h0;
  endfunction

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    response_t response;
    reg_read(address, EXPECT_OKAY, data, response);
    if (response == RESP_OKAY && data !== register_model(address))
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, register_model(address)));
  endtask

  task automatic check_all_registers();
    check_register(ADDR_CTRL);
    check_register(ADDR_BASE);
    check_register(ADDR_STEP);
    for (int g = 0; g < 32; g++) begin
      check_register(ADDR_OFFSET + 12'(4 * g));
      check_register(ADDR_SLOPE + 12'(4 * g));
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    read_ok(ADDR_PACKETS, data);
    if (data !== packets_model) fail($sformatf("PACKETS reads %0d, expected %0d", data, packets_model));
    read_ok(ADDR_ERRORS, data);
    if (data !== errors_model) fail($sformatf("ERRORS reads %0d, expected %0d", data, errors_model));
    read_ok(ADDR_RESULTS, data);
    if (data !== results_model) fail($sformatf("RESULTS reads %0d, expected %0d", data, results_model));
  endtask

  // STATUS while nothing is in flight.
  task automatic check_status_quiet();
    logic [31:0] data;
    logic [31:0] expected;
    bit drained;
    read_ok(ADDR_STATUS, data);
    drained = !model_run && writer_index == 0 && !writer_discard && est_queue.size() == 0 && !s_est_tvalid
              && m_res_tvalid !== 1'b1;
    expected = {ready_mask(), 9'h0, data[6], 3'b000, drained, !model_run, model_run};
    if (model_run) begin
      if (data[2:0] !== 3'b001 || data[31:16] !== expected[31:16])
        fail($sformatf("STATUS reads %08h while running, expected ready peers %04h", data, expected[31:16]));
    end else if (data !== expected) begin
      fail($sformatf("STATUS reads %08h, expected %08h", data, expected));
    end
  endtask

  // REGISTER MAP AFTER A RESET
  // Values that traffic moves are held to what the model held over the cycles of their own read, from
  // a little before its address phase to its response.
  int map_checks = 0;

  function automatic longint history_from();
    longint from;
    from = last_address_cycle - COUNT_LAG;
    if (from < last_response_cycle - HISTORY + 1) from = last_response_cycle - HISTORY + 1;
    if (from < 1) from = 1;
    return from;
  endfunction

  task automatic check_counter(input logic [11:0] address, input string name);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] value;
    read_ok(address, data);
    low = '1;
    high = '0;
    for (longint c = history_from(); c <= last_response_cycle; c++) begin
      case (address)
        ADDR_PACKETS: value = packets_history[c % HISTORY];
        ADDR_ERRORS: value = errors_history[c % HISTORY];
        default: value = results_history[c % HISTORY];
      endcase
      if (value < low) low = value;
      if (value > high) high = value;
    end
    if (data < low || data > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d over the cycles of the read", name, data, low, high));
  endtask

  // STATUS after a reset. With the engine stopped and nothing in flight, each ready peer and DRAINED are
  // held to the model over the read, and are free only where the model changed in that time.
  task automatic check_status_after_reset();
    logic [31:0] data;
    logic [15:0] any_ready;
    logic [15:0] all_ready;
    bit any_packet;
    bit all_packet;
    read_ok(ADDR_STATUS, data);
    if (model_run) begin
      if (data[3:0] !== 4'b0001)
        fail($sformatf("STATUS reads %08h while running, expected RUN alone of bits 3:0", data));
      return;
    end
    if (data[5:3] !== 3'b000 || data[1:0] !== 2'b10)
      fail($sformatf("STATUS reads %08h, expected IDLE with nothing busy", data));
    any_ready = '0;
    all_ready = '1;
    any_packet = 0;
    all_packet = 1;
    for (longint c = history_from(); c <= last_response_cycle; c++) begin
      any_ready |= ready_history[c % HISTORY];
      all_ready &= ready_history[c % HISTORY];
      any_packet |= packet_history[c % HISTORY];
      all_packet &= packet_history[c % HISTORY];
    end
    if ((data[31:16] & ~any_ready) != 16'h0 || (all_ready & ~data[31:16]) != 16'h0)
      fail($sformatf("STATUS gives ready peers %04h, expected at least %04h and at most %04h", data[31:16],
                     all_ready, any_ready));
    if (all_packet && data[2]) fail($sformatf("STATUS reads %08h, DRAINED with a packet in progress", data));
    if (!any_packet && m_res_tvalid !== 1'b1 && !data[2])
      fail($sformatf("STATUS reads %08h, not DRAINED with no packet in progress", data));
  endtask

  // One word of each peer that the model knows in each table, both halves, or an ERROR for each table
  // while the engine runs.
  task automatic check_table_sample(input int word);
    logic [31:0] data;
    if (model_run) begin
      read_error(ADDR_TABLE + 12'(8 * word));
      read_error(ADDR_TABLE + 12'h400 + 12'(8 * word + 4));
      return;
    end
    for (int t = 0; t < 2; t++) begin
      for (int p = 0; p < 16; p++) begin
        int a;
        a = 8 * p + word;
        if (!table_known[t][a]) continue;
        for (int k = 0; k < 2; k++) begin
          read_ok(ADDR_TABLE + 12'(t * 12'h400 + a * 8 + k * 4), data);
          if (data !== table_model[t][a][32 * k +: 32])
            fail($sformatf("table %0d peer %0d word %0d half %0d reads %08h after a reset, expected %08h", t, p,
                           word, k, data, table_model[t][a][32 * k +: 32]));
        end
      end
    end
  endtask

  // Every register of the map. A core reset leaves the model at its reset values, and a fabric reset
  // alone leaves it as it was.
  task automatic check_map();
    logic [31:0] data;
    read_ok(ADDR_ID, data);
    if (data !== id_word(lanes)) fail($sformatf("ID reads %08h, expected %08h", data, id_word(lanes)));
    check_all_registers();
    check_counter(ADDR_PACKETS, "PACKETS");
    check_counter(ADDR_ERRORS, "ERRORS");
    check_counter(ADDR_RESULTS, "RESULTS");
    read_ok(ADDR_BIST, data);
    if (data !== bist_result_model) fail($sformatf("BIST_RESULT reads %08h, expected %08h", data, bist_result_model));
    check_status_after_reset();
    check_table_sample(map_checks % 8);
    map_checks++;
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    logic [31:0] expected;
    read_ok(ADDR_ID, data);
    expected = id_word(0);
    if (data[31:8] !== expected[31:8]) fail($sformatf("ID reads %08h, expected %06hxx", data, expected[31:8]));
    if (data[7:0] < 12 || data[7:0] > 20) begin
      fail($sformatf("ID gives %0d lanes, outside 12 to 20", data[7:0]));
    end else begin
      lanes = int'(data[7:0]);
    end
    search_length = search_cycles(lanes);
    gap_limit = search_length + OVERHEAD_LIMIT;
    wait_length = search_length - 13 * 32;
  endtask

  // STATUS and ID with the result handshake held over each read, a beat waiting at the port or not.
  task automatic check_stall_reads(input bit held, input int count);
    logic [31:0] data;
    logic expected;
    string beat;
    expected = held ? res_stall_sample(1'b1, 1'b0) : 1'b0;
    beat = held ? "a result beat" : "no result beat";
    for (int i = 0; i < count; i++) begin
      wait_clk(random_range(0, 7));
      read_ok(ADDR_STATUS, data);
      stall_window(last_response_cycle);
      if (held_any != held || held_all != held)
        fail($sformatf("result handshake moved during a STATUS read meant to have %s waiting", beat));
      else if (data[6] !== expected)
        fail($sformatf("STATUS reads %08h with %s waiting, expected RES_STALL %0d", data, beat, expected));
      read_ok(ADDR_ID, data);
      if (data !== id_word(lanes))
        fail($sformatf("ID reads %08h with %s waiting, expected %08h", data, beat, id_word(lanes)));
    end
  endtask

  // TIME CONVERSIONS
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic wait_core_ready();
    @(posedge clk);
    while (core_reset_active || rst_n !== 1'b1) @(posedge clk);
    wait_hclk(AHB_RESUME_CYCLES + 1);
  endtask

  task automatic wait_input_empty();
    while (est_queue.size() > 0 || s_est_tvalid) @(posedge clk);
    wait_clk(4);
  endtask

  task automatic wait_beats(input int count, input int limit);
    int target;
    longint start;
    target = beats_taken + count;
    start = cycle;
    while (beats_taken < target && cycle - start < limit) @(posedge clk);
    if (beats_taken < target) fail($sformatf("%0d of %0d result beats came within %0d cycles",
                                             count - (target - beats_taken), count, limit));
  endtask

  // Waits until every live exchange has been served and no beat has left for a while.
  task automatic wait_served(input int limit);
    longint start;
    start = cycle;
    wait_input_empty();
    if (limit < COMBINE_LIMIT + (live_pending() + 2) * gap_limit)
      limit = COMBINE_LIMIT + (live_pending() + 2) * gap_limit;
    while (live_pending() > 0 && cycle - start < limit) @(posedge clk);
    if (live_pending() > 0) fail($sformatf("ready peers %04h not served within %0d cycles", ready_mask(), limit));
    while (cycle - last_beat_cycle < search_length + 200 && cycle - start < limit) @(posedge clk);
  endtask

  // Stops the engine and waits until nothing is in flight.
  task automatic stop_engine();
    logic [31:0] data;
    write_ok(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 400; i++) begin
      read_ok(ADDR_STATUS, data);
      if (data[1]) break;
      wait_clk(50);
    end
    if (!data[1]) fail("IDLE did not rise after the engine was stopped");
    while (m_res_tvalid === 1'b1) @(negedge clk);
    wait_clk(4);
  endtask

  // RESETS
  // Both resets from power-up, then the ID register.
  task automatic start_up();
    fork
      begin
        #(30.3);
        drive_rst_n(1'b1);
      end
      begin
        wait_hclk(16);
        hresetn = 1'b1;
      end
    join
    wait_core_ready();
    read_lanes();
  endtask

  // Minimum low times at the clocks of this run.
  function automatic real reset_min_ns();
    real core_ns;
    core_ns = real'(RESET_CLK_CYCLES) * clk_period_ns;
    if (core_ns > real'(RESET_HCLK_CYCLES) * HCLK_PERIOD) return core_ns;
    return real'(RESET_HCLK_CYCLES) * HCLK_PERIOD;
  endfunction

  function automatic int hreset_min_cycles();
    int core_cycles;
    core_cycles = int'($ceil(real'(RESET_CLK_CYCLES) * clk_period_ns / HCLK_PERIOD));
    return (core_cycles > RESET_HCLK_CYCLES) ? core_cycles : RESET_HCLK_CYCLES;
  endfunction

  // rst_n never changes within 5 ps of a clk edge, so that the bench and the synchroniser agree on the
  // first edge that sees it. The change can only move later, which keeps every low time at its minimum.
  // Every change of rst_n goes through here, which also notes the time of its release.
  task automatic drive_rst_n(input logic value);
    realtime phase;
    phase = $realtime - clk_rise_time;
    if (phase < 0.005 || phase > clk_period_ns - 0.005) #(0.01);
    rst_n = value;
    if (value === 1'b1) release_time = $realtime;
  endtask

  // rst_n alone for its minimum time: falls at a point inside a core clock cycle and rises at another.
  task automatic pulse_core_reset(input real fall_fraction);
    @(posedge clk);
    #(fall_fraction * clk_period_ns);
    drive_rst_n(1'b0);
    #(reset_min_ns());
    drive_rst_n(1'b1);
  endtask

  // STIMULUS
  // The generators are pure and draw from their own seed, so that Verilator keeps them out of line.
  function automatic logic [15:0] sample(input real value);
    int rounded;
    rounded = int'(value);
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  function automatic logic [31:0] tone(input real amplitude, input real turns);
    real angle;
    angle = 6.283185307179586 * turns;
    return {sample(amplitude * $sin(angle)), sample(amplitude * $cos(angle))};
  endfunction

  function automatic real next_turns(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return real'(state) / 4294967296.0;
  endfunction

  function automatic estimate_t random_estimate(input real amplitude, input int unsigned seed_word);
    /* verilator no_inline_task */
    estimate_t packet;
    int unsigned state;
    state = seed_word | 1;
    for (int k = 0; k < 64; k++) begin
      packet[k][31:0] = tone(amplitude, next_turns(state));
      packet[k][63:32] = tone(amplitude, next_turns(state));
    end
    return packet;
  endfunction

  // An exchange whose group phases fit hypothesis h with residuals near 8 units.
  function automatic void fitted_exchange(input int h, input group16_t offset, input group16_t slope,
                                          input real amplitude, input int unsigned seed_word,
                                          output estimate_t forward, output estimate_t reverse);
    /* verilator no_inline_task */
    int unsigned state;
    state = seed_word | 1;
    for (int t = 0; t < 128; t++) begin
      int g;
      logic [15:0] target;
      real forward_turns;
      real product_turns;
      g = t / 4;
      target = offset[g] + 16'(h * int'(slope[g])) + 16'd8;
      product_turns = real'(target) / 65536.0;
      forward_turns = next_turns(state);
      if (t % 2 == 0) begin
        forward[t / 2][31:0] = tone(amplitude, forward_turns);
        reverse[t / 2][31:0] = tone(amplitude, product_turns - forward_turns);
      end else begin
        forward[t / 2][63:32] = tone(amplitude, forward_turns);
        reverse[t / 2][63:32] = tone(amplitude, product_turns - forward_turns);
      end
    end
  endfunction

  // last_at is the beat that carries TLAST: 63 for a good packet, less to end early, -1 for none.
  task automatic push_packet(input estimate_t packet, input int peer, input bit reverse, input int last_at);
    beat_t beat;
    int count;
    count = (last_at >= 0 && last_at < 63) ? last_at + 1 : 64;
    for (int k = 0; k < count; k++) begin
      beat.data = packet[k];
      beat.user = {reverse, 4'(peer)};
      beat.last = (k == last_at);
      est_queue.push_back(beat);
    end
  endtask

  task automatic push_random_packet(input int peer, input bit reverse);
    push_packet(random_estimate(20000.0, random_word()), peer, reverse, 63);
  endtask

  task automatic push_fitted(input int peer, input int h);
    estimate_t forward;
    estimate_t reverse;
    fitted_exchange(h, model_offset, model_slope, 16000.0, random_word(), forward, reverse);
    push_packet(forward, peer, 0, 63);
    push_packet(reverse, peer, 1, 63);
  endtask

  // The same with a chosen reduced residual in each group, so that the best cost is known.
  task automatic push_residuals(input int peer, input int h, input group16_t residual);
    estimate_t forward;
    estimate_t reverse;
    group16_t offset;
    for (int g = 0; g < 32; g++) offset[g] = model_offset[g] + 16'(16 * int'(signed'(residual[g])));
    fitted_exchange(h, offset, model_slope, 16000.0, random_word(), forward, reverse);
    push_packet(forward, peer, 0, 63);
    push_packet(reverse, peer, 1, 63);
  endtask

  // Continuous traffic: the plan lists peer + 16 * direction, and repeats.
  int traffic_plan [$];
  int traffic_next [$];                 // plan that takes over at the end of a round
  bit traffic_on = 0;
  int traffic_gaps = 0;                 // cycles without a beat offered while traffic runs
  int traffic_gap_percent = 0;          // packets after an idle gap of 1 to 12 cycles
  real traffic_amplitude = 20000.0;

  task automatic traffic_loop();
    int position;
    position = 0;
    while (traffic_on) begin
      if (est_queue.size() < 128) begin
        if (traffic_gap_percent > 0 && random_range(0, 99) < traffic_gap_percent) begin
          while (est_queue.size() > 0) @(posedge clk);
          repeat (random_range(1, 12)) @(posedge clk);
          if (!traffic_on) break;
        end
        push_packet(random_estimate(traffic_amplitude, random_word()), traffic_plan[position] % 16,
                    traffic_plan[position] >= 16, 63);
        position = (position + 1) % traffic_plan.size();
        if (position == 0 && traffic_next.size() > 0) begin
          traffic_plan = traffic_next;
          traffic_next.delete();
        end
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    traffic_gaps = 0;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    wait_input_empty();
  endtask

  function automatic void plan_peer_order(input int peers);
    traffic_plan.delete();
    for (int p = 0; p < peers; p++) begin
      traffic_plan.push_back(p);
      traffic_plan.push_back(16 + p);
    end
  endfunction

  function automatic void plan_forward_then_reverse(input int peers);
    traffic_plan.delete();
    for (int p = 0; p < peers; p++) traffic_plan.push_back(p);
    for (int p = 0; p < peers; p++) traffic_plan.push_back(16 + p);
  endfunction

  // CONFIGURATION
  task automatic write_random_config();
    write_ok(ADDR_BASE, random_word());
    write_ok(ADDR_STEP, random_word());
    for (int g = 0; g < 32; g++) begin
      write_ok(ADDR_OFFSET + 12'(4 * g), random_word());
      write_ok(ADDR_SLOPE + 12'(4 * g), random_word());
    end
  endtask

  // A short set after a reset: a few slopes so that hypotheses differ.
  task automatic write_short_config();
    write_ok(ADDR_BASE, random_word());
    write_ok(ADDR_STEP, random_word());
    for (int g = 0; g < 4; g++) write_ok(ADDR_SLOPE + 12'(4 * (7 * g + 1)), random_word());
  endtask

  task automatic run_engine();
    write_ok(ADDR_CTRL, 32'h1);
  endtask

  // STEADY-STATE FIGURES
  task automatic gap_figures(input longint from_cycle, input longint to_cycle, input bit print_figures);
    int first;
    int count;
    int required;
    real mean;
    longint longest;
    first = -1;
    count = 0;
    longest = 0;
    for (int i = 0; i < beat_cycles.size(); i++) begin
      if (beat_cycles[i] < from_cycle) continue;
      if (first < 0) first = i;
      else if (beat_cycles[i] - beat_cycles[i - 1] > longest) longest = beat_cycles[i] - beat_cycles[i - 1];
      count++;
    end
    if (count < 2) begin
      fail($sformatf("only %0d result beats between cycles %0d and %0d", count, from_cycle, to_cycle));
      return;
    end
    required = 1 + int'((to_cycle - beat_cycles[first]) / gap_limit);
    if (count < required)
      fail($sformatf("%0d result beats left, at least %0d expected after cycle %0d", count, required,
                     beat_cycles[first]));
    mean = real'(beat_cycles[first + count - 1] - beat_cycles[first]) / real'(count - 1);
    note($sformatf("%0d beats from cycle %0d, mean gap %0.1f, longest %0d, limit %0d", count, beat_cycles[first],
                   mean, longest, gap_limit));
    if (print_figures) begin
      $display("FIGURE lanes %0d", lanes);
      $display("FIGURE peer_cycles %0.1f", mean);
    end
  endtask

  task automatic start_gap_check();
    last_beat_cycle = -1;
    gap_check = 1;
  endtask

  // Peers served in order, each differing from the one before while others were ready.
  task automatic check_rotation(input int from_index);
    for (int i = from_index + 1; i < beat_peers.size(); i++) begin
      if (beat_peers[i] == beat_peers[i - 1])
        fail($sformatf("peer %0d served twice in a row at cycle %0d", beat_peers[i], beat_cycles[i]));
    end
  endtask

  // Results from the given one on only for the peers named, and every active peer ranged.
  task automatic check_ranged(input int from_index, input logic [15:0] active, input logic [15:0] passing = '0);
    int counts [16];
    counts = '{default: 0};
    for (int i = from_index; i < beat_peers.size(); i++) begin
      if (!active[beat_peers[i]] && !passing[beat_peers[i]])
        fail($sformatf("result for peer %0d at cycle %0d, outside the peers %04h", beat_peers[i], beat_cycles[i],
                       active | passing));
      counts[beat_peers[i]]++;
    end
    for (int p = 0; p < 16; p++)
      if (active[p] && counts[p] == 0)
        fail($sformatf("peer %0d not ranged in %0d results", p, beat_peers.size() - from_index));
  endtask

  // The longest run of results from the given one on that leaves out the peer.
  function automatic int left_out(input int from_index, input int peer);
    int run;
    int longest;
    run = 0;
    longest = 0;
    for (int i = from_index; i < beat_peers.size(); i++) begin
      run = (beat_peers[i] == peer) ? 0 : run + 1;
      if (run > longest) longest = run;
    end
    return longest;
  endfunction

  task automatic check_left_out(input int from_index, input logic [15:0] peers, input int limit);
    string text;
    text = "";
    for (int p = 0; p < 16; p++) begin
      int longest;
      if (!peers[p]) continue;
      longest = left_out(from_index, p);
      text = {text, $sformatf(" %0d:%0d", p, longest)};
      if (longest > limit)
        fail($sformatf("peer %0d left out of %0d results in a row, at most %0d allowed", p, longest, limit));
    end
    note($sformatf("%0d results, longest runs without each peer%s", beat_peers.size() - from_index, text));
  endtask

  // Every exchange of the peer that turned ready from the given cycle on and stayed ready for a search
  // length has given its beat.
  task automatic check_exchanges_ranged(input longint from_cycle, input int peer);
    int exchanges;
    int lasting;
    int ranged;
    exchanges = 0;
    lasting = 0;
    ranged = 0;
    foreach (peer_records[peer][i]) begin
      int k;
      longint ended;
      k = peer_records[peer][i];
      if (record_ready[k] < from_cycle) continue;
      exchanges++;
      if (record_result[k] >= 0) ranged++;
      ended = (record_dead[k] == NEVER) ? cycle : record_dead[k];
      if (ended - record_ready[k] < search_length) continue;
      lasting++;
      if (record_result[k] < 0)
        fail($sformatf("exchange of peer %0d ready from cycle %0d to cycle %0d not ranged", peer, record_ready[k],
                       ended));
    end
    note($sformatf("peer %0d: %0d exchanges ready from cycle %0d, %0d ranged, %0d ready for a search or longer",
                   peer, exchanges, from_cycle, ranged, lasting));
  endtask

  // WAITS OF READY EXCHANGES
  // While an exchange stays ready, its peer is pending and not passed over, so every combine takes the
  // target or the first ready peer, either of them ahead of it in the order, and the peer combined goes
  // behind it. So from the cycle in which it turns ready until its combine, no other peer is combined
  // twice, and at most 18 beats of other peers leave before its own. The combine before its own is still
  // in flight when its own starts, so at most 17 beats leave while it stays ready. Exchanges that turned
  // ready from the given cycle on are judged, with the engine running and m_res_tready high since then.
  // A combine is dated by the earliest start that its beat allows, and a beat counts only where the
  // exchange was surely ready.
  localparam int READY_BEATS = 17;
  localparam int OTHER_BEATS = 18;

  // The cycle from which exchange r was surely ready, and the cycle before which it surely still was.
  function automatic longint ready_since(input int r);
    return record_ready[r] + READY_SLACK;
  endfunction

  function automatic longint ready_until(input int r);
    if (record_result[r] >= 0) return beat_starts[record_result[r]];
    if (record_dead[r] != NEVER) return record_dead[r];
    return cycle;
  endfunction

  function automatic int ready_count(input int r);
    int count;
    count = 0;
    foreach (beat_cycles[i]) if (beat_cycles[i] >= ready_since(r) && beat_cycles[i] < ready_until(r)) count++;
    return count;
  endfunction

  function automatic int other_count(input int r);
    int count;
    count = 0;
    for (int i = 0; i < record_result[r]; i++)
      if (beat_cycles[i] >= ready_since(r) && beat_peers[i] != record_peer[r]) count++;
    return count;
  endfunction

  // A peer whose combines twice surely started while exchange r waited, or -1. A combine before the end
  // of an exchange that was never combined is dated by the latest start that its beat allows.
  function automatic int twice_combined(input int r);
    logic [15:0] combined;
    combined = '0;
    foreach (beat_cycles[i]) begin
      if (record_result[r] >= 0 && i >= record_result[r]) break;
      if (beat_peers[i] == record_peer[r] || beat_starts[i] <= ready_since(r)) continue;
      if (record_result[r] < 0 && beat_cycles[i] - search_length >= ready_until(r)) continue;
      if (combined[beat_peers[i]]) return beat_peers[i];
      combined[beat_peers[i]] = 1'b1;
    end
    return -1;
  endfunction

  task automatic check_waits(input longint from_cycle);
    int judged;
    int most_ready;
    int most_other;
    int over_ready;
    int over_other;
    int worst_ready;
    int worst_other;
    int twice_record;
    int twice_peer;
    judged = 0;
    most_ready = 0;
    most_other = 0;
    over_ready = 0;
    over_other = 0;
    worst_ready = -1;
    worst_other = -1;
    twice_record = -1;
    twice_peer = -1;
    for (int r = 0; r < record_count; r++) begin
      int ready_beats;
      int other_beats;
      if (record_ready[r] < from_cycle) continue;
      judged++;
      ready_beats = ready_count(r);
      if (ready_beats > most_ready) most_ready = ready_beats;
      if (ready_beats > READY_BEATS) begin
        over_ready++;
        if (worst_ready < 0 || ready_beats > ready_count(worst_ready)) worst_ready = r;
      end
      if (twice_record < 0) begin
        twice_peer = twice_combined(r);
        if (twice_peer >= 0) twice_record = r;
      end
      if (record_result[r] < 0) continue;
      other_beats = other_count(r);
      if (other_beats > most_other) most_other = other_beats;
      if (other_beats > OTHER_BEATS) begin
        over_other++;
        if (worst_other < 0 || other_beats > other_count(worst_other)) worst_other = r;
      end
    end
    note($sformatf("%0d exchanges ready from cycle %0d: at most %0d beats while one stayed ready, %s %0d %s",
                   judged, from_cycle, most_ready, "and at most", most_other, "of other peers before its own"));
    if (worst_ready >= 0)
      fail($sformatf("exchange of peer %0d ready at cycle %0d stayed ready while %0d beats left, %s %0d (%0d %s)",
                     record_peer[worst_ready], record_ready[worst_ready], ready_count(worst_ready),
                     "at most", READY_BEATS, over_ready, "exchanges over"));
    if (worst_other >= 0)
      fail($sformatf("exchange of peer %0d ready at cycle %0d waited for %0d beats of other peers, %s %0d (%0d %s)",
                     record_peer[worst_other], record_ready[worst_other], other_count(worst_other),
                     "at most", OTHER_BEATS, over_other, "exchanges over"));
    if (twice_record >= 0)
      fail($sformatf("peer %0d combined twice while the exchange of peer %0d, ready at cycle %0d, waited", twice_peer,
                     record_peer[twice_record], record_ready[twice_record]));
  endtask

  // ------------------------------------------------------------------------------------------------
  // TESTS
  // ------------------------------------------------------------------------------------------------

  // The power virus: all 16 peers in peer order at full rate, every bank and lane in use.
  task automatic test_workload();
    longint run_cycle;
    longint first_ready;
    cycle_limit = 20000;
    start_up();
    ready_mode = READY_ALWAYS;
    plan_peer_order(16);
    start_traffic();
    write_random_config();
    run_engine();
    run_cycle = last_response_cycle;
    start_gap_check();
    while (record_count == 0) @(posedge clk);
    first_ready = (record_ready[0] > run_cycle) ? record_ready[0] : run_cycle;
    while (beats_taken == 0 && cycle < first_ready + COMBINE_LIMIT + search_length + OVERHEAD_LIMIT + 40)
      @(posedge clk);
    if (beats_taken == 0) fail("no result beat after the first exchange was ready");
    while (cycle < 19700) @(posedge clk);
    gap_figures(0, cycle, 1);
    check_rotation(0);
    $display("FIGURE cycles %0d", cycle);
    // steady traffic, from the first result to the end, as a window for the power analysis
    if (beat_cycles.size() > 0) $display("FIGURE virus_from_ns %0d", int'(real'(beat_cycles[0]) * clk_period_ns));
    $display("FIGURE virus_to_ns %0d", int'($realtime));
  endtask

  // All forward packets, then all reverse packets, at full rate for 48 searches. Then the same order on
  // eight peers after a core reset for 120 searches, with single exchanges of other peers in between.
  task automatic test_fwd_then_rev();
    longint start;
    int first_beat;
    cycle_limit = 40000;
    start_up();
    cycle_limit = cycle + 20000 + 180 * gap_limit;
    ready_mode = READY_ALWAYS;
    plan_forward_then_reverse(16);
    start_traffic();
    write_random_config();
    run_engine();
    start_gap_check();
    start = cycle;
    while (cycle < start + 48 * search_length) @(posedge clk);
    if (beats_taken < 3 * 16) wait_beats(3 * 16 - beats_taken, 2 * gap_limit);
    if (traffic_gaps > 0)
      fail($sformatf("the input offered no beat in %0d cycles of full-rate traffic", traffic_gaps));
    gap_figures(0, cycle, 0);
    check_rotation(0);
    check_ranged(0, 16'hFFFF);
    check_waits(start);
    traffic_on = 0;
    gap_check = 0;
    stop_traffic();
    stop_engine();
    check_counters();

    // A peer that is ranged once and then keeps silent must not hold up the eight that stream.
    note("peers 0 to 7, forwards then reverses, passed by single exchanges of peers 8 to 15, after a core reset");
    pulse_core_reset(random_unit());
    wait_core_ready();
    write_random_config();
    first_beat = beat_peers.size();
    traffic_on = 1;
    traffic_gaps = 0;
    fork
      passing_traffic();
    join_none
    run_engine();
    start_gap_check();
    start = cycle;
    while (cycle < start + 120 * search_length) @(posedge clk);
    if (traffic_gaps > 0)
      fail($sformatf("the input offered no beat in %0d cycles of full-rate traffic", traffic_gaps));
    gap_figures(start, cycle, 0);
    check_ranged(first_beat, 16'h00FF, 16'hFF00);
    check_left_out(first_beat, 16'h00FF, 24);
    check_waits(start);
    traffic_on = 0;
    gap_check = 0;
    stop_traffic();
    stop_engine();
    check_counters();
  endtask

  // Peers 0 to 7 in rounds of all forwards then all reverses. After a round, with probability 0.4, one
  // exchange of a peer drawn from 8 to 15.
  task automatic passing_traffic();
    while (traffic_on) begin
      if (est_queue.size() < 128) begin
        for (int p = 0; p < 8; p++) push_random_packet(p, 0);
        for (int p = 0; p < 8; p++) push_random_packet(p, 1);
        if (random_unit() < 0.4) begin
          int guest;
          guest = random_range(8, 15);
          push_random_packet(guest, 0);
          push_random_packet(guest, 1);
        end
      end else begin
        @(posedge clk);
      end
    end
  endtask

  // Exchanges of one peer far apart, beside the traffic that runs: a forward, the reverse 12 search
  // lengths after it, and the next forward 2 search lengths after that. A packet ends about as many
  // cycles after its push as the queue holds beats. The last forward ends the last exchange.
  task automatic far_exchanges(input int peer, input int count);
    for (int n = 0; n < count; n++) begin
      push_random_packet(peer, 0);
      wait_clk(est_queue.size() + 12 * search_length);
      push_random_packet(peer, 1);
      wait_clk(est_queue.size() + 2 * search_length);
    end
    push_random_packet(peer, 0);
    wait_clk(est_queue.size());
  endtask

  // One peer back to back and then four peers interleaved, at full rate, then a combine whose reads
  // meet writes on its own banks. Then three peers with all forwards before all reverses and four
  // peers each exchange in turn, after BIST and after a core reset. Last, eight peers each exchange in
  // turn while the exchanges of a ninth are far apart.
  task automatic test_few_peers();
    longint start;
    longint switched;
    int first_beat;
    int last_silent;
    int trio [3] = '{1, 6, 11};
    cycle_limit = 100000;
    start_up();
    cycle_limit = cycle + 110 * gap_limit;
    ready_mode = READY_ALWAYS;
    write_random_config();

    // Peer 14 ends with a complete exchange, so once that is combined it is no longer pending and the
    // four peers share the searches alone.
    note("peer 14 streaming back to back, then peers 3 to 6 interleaved");
    traffic_plan.delete();
    traffic_plan.push_back(14);
    traffic_plan.push_back(16 + 14);
    first_beat = beat_peers.size();
    start_traffic();
    run_engine();
    start_gap_check();
    start = cycle;
    while (cycle < start + 24 * search_length) @(posedge clk);
    gap_figures(start, cycle, 0);
    for (int p = 3; p <= 6; p++) begin
      traffic_next.push_back(p);
      traffic_next.push_back(16 + p);
    end
    switched = cycle;
    while (cycle < switched + 24 * search_length) @(posedge clk);
    last_silent = first_beat - 1;
    for (int i = first_beat; i < beat_peers.size(); i++) if (beat_peers[i] == 14) last_silent = i;
    gap_figures(switched, cycle, 0);
    check_rotation(last_silent + 1);
    check_ranged(last_silent + 1, 16'h0078);
    check_left_out(last_silent + 1, 16'h0078, 10);
    check_waits(start);
    traffic_on = 0;
    gap_check = 0;
    stop_traffic();
    stop_engine();
    check_counters();

    // Peers 5, 9 and 13 share the banks of peer 1, so every read of its combine meets a write. The
    // forward packet of peer 1 that follows waits for the end of that combine.
    run_engine();
    wait_served(COMBINE_LIMIT + 4 * gap_limit);
    stop_engine();
    for (int packets = 2; packets <= 5; packets++) begin
      note($sformatf("combine of peer 1 against %0d packets on its banks", packets));
      push_random_packet(1, 0);
      push_random_packet(1, 1);
      wait_input_empty();
      fork
        run_engine();
        begin
          wait_clk(30);
          for (int k = 0; k < packets; k++) push_random_packet(5 + 4 * (k % 3), k / 3);
          push_random_packet(1, 0);
        end
      join
      wait_served(COMBINE_LIMIT + 3 * gap_limit);
      stop_engine();
    end
    check_counters();

    note("peers 1, 6 and 11, forwards then reverses, after BIST");
    check_status_quiet();
    run_bist_idle(0);
    traffic_plan.delete();
    foreach (trio[i]) traffic_plan.push_back(trio[i]);
    foreach (trio[i]) traffic_plan.push_back(16 + trio[i]);
    first_beat = beat_peers.size();
    start_traffic();
    run_engine();
    start_gap_check();
    start = cycle;
    wait_beats(3 * 3, 2 * COMBINE_LIMIT + 10 * gap_limit);
    gap_figures(start, cycle, 0);
    check_ranged(first_beat, 16'h0842);
    check_waits(start);
    traffic_on = 0;
    gap_check = 0;
    stop_traffic();
    stop_engine();

    // Idle gaps move the input's phase against the searches. At full rate and 20 lanes a search is
    // 3.25 rounds of this order, so the peer next in turn is ready whenever a table frees, and a
    // sequencer that never waits for its target serves the same peers.
    note("peers 3 to 6, each exchange in turn with gaps, after a core reset");
    pulse_core_reset(random_unit());
    wait_core_ready();
    write_random_config();
    traffic_plan.delete();
    for (int p = 3; p <= 6; p++) begin
      traffic_plan.push_back(p);
      traffic_plan.push_back(16 + p);
    end
    traffic_gap_percent = 30;
    first_beat = beat_peers.size();
    start_traffic();
    run_engine();
    start_gap_check();
    start = cycle;
    wait_beats(3 * 4, 2 * COMBINE_LIMIT + 13 * gap_limit);
    gap_figures(start, cycle, 0);
    check_ranged(first_beat, 16'h0078);
    check_waits(start);
    traffic_on = 0;
    gap_check = 0;
    stop_traffic();
    traffic_gap_percent = 0;
    stop_engine();
    check_counters();

    // Each exchange of peer 10 is ready for 2 search lengths only. Peer 10 was combined less recently
    // than the peers that stream, so it is the target from the cycle after it is ready.
    note("peers 0 to 7 each exchange in turn, peer 10 with its reverse 12 searches late, after a core reset");
    cycle_limit = cycle + 8000 + 66 * gap_limit;
    pulse_core_reset(random_unit());
    wait_core_ready();
    write_random_config();
    plan_peer_order(8);
    first_beat = beat_peers.size();
    start_traffic();
    run_engine();
    start_gap_check();
    start = cycle;
    far_exchanges(10, 4);
    wait_clk(COMBINE_LIMIT + 2 * gap_limit);
    if (traffic_gaps > 0)
      fail($sformatf("the input offered no beat in %0d cycles of full-rate traffic", traffic_gaps));
    gap_figures(start, cycle, 0);
    check_ranged(first_beat, 16'h04FF);
    check_exchanges_ranged(start, 10);
    check_left_out(first_beat, 16'h00FF, 24);
    check_waits(start);
    traffic_on = 0;
    gap_check = 0;
    stop_traffic();
    stop_engine();
    check_counters();
  endtask

  // Pairing of forward and reverse packets across exchanges, changing sets of peers, and peers lost
  // after a forward alone.
  task automatic test_exchange_order();
    longint start;
    int beats_before;
    int first_beat;
    estimate_t forward;
    estimate_t reverse;
    logic [31:0] data;
    cycle_limit = 90000;
    start_up();
    cycle_limit = 90000 + 45 * gap_limit;
    ready_mode = READY_ALWAYS;
    write_random_config();
    run_engine();

    note("exchange k of peer 3");
    push_fitted(3, 100);
    wait_beats(1, COMBINE_LIMIT + 2 * gap_limit);

    note("forward k+1 of peer 3 long before its reverse, meanwhile peers 5 and 6");
    fitted_exchange(200, model_offset, model_slope, 16000.0, random_word(), forward, reverse);
    push_packet(forward, 3, 0, 63);
    // old forward of peer 5, then a lost packet of peer 4 whose resync swallows the new forward of peer 5
    push_random_packet(5, 0);
    push_packet(random_estimate(18000.0, random_word()), 4, 0, -1);
    push_random_packet(5, 0);
    push_random_packet(5, 1);
    // a second reverse after one forward, once the first exchange has been served
    push_fitted(6, 300);
    beats_before = beats_taken;
    wait_input_empty();
    wait_beats(1, COMBINE_LIMIT + 2 * gap_limit);
    push_random_packet(6, 1);
    wait_input_empty();
    wait_clk(2 * gap_limit + COMBINE_LIMIT);
    for (int i = beats_before; i < beat_peers.size(); i++)
      if (beat_peers[i] != 6) fail($sformatf("unexpected result for peer %0d", beat_peers[i]));
    if (beats_taken - beats_before != 1)
      fail($sformatf("%0d results while only peer 6 had a complete exchange", beats_taken - beats_before));
    if (ready_mask() != 16'h0) fail("model still holds a ready peer");

    note("reverse k+1 of peer 3");
    push_packet(reverse, 3, 1, 63);
    wait_beats(1, COMBINE_LIMIT + 2 * gap_limit);
    if (beat_peers[beat_peers.size() - 1] != 3) fail("the result after reverse k+1 is not for peer 3");

    note("second reverse while stopped");
    stop_engine();
    push_fitted(7, 400);
    push_random_packet(7, 1);
    push_fitted(5, 500);
    wait_input_empty();
    check_status_quiet();
    beats_before = beats_taken;
    run_engine();
    wait_served(COMBINE_LIMIT + 3 * gap_limit);
    if (beats_taken - beats_before != 1) fail("peer 7 was served after its second reverse");
    stop_engine();

    note("orders of reverse, forward and malformed packets");
    push_random_packet(8, 1);
    push_fitted(8, 808);
    push_random_packet(9, 1);
    push_packet(random_estimate(20000.0, random_word()), 9, 0, 20);
    push_random_packet(9, 1);
    push_random_packet(10, 0);
    push_packet(random_estimate(20000.0, random_word()), 10, 1, 5);
    push_random_packet(10, 1);
    push_fitted(11, 111);
    push_fitted(11, 112);
    push_random_packet(12, 0);
    push_packet(random_estimate(20000.0, random_word()), 12, 1, -1);
    push_random_packet(12, 1);
    push_random_packet(12, 1);
    push_random_packet(13, 1);
    push_random_packet(13, 1);
    push_fitted(13, 131);
    wait_input_empty();
    check_status_quiet();
    if (ready_mask() != 16'h2900) fail($sformatf("model holds ready peers %04h, expected 2900", ready_mask()));
    beats_before = beats_taken;
    run_engine();
    wait_served(COMBINE_LIMIT + 4 * gap_limit);
    if (beats_taken - beats_before != 3) fail($sformatf("%0d results, expected 3 (peers 8, 11 and 13)",
                                                       beats_taken - beats_before));
    stop_engine();
    check_counters();

    // Each peer meets each order once over four rounds. The outcome does not depend on the round
    // before, because every order ends with a forward packet followed by at most one reverse.
    note("orders of packets on every peer while stopped");
    for (int round = 0; round < 4; round++) begin
      logic [15:0] expected;
      expected = '0;
      for (int p = 0; p < 16; p++) begin
        case ((p + round) % 4)
          0: begin
            push_random_packet(p, 0);
            push_random_packet(p, 1);
            expected[p] = 1'b1;
          end
          1: begin
            push_random_packet(p, 0);
            push_random_packet(p, 1);
            push_random_packet(p, 1);
          end
          2: begin
            push_random_packet(p, 1);
            push_random_packet(p, 0);
          end
          default: begin
            push_random_packet(p, 1);
            push_random_packet(p, 0);
            push_random_packet(p, 1);
            expected[p] = 1'b1;
          end
        endcase
      end
      wait_input_empty();
      if (ready_mask() != expected)
        fail($sformatf("model holds ready peers %04h, expected %04h", ready_mask(), expected));
      check_status_quiet();
    end
    beats_before = beats_taken;
    run_engine();
    wait_served(COMBINE_LIMIT + 10 * gap_limit);
    if (beats_taken - beats_before != 8) fail($sformatf("%0d results, expected 8", beats_taken - beats_before));
    stop_engine();
    check_counters();

    note("changing sets of peers at full rate, some leaving after a forward alone");
    start_traffic_sets(40 * search_length);
    run_engine();
    start = cycle;
    while (traffic_on) @(posedge clk);
    if (traffic_gaps > 0)
      fail($sformatf("the input offered no beat in %0d cycles of full-rate traffic", traffic_gaps));
    check_waits(start);
    wait_input_empty();
    stop_engine();
    check_counters();

    // The engine is stopped while peers 8 to 15 exchange and then send a forward alone each, so all
    // eight stay pending and never turn ready again. Each of them may hold one wait as the target.
    note("peers 8 to 15 lost after a forward each, then peers 0 to 7 in blocks, after a core reset");
    cycle_limit = cycle + 8000 + 66 * gap_limit;
    pulse_core_reset(random_unit());
    wait_core_ready();
    write_random_config();
    for (int p = 8; p < 16; p++) begin
      push_random_packet(p, 0);
      push_random_packet(p, 1);
    end
    for (int p = 8; p < 16; p++) push_random_packet(p, 0);
    wait_input_empty();
    plan_forward_then_reverse(8);
    first_beat = beat_peers.size();
    start_traffic();
    run_engine();
    start_gap_check();
    start = cycle;
    while (cycle < start + 60 * search_length) @(posedge clk);
    if (traffic_gaps > 0)
      fail($sformatf("the input offered no beat in %0d cycles of full-rate traffic", traffic_gaps));
    gap_figures(start, cycle, 0);
    check_ranged(first_beat, 16'h00FF);
    check_left_out(first_beat, 16'h00FF, 24);
    check_waits(start);
    traffic_on = 0;
    gap_check = 0;
    stop_traffic();
    stop_engine();
    check_counters();
  endtask

  // Sets of 2 to 16 peers at full rate, a new set every 2 to 4 searches. Each packet goes to a member
  // drawn at random, the reverse if the member's forward is outstanding and else a forward. Half the
  // peers that leave a set do so with a forward outstanding, so they stay pending without being ready.
  task automatic set_traffic(input longint length);
    longint stop;
    longint change;
    int members [$];
    bit forward_sent [16];
    bit member [16];
    stop = cycle + length;
    change = cycle;
    forward_sent = '{default: 1'b0};
    while (cycle < stop) begin
      if (cycle >= change) begin
        member = '{default: 1'b0};
        for (int n = random_range(2, 16); n > 0; n--) begin
          int p;
          p = random_range(0, 15);
          while (member[p]) p = (p + 1) % 16;
          member[p] = 1;
        end
        foreach (members[i]) begin
          int p;
          p = members[i];
          if (member[p] || random_range(0, 1) == forward_sent[p]) continue;
          push_random_packet(p, forward_sent[p]);
          forward_sent[p] = !forward_sent[p];
        end
        members.delete();
        for (int p = 0; p < 16; p++) if (member[p]) members.push_back(p);
        change = cycle + random_range(2, 4) * search_length;
      end
      if (est_queue.size() < 128) begin
        int p;
        p = members[random_range(0, members.size() - 1)];
        push_random_packet(p, forward_sent[p]);
        forward_sent[p] = !forward_sent[p];
      end else begin
        @(posedge clk);
      end
    end
    traffic_on = 0;
  endtask

  task automatic start_traffic_sets(input longint length);
    traffic_on = 1;
    traffic_gaps = 0;
    fork
      set_traffic(length);
    join_none
  endtask

  // Packets that end early or late, and the resync that follows.
  task automatic test_malformed();
    estimate_t packet;
    beat_t beat;
    logic [31:0] data;
    int beats_before;
    cycle_limit = 40000;
    start_up();
    ready_mode = READY_ALWAYS;
    write_random_config();

    note("early TLAST");
    push_packet(random_estimate(20000.0, random_word()), 8, 0, 10);
    push_fitted(8, 11);
    push_fitted(9, 12);
    push_packet(random_estimate(20000.0, random_word()), 9, 1, 0);
    push_random_packet(9, 1);
    push_packet(random_estimate(20000.0, random_word()), 10, 1, 62);
    wait_input_empty();
    check_status_quiet();
    check_counters();

    note("missing TLAST, then beats of several peers discarded");
    push_fitted(11, 13);
    push_packet(random_estimate(20000.0, random_word()), 10, 0, -1);
    for (int k = 0; k < 40; k++) begin
      beat.data = {random_word(), random_word()};
      beat.user = 5'(random_range(0, 31));
      if (beat.user[3:0] == 4'd11) beat.user[3:0] = 4'd0;
      if (k == 5) beat.user = 5'd8;
      if (k == 6) beat.user = 5'd24;
      beat.last = (k == 39);
      est_queue.push_back(beat);
    end
    push_fitted(12, 14);
    wait_input_empty();
    check_status_quiet();
    check_counters();

    note("peer and direction taken from the first beat only");
    packet = random_estimate(20000.0, random_word());
    for (int k = 0; k < 64; k++) begin
      beat.data = packet[k];
      beat.user = (k == 0) ? 5'd13 : 5'(16 + k % 16);
      beat.last = (k == 63);
      est_queue.push_back(beat);
    end
    push_random_packet(13, 1);
    wait_input_empty();
    check_status_quiet();

    note("serving what remains ready");
    beats_before = beats_taken;
    run_engine();
    wait_served(COMBINE_LIMIT + 5 * gap_limit);
    if (beats_taken - beats_before != 3) fail($sformatf("%0d results, expected 3 (peers 11, 12 and 13)",
                                                       beats_taken - beats_before));
    note("a new exchange after malformed packets");
    push_fitted(8, 15);
    push_fitted(10, 16);
    wait_served(COMBINE_LIMIT + 3 * gap_limit);
    stop_engine();
    check_counters();
    check_status_quiet();

    // A bad end empties its peer, so a good packet after it in the same direction pairs only with a
    // packet of the other direction that comes later. Peers 3, 4, 8 and 10 end ready.
    note("a bad end followed by a good packet of the same peer and direction");
    push_random_packet(0, 0);
    push_packet(random_estimate(20000.0, random_word()), 0, 1, 30);
    push_random_packet(0, 1);

    push_random_packet(1, 0);
    push_packet(random_estimate(20000.0, random_word()), 1, 1, -1);
    push_packet(random_estimate(20000.0, random_word()), 1, 1, 4);
    push_random_packet(1, 1);

    push_random_packet(2, 0);
    push_random_packet(2, 1);
    push_packet(random_estimate(20000.0, random_word()), 2, 1, 0);
    push_random_packet(2, 1);

    push_packet(random_estimate(20000.0, random_word()), 3, 0, 45);
    push_fitted(3, 303);

    push_random_packet(4, 0);
    push_packet(random_estimate(20000.0, random_word()), 4, 1, 62);
    push_fitted(4, 404);

    push_random_packet(5, 0);
    push_random_packet(5, 1);
    push_packet(random_estimate(20000.0, random_word()), 5, 0, -1);
    push_packet(random_estimate(20000.0, random_word()), 5, 0, 9);
    push_random_packet(5, 1);

    push_packet(random_estimate(20000.0, random_word()), 6, 1, 12);
    push_random_packet(6, 1);
    push_random_packet(6, 0);

    push_random_packet(7, 0);
    push_packet(random_estimate(20000.0, random_word()), 7, 0, 33);
    push_random_packet(7, 1);

    push_random_packet(8, 0);
    push_random_packet(8, 1);
    push_packet(random_estimate(20000.0, random_word()), 8, 1, 50);
    push_fitted(8, 808);

    push_random_packet(9, 0);
    push_packet(random_estimate(20000.0, random_word()), 9, 1, 7);
    push_random_packet(9, 1);
    push_random_packet(9, 1);

    push_random_packet(10, 0);
    push_random_packet(10, 1);
    push_packet(random_estimate(20000.0, random_word()), 10, 0, 20);
    push_fitted(10, 1010);
    wait_input_empty();
    if (ready_mask() != 16'h0518) fail($sformatf("model holds ready peers %04h, expected 0518", ready_mask()));
    check_status_quiet();
    check_counters();

    beats_before = beats_taken;
    run_engine();
    wait_served(COMBINE_LIMIT + 6 * gap_limit);
    if (beats_taken - beats_before != 4) fail($sformatf("%0d results, expected 4 (peers 3, 4, 8 and 10)",
                                                       beats_taken - beats_before));
    expect_hypothesis(3, 303, beats_before);
    expect_hypothesis(4, 404, beats_before);
    expect_hypothesis(8, 808, beats_before);
    expect_hypothesis(10, 1010, beats_before);
    stop_engine();
    check_counters();
    check_status_quiet();
  endtask

  // rst_n alone at its minimum length: in mid-traffic, in the middle of a combine, and in every cycle
  // of one register transfer. After each reset every register reads its reset value, and the first
  // access, packet and result beat complete.
  task automatic test_core_reset();
    real fractions [5] = '{0.05, 0.3, 0.5, 0.75, 0.97};
    int combine_offsets [5] = '{15, 70, 130, 190, 235};
    logic [31:0] data;
    response_t response;
    int transfer_cycles;
    int sweep_peer;
    int first_beat;
    cycle_limit = 150000;
    start_up();
    check_map();
    write_short_config();
    plan_peer_order(6);
    start_traffic();
    run_engine();

    for (int n = 0; n < 5; n++) begin
      ready_mode = (n == 2) ? READY_NEVER : READY_ALWAYS;
      wait_clk(COMBINE_LIMIT + search_length + random_range(0, search_length));
      note($sformatf("rst_n falls %0.2f into a core cycle", fractions[n]));
      pulse_core_reset(fractions[n]);

      // an access in the first fabric cycle after rst_n rises, which may be refused, and the first
      // that must be taken
      reg_read(ADDR_CTRL, EXPECT_ANY, data, response);
      if (response == RESP_OKAY && data !== 32'h0) fail($sformatf("CTRL reads %08h after reset", data));
      while ($realtime < release_time + AHB_RESUME_CYCLES * HCLK_PERIOD) @(negedge hclk);
      check_register(ADDR_CTRL);

      wait_core_ready();
      check_map();
      ready_mode = READY_ALWAYS;
      write_short_config();
      run_engine();
      wait_beats(1, 2 * COMBINE_LIMIT + 2 * gap_limit + 2000);
    end

    // The CORDIC takes a group about every nine cycles, so these resets fall in different groups of
    // a combine that started just before the RUN write ended.
    note("rst_n in the middle of a combine");
    traffic_on = 0;
    stop_traffic();
    stop_engine();
    for (int n = 0; n < 5; n++) begin
      push_fitted(3 + n, 40 + 100 * n);
      wait_input_empty();
      run_engine();
      wait_clk(combine_offsets[n]);
      pulse_core_reset(random_unit());
      wait_core_ready();
      check_map();
      write_short_config();
      first_beat = beats_taken;
      push_fitted(8 + n, 60 + 100 * n);
      run_engine();
      wait_served(COMBINE_LIMIT + 2 * gap_limit);
      expect_hypothesis(8 + n, 60 + 100 * n, first_beat);
      stop_engine();
    end

    note("rst_n in every cycle of one register write");
    @(negedge hclk);
    write_ok(ADDR_OFFSET, 32'h1234);
    transfer_cycles = last_transfer_cycles;
    // The sweep starts a few cycles early, so that the fabric learns of the reset in the address and
    // data phases as well. An exchange waits at the input through each reset.
    for (int i = -4; i <= transfer_cycles + 1; i++) begin
      sweep_peer = (i + 16) % 16;
      @(negedge hclk);
      fork
        begin
          if (i < 0) wait_hclk(-i);
          reg_write(ADDR_OFFSET + 12'(4 * ((i + 32) % 32)), 32'h0000_8000 + i, EXPECT_ANY, response);
        end
        begin
          if (i > 0) wait_hclk(i);
          #(0.3 + random_unit() * 1.4);
          drive_rst_n(1'b0);
          #(reset_min_ns() / 2.0);
          push_random_packet(sweep_peer, 0);
          push_random_packet(sweep_peer, 1);
          #(reset_min_ns() / 2.0);
          drive_rst_n(1'b1);
        end
      join
      wait_core_ready();
      wait_input_empty();
      if (ready_mask() != 16'(1 << sweep_peer))
        fail($sformatf("model holds ready peers %04h after the exchange of peer %0d", ready_mask(), sweep_peer));
      check_map();
    end

    note("traffic after the sweep");
    write_short_config();
    first_beat = beats_taken;
    push_fitted(2, 77);
    run_engine();
    wait_served(COMBINE_LIMIT + 3 * gap_limit);
    expect_hypothesis(2, 77, first_beat);
    stop_engine();
    check_counters();
  endtask

  // hresetn alone at its minimum length: the engine keeps running and the core registers keep their
  // values, in mid-traffic and in every cycle of one register transfer.
  task automatic test_fabric_reset();
    logic [31:0] data;
    response_t response;
    int transfer_cycles;
    logic [15:0] old_value;
    logic [15:0] new_value;
    int g;
    cycle_limit = 90000;
    start_up();
    check_map();
    ready_mode = READY_ALWAYS;
    write_random_config();
    plan_peer_order(4);
    start_traffic();
    run_engine();
    wait_beats(1, COMBINE_LIMIT + 2 * gap_limit);
    gap_check = 1;

    for (int n = 0; n < 3; n++) begin
      note("hresetn in mid-traffic");
      wait_hclk(random_range(50, 400));
      fork
        reg_read(ADDR_STATUS, EXPECT_ANY, data, response);
        begin
          wait_hclk(random_range(0, 3));
          hresetn = 1'b0;
          wait_hclk(hreset_min_cycles());
          hresetn = 1'b1;
        end
      join
      // a write and a read in the first cycle after hresetn rises
      write_ok(ADDR_CTRL, 32'h1);
      check_register(ADDR_CTRL);
      check_map();
      wait_beats(1, gap_limit + 100);
    end
    gap_check = 0;
    traffic_on = 0;
    stop_traffic();
    stop_engine();

    note("hresetn in every cycle of one register write");
    @(negedge hclk);
    write_ok(ADDR_OFFSET, {16'h0, model_offset[0]});
    transfer_cycles = last_transfer_cycles;
    for (int i = 0; i <= transfer_cycles + 1; i++) begin
      g = (3 * i + 1) % 32;
      old_value = model_offset[g];
      new_value = old_value ^ 16'h5A5A ^ 16'(i);
      @(negedge hclk);
      fork
        reg_write(ADDR_OFFSET + 12'(4 * g), {16'h0, new_value}, EXPECT_ANY, response);
        begin
          wait_hclk(i);
          hresetn = 1'b0;
          wait_hclk(hreset_min_cycles());
          hresetn = 1'b1;
        end
      join
      // hresetn rose at this edge: the write below is the first transfer after it
      write_ok(ADDR_SLOPE + 12'(4 * g), {16'h0, new_value ^ 16'hFFFF});
      check_register(ADDR_SLOPE + 12'(4 * g));
      read_ok(ADDR_OFFSET + 12'(4 * g), data);
      if (data !== {16'h0, old_value} && data !== {16'h0, new_value})
        fail($sformatf("OFFSET[%0d] reads %08h, neither old %04h nor new %04h", g, data, old_value, new_value));
      if (response == RESP_OKAY && data !== {16'h0, new_value})
        fail($sformatf("OFFSET[%0d] write ended OKAY but reads %08h", g, data));
      model_offset[g] = data[15:0];
      check_map();
    end

    note("traffic after the sweep");
    push_fitted(1, 1000);
    push_fitted(14, 20);
    run_engine();
    wait_served(COMBINE_LIMIT + 3 * gap_limit);
    stop_engine();
    check_counters();
  endtask

  // Both resets together, each for its minimum time, falling and rising in the orders given. The caller
  // starts it at a falling hclk edge. The first transfer after hresetn rises goes out in its first hclk
  // cycle, and is refused while the core is in reset or taken once the core has had its time. With a
  // peer, an exchange of it waits at the input through the reset.
  task automatic pulse_both_resets(input bit core_falls_first, input bit core_rises_first, input int peer);
    realtime core_fall;
    realtime fabric_fall;
    if (core_falls_first) begin
      #(0.3 + random_unit() * 1.4);
      drive_rst_n(1'b0);
      core_fall = $realtime;
      @(negedge hclk);
      hresetn = 1'b0;
      fabric_fall = $realtime;
    end else begin
      hresetn = 1'b0;
      fabric_fall = $realtime;
      #(0.3 + random_unit() * 1.4);
      drive_rst_n(1'b0);
      core_fall = $realtime;
    end
    if (peer >= 0) begin
      #(reset_min_ns() / 2.0);
      push_random_packet(peer, 0);
      push_random_packet(peer, 1);
    end

    if (core_rises_first) begin
      #(core_fall + reset_min_ns() - $realtime);
      drive_rst_n(1'b1);
      do @(negedge hclk);
      while ($realtime < fabric_fall + hreset_min_cycles() * HCLK_PERIOD - 0.01
             || $realtime < release_time + AHB_RESUME_CYCLES * HCLK_PERIOD);
      hresetn = 1'b1;
      check_register(ADDR_CTRL);
    end else begin
      do @(negedge hclk); while ($realtime < fabric_fall + hreset_min_cycles() * HCLK_PERIOD - 0.01);
      hresetn = 1'b1;
      fork
        check_register(ADDR_CTRL);
        begin
          #(0.2);
          if ($realtime < core_fall + reset_min_ns()) #(core_fall + reset_min_ns() - $realtime);
          drive_rst_n(1'b1);
        end
      join
    end
  endtask

  function automatic string first_released(input bit core_first);
    if (core_first) return "rst_n";
    return "hresetn";
  endfunction

  // Both resets together at their minimum length, from power-up, in mid-traffic and in every cycle of
  // one register transfer, released in either order.
  task automatic test_reset_both();
    logic [31:0] data;
    logic [31:0] expected;
    response_t response;
    bit core_first;
    int transfer_cycles;
    int sweep_peer;
    int first_beat;
    cycle_limit = 120000;

    // from power-up, released in an order given by the seed
    core_first = random_word() % 2 == 0;
    note($sformatf("power-up, %s released first", first_released(core_first)));
    fork
      begin
        #(reset_min_ns() + (core_first ? 0.1 : 5.0));
        drive_rst_n(1'b1);
      end
      begin
        wait_hclk(hreset_min_cycles() + (core_first ? 3 : 0));
        hresetn = 1'b1;
      end
    join
    reg_read(ADDR_ID, EXPECT_ANY, data, response);
    expected = id_word(0);
    if (response == RESP_OKAY && data[31:8] !== expected[31:8])
      fail($sformatf("ID reads %08h, expected %06hxx", data, expected[31:8]));
    wait_core_ready();
    read_lanes();
    check_map();

    ready_mode = READY_ALWAYS;
    write_short_config();
    plan_peer_order(3);
    start_traffic();
    run_engine();
    wait_beats(1, COMBINE_LIMIT + 2 * gap_limit);

    for (int n = 0; n < 4; n++) begin
      core_first = (n % 2 == 1);
      wait_clk(random_range(10, search_length));
      note($sformatf("both resets in mid-traffic, %s released first", first_released(core_first)));
      fork
        reg_read(ADDR_STATUS, EXPECT_ANY, data, response);
        begin
          @(negedge hclk);
          pulse_both_resets(n < 2, core_first, -1);
        end
      join
      wait_core_ready();
      check_map();
      write_short_config();
      run_engine();
      wait_beats(1, 2 * COMBINE_LIMIT + 2 * gap_limit + 2000);
    end

    note("both resets in every cycle of one register write");
    traffic_on = 0;
    stop_traffic();
    stop_engine();
    @(negedge hclk);
    write_ok(ADDR_OFFSET, 32'h4321);
    transfer_cycles = last_transfer_cycles;
    for (int i = 0; i <= transfer_cycles + 1; i++) begin
      for (int order = 0; order < 2; order++) begin
        core_first = (order == 1);
        sweep_peer = (2 * i + order) % 16;
        @(negedge hclk);
        fork
          reg_write(ADDR_OFFSET + 12'(4 * ((2 * i + order) % 32)), 32'h0000_4000 + 2 * i + order, EXPECT_ANY,
                    response);
          begin
            wait_hclk(i);
            pulse_both_resets(i % 2 == 1, core_first, sweep_peer);
          end
        join
        wait_core_ready();
        wait_input_empty();
        if (ready_mask() != 16'(1 << sweep_peer))
          fail($sformatf("model holds ready peers %04h after the exchange of peer %0d", ready_mask(), sweep_peer));
        check_map();
      end
    end

    note("traffic after the sweep");
    write_short_config();
    first_beat = beats_taken;
    push_fitted(13, 313);
    run_engine();
    wait_served(COMBINE_LIMIT + 3 * gap_limit);
    expect_hypothesis(13, 313, first_beat);
    stop_engine();
    check_counters();
  endtask

  // Long result back-pressure: nothing lost or reordered.
  task automatic test_backpressure();
    int beats_before;
    logic [31:0] data;
    cycle_limit = 90000;
    start_up();
    write_random_config();
    ready_mode = READY_NEVER;

    note("one exchange on each of five peers, results held back");
    for (int p = 0; p < 5; p++) push_fitted(p * 2 + 1, 100 * p + 3);
    run_engine();
    wait_clk(2 * search_length + 3 * COMBINE_LIMIT);
    if (beats_taken != 0) fail("a beat was taken while m_res_tready was low");
    if (m_res_tvalid !== 1'b1) fail("no result offered while two searches had ended");
    check_stall_reads(1, 4);

    // Two beats fill the queue and peers 5 and 7 wait in the tables, so the stop leaves the engine
    // busy until the consumer takes the beats.
    note("stop with the queue full and both tables waiting for a search");
    write_ok(ADDR_CTRL, 32'h0);
    read_ok(ADDR_STATUS, data);
    if (data[3:0] !== 4'b0000 || data[31:16] !== 16'h0200)
      fail($sformatf("STATUS reads %08h with two combined peers waiting, expected 0200000x with IDLE low", data));
    write_error(ADDR_OFFSET + 12'h010, 32'h0000_0F0F);
    write_error(ADDR_STEP, 32'h0000_0033);
    read_error(ADDR_TABLE + 12'h048);
    wait_clk(search_length);
    read_ok(ADDR_STATUS, data);
    if (data[1] !== 1'b0) fail($sformatf("STATUS reads %08h, IDLE with beats held and peers waiting", data));
    ready_mode = READY_ALWAYS;
    wait_beats(4, COMBINE_LIMIT + 3 * gap_limit);
    for (int i = 0; i < 4 && i < beat_peers.size(); i++)
      if (beat_peers[i] != 2 * i + 1)
        fail($sformatf("result %0d is for peer %0d, expected %0d", i, beat_peers[i], 2 * i + 1));
    wait_clk(50);
    check_status_quiet();

    note("no beat waiting, m_res_tready high and then low");
    check_stall_reads(0, 3);
    ready_mode = READY_NEVER;
    wait_clk(4);
    check_stall_reads(0, 3);
    ready_mode = READY_ALWAYS;

    run_engine();
    wait_served(COMBINE_LIMIT + 2 * gap_limit);
    if (beats_taken != 5) fail($sformatf("%0d results for five exchanges", beats_taken));
    check_rotation(0);

    note("continuous traffic with a random consumer");
    plan_peer_order(5);
    start_traffic();
    ready_mode = READY_RANDOM;
    ready_low_percent = 70;
    wait_clk(2 * gap_limit);
    ready_mode = READY_NEVER;
    wait_clk(3000);
    ready_mode = READY_RANDOM;
    ready_low_percent = 30;
    wait_clk(gap_limit);

    // With searches back to back, the next beat is formed about one search after the head beat
    // appeared. One cycle of m_res_tready near that point takes the head as the next beat arrives.
    note("single cycles of m_res_tready around the forming of the next beat");
    ready_mode = READY_ALWAYS;
    wait_beats(1, gap_limit + 100);
    wait_clk(20);
    ready_mode = READY_NEVER;
    for (int offset = -4; offset <= 4; offset++) begin
      longint appeared;
      do @(negedge clk); while (m_res_tvalid !== 1'b1 && cycle < last_beat_cycle + 2 * gap_limit);
      appeared = cycle;
      while (cycle < appeared + search_length + offset) @(negedge clk);
      #(0.1);
      ready_mode = READY_ALWAYS;
      @(negedge clk);
      #(0.1);
      ready_mode = READY_NEVER;
    end
    ready_mode = READY_ALWAYS;
    traffic_on = 0;
    stop_traffic();
    stop_engine();
    check_counters();

    // m_res_tready stays low through the reset, so that only the reset can clear RES_STALL.
    note("core reset with a beat waiting");
    ready_mode = READY_NEVER;
    push_fitted(4, 404);
    run_engine();
    for (int i = 0; i < COMBINE_LIMIT + 2 * gap_limit && m_res_tvalid !== 1'b1; i++) @(negedge clk);
    if (m_res_tvalid !== 1'b1) fail("no result offered for the exchange of peer 4");
    wait_clk(8);
    check_stall_reads(1, 2);
    pulse_core_reset(random_unit());
    while ($realtime < release_time + AHB_RESUME_CYCLES * HCLK_PERIOD) @(negedge hclk);
    check_stall_reads(0, 3);
    wait_core_ready();
    check_map();
  endtask

  // BIST when idle and requested in traffic.
  int bist_latency = -1;
  int bist_cycles_measured = -1;
  logic [9:0] bist_flags_expected = '0;          // macros with a stuck cell in this pass
  bit bist_walking = 0;

  // The flags in a read of BIST_RESULT against the macros that carry a fault. During the run a flag may
  // still be missing, never one too many.
  function automatic void judge_flags(input logic [31:0] data, input bit ended, input string when);
    logic [9:0] extra;
    logic [9:0] missed;
    extra = data[9:0] & ~bist_flags_expected;
    missed = ended ? bist_flags_expected & ~data[9:0] : '0;
    if (extra != 0)
      fail($sformatf("BIST_RESULT %s sets flags %03h of macros with no fault (reads %08h, expected flags %03h)", when,
                     extra, data, bist_flags_expected));
    if (missed != 0)
      fail($sformatf("BIST_RESULT %s misses flags %03h of faulty macros (reads %08h, expected flags %03h)", when,
                     missed, data, bist_flags_expected));
  endfunction

  task automatic run_bist_idle(input bit measure);
    logic [31:0] data;
    response_t response;
    longint start;
    bist_window = 1;
    bist_low_cycles = 0;
    bist_low_first = -1;
    defer_writer = 1;
    start = cycle;
    reg_write(ADDR_CTRL, 32'h2, EXPECT_ANY, response);
    if (bist_walking && response != RESP_OKAY)
      fail($sformatf("BIST start got %s while drained", response_text(response)));
    if (response == RESP_OKAY) begin
      bist_model();
      bist_result_model = '0;
      // status while BIST runs
      if (measure) begin
        read_ok(ADDR_STATUS, data);
        if (data[3] !== 1'b1) fail($sformatf("STATUS reads %08h during BIST", data));
        read_ok(ADDR_BIST, data);
        if (data[16] !== 1'b0) fail("BIST_RESULT not cleared when BIST started");
        write_error(ADDR_CTRL, 32'h0);
        write_error(ADDR_OFFSET + 12'h008, 32'h1);
        read_error(ADDR_TABLE + 12'h040);
      end

      // the first reads of March C- come after a whole up(w0), so nothing is flagged yet
      if (bist_walking) begin
        read_ok(ADDR_BIST, data);
        if (data !== 32'h0) fail($sformatf("BIST_RESULT reads %08h just after BIST started, not cleared", data));
      end

      for (int i = 0; i < 200; i++) begin
        read_ok(ADDR_BIST, data);
        if (data[16]) break;
        if (bist_walking) judge_flags(data, 0, "during BIST");
        wait_clk(20);
      end
      if (data[16] !== 1'b1) fail("BIST did not finish");
      if (bist_walking) judge_flags(data, 1, "after BIST");
      else if (data[9:0] !== 10'h0) fail($sformatf("BIST reports failing macros %03h", data[9:0]));
      bist_result_model = data;
      if (bist_low_cycles > BIST_LIMIT + 2)
        fail($sformatf("input held for %0d cycles of BIST, limit %0d", bist_low_cycles, BIST_LIMIT));
      if ((measure || bist_walking) && bist_low_cycles < BIST_MIN_CYCLES)
        fail($sformatf("input held for %0d cycles of BIST, March C- needs %0d on a bank", bist_low_cycles,
                       BIST_MIN_CYCLES));
      if ((measure || bist_walking) && bist_low_cycles != bist_low_last - bist_low_first + 1)
        fail($sformatf("input released during BIST: held for %0d of the cycles %0d to %0d", bist_low_cycles,
                       bist_low_first, bist_low_last));
      if (bist_walking && bist_low_cycles != bist_cycles_measured)
        fail($sformatf("input held for %0d cycles of BIST with stuck cells, %0d with none", bist_low_cycles,
                       bist_cycles_measured));
      if (measure) begin
        bist_latency = int'(bist_low_first - start);
        bist_cycles_measured = bist_low_cycles;
        $display("FIGURE bist_cycles %0d", bist_low_cycles);
        note($sformatf("BIST held the input for %0d cycles, from %0d cycles after the write", bist_low_cycles,
                       bist_latency));
      end
    end
    defer_writer = 0;
    while (deferred_beats.size() > 0) writer_accept(deferred_beats.pop_front());
    wait_clk(4);
    bist_window = 0;
  endtask

  task automatic test_bist();
    logic [31:0] data;
    response_t response;
    estimate_t forward;
    estimate_t reverse;
    cycle_limit = 80000;
    start_up();
    write_random_config();
    ready_mode = READY_ALWAYS;

    note("peer 3 served before BIST");
    push_fitted(3, 33);
    run_engine();
    wait_served(COMBINE_LIMIT + 2 * gap_limit);
    stop_engine();

    note("BIST when idle");
    run_bist_idle(1);
    read_ok(ADDR_BIST, data);
    if (data !== 32'h0001_0000) fail($sformatf("BIST_RESULT reads %08h after BIST", data));
    for (int t = 0; t < 2; t++) begin
      for (int a = 0; a < 4; a++) begin
        read_ok(ADDR_TABLE + 12'(t * 12'h400 + a * 12'h044), data);
        if (data !== 32'h0) fail($sformatf("table %0d reads %08h after BIST", t, data));
      end
    end
    check_status_quiet();

    note("traffic after BIST: pending order and table count start again");
    push_fitted(5, 55);
    push_fitted(2, 22);
    wait_input_empty();
    run_engine();
    wait_served(COMBINE_LIMIT + 3 * gap_limit);
    stop_engine();
    check_table_readback();

    note("BIST requested in traffic");
    plan_peer_order(4);
    start_traffic();
    run_engine();
    wait_beats(1, COMBINE_LIMIT + 2 * gap_limit);
    write_error(ADDR_CTRL, 32'h2);
    write_error(ADDR_CTRL, 32'h3);
    check_register(ADDR_CTRL);
    wait_beats(1, gap_limit + 200);

    note("BIST requested with the input idle and a search in flight");
    traffic_on = 0;
    stop_traffic();
    wait_beats(1, gap_limit + 200);
    write_error(ADDR_CTRL, 32'h2);
    write_ok(ADDR_CTRL, 32'h0);
    write_error(ADDR_CTRL, 32'h2);
    stop_engine();

    note("BIST requested with a packet in progress");
    push_random_packet(9, 0);
    wait_clk(20);
    write_error(ADDR_CTRL, 32'h2);
    wait_input_empty();
    check_counters();

    note("BIST start meeting a first beat");
    fitted_exchange(444, model_offset, model_slope, 16000.0, random_word(), forward, reverse);
    for (int d = bist_latency - 3; d <= bist_latency + 1; d++) begin
      fork
        run_bist_idle(0);
        begin
          wait_clk(d > 0 ? d : 0);
          push_packet(forward, 14, 0, 63);
        end
      join
      wait_input_empty();
    end
    push_packet(reverse, 14, 1, 63);
    wait_input_empty();
    check_status_quiet();
    run_engine();
    wait_served(COMBINE_LIMIT + 2 * gap_limit);
    if (beats_taken == 0 || beat_peers[beat_peers.size() - 1] != 14) fail("no result for peer 14 after BIST");
    stop_engine();
    check_counters();

    note("BIST on stuck cells");
    bist_walk();
    read_ok(ADDR_BIST, data);
    if (data !== 32'h0001_0000) fail($sformatf("BIST_RESULT reads %08h after the clean pass", data));
    check_status_quiet();
  endtask

  // BIST FAULT WALK
  // Every pass places at most one stuck cell in each macro through the models' fault package, and
  // predicts the flags from the macros that carry one. A clean pass ends the walk.
  localparam int WALK_PASS_LIMIT = BIST_LIMIT + 400;     // core cycles of one pass with its register traffic

  int walk_faults [WALK_MACROS] = '{default: 0};
  bit walk_stuck [WALK_MACROS][2][BANK_BITS] = '{default: '{default: '{default: 1'b0}}};
  int walk_first [WALK_MACROS] = '{default: 0};
  int walk_last [WALK_MACROS] = '{default: 0};

  function automatic int walk_bits_stuck(input int m, input int value);
    int count;
    count = 0;
    for (int b = 0; b < macro_bits(m); b++) if (walk_stuck[m][value][b]) count++;
    return count;
  endfunction

  task automatic bist_walk();
    int address;
    int bit_index;
    bit value;
    int partial;
    string text;
    cycle_limit = cycle + (WALK_PASSES + 1) * WALK_PASS_LIMIT;
    for (int m = 0; m < WALK_MACROS; m++)
      if (!cpr_mem_fault::is_attached(walk_macro_name(m)))
        fail($sformatf("the model of %s takes no faults", walk_macro_name(m)));
    bist_walking = 1;
    partial = 0;
    for (int pass = 0; pass < WALK_PASSES; pass++) begin
      bist_flags_expected = '0;
      for (int m = 0; m < WALK_MACROS; m++) begin
        if (!walk_faulty(m, pass)) begin
          cpr_mem_fault::clear(walk_macro_name(m));
          continue;
        end
        walk_fault(m, walk_faults[m], address, bit_index, value);
        void'(cpr_mem_fault::place(walk_macro_name(m), address, bit_index, value));
        if (trace)
          note($sformatf("pass %0d: %s address %0d bit %0d stuck at %0d", pass, walk_macro_name(m), address,
                         bit_index, value));
        bist_flags_expected |= macro_flags(m);
        walk_faults[m]++;
        walk_stuck[m][value][bit_index] = 1;
        if (address == 0) walk_first[m]++;
        if (address == macro_words(m) - 1) walk_last[m]++;
      end
      if (bist_flags_expected != 10'h3FF) partial++;
      run_bist_idle(0);
      if (error_count > 0) begin
        note($sformatf("walk stopped at pass %0d, expected flags %03h", pass, bist_flags_expected));
        break;
      end
    end

    // the clean pass clears every flag
    cpr_mem_fault::clear_all();
    bist_flags_expected = '0;
    run_bist_idle(0);
    bist_walking = 0;

    text = $sformatf("WALK %0d passes with faults and 1 clean, %0d with some macros clean; faults placed", WALK_PASSES,
                     partial);
    for (int m = 0; m < WALK_MACROS; m++) text = {text, $sformatf(" %s %0d", walk_macro_name(m), walk_faults[m])};
    text = {text, "; bits stuck at 0 and at 1 of"};
    for (int m = 0; m < WALK_MACROS; m++)
      text = {text, $sformatf(" %s %0d+%0d/%0d", walk_macro_name(m), walk_bits_stuck(m, 0), walk_bits_stuck(m, 1),
                              macro_bits(m))};
    text = {text, "; at the first and last address of"};
    for (int m = 0; m < WALK_MACROS; m++)
      text = {text, $sformatf(" %s %0d+%0d", walk_macro_name(m), walk_first[m], walk_last[m])};
    $display("%s", text);
  endtask

  task automatic check_table_readback();
    logic [31:0] data;
    int checked;
    checked = 0;
    for (int t = 0; t < 2; t++) begin
      for (int a = 0; a < 128; a++) begin
        if (!table_known[t][a]) continue;
        if (a % 8 != 0 && !table_fresh[t][a]) continue;
        for (int k = 0; k < 2; k++) begin
          read_ok(ADDR_TABLE + 12'(t * 12'h400 + a * 8 + k * 4), data);
          if (data !== table_model[t][a][32 * k +: 32]) begin
            // say whether the word belongs to an exchange whose result has not left
            for (int r = 0; r < record_count; r++) begin
              group16_t phi;
              logic [63:0] word;
              if (record_peer[r] != a / 8 || record_done[r]) continue;
              phi = record_phases(r);
              word = table_word(phi, a % 8);
              if (word[32 * k +: 32] == data)
                note($sformatf("the word belongs to the exchange of peer %0d ready at cycle %0d, not yet served",
                               a / 8, record_ready[r]));
            end
            fail($sformatf("table %0d peer %0d word %0d half %0d reads %08h, expected %08h", t, a / 8, a % 8, k,
                           data, table_model[t][a][32 * k +: 32]));
          end
          checked++;
        end
      end
    end
    note($sformatf("%0d table halves compared", checked));
  endtask

  // Register map, responses and configuration rules.
  task automatic test_ahb_access();
    logic [31:0] data;
    response_t response;
    int errors_before_idle;
    int first_beat;
    logic [11:0] unmapped [8] = '{12'h024, 12'h028, 12'h030, 12'h0FC, 12'h200, 12'h27C, 12'h400, 12'h7FC};
    logic [11:0] read_only [9] = '{ADDR_ID, ADDR_STATUS, ADDR_PACKETS, ADDR_ERRORS, ADDR_RESULTS, ADDR_BIST,
                                   12'h800, 12'hC3C, 12'hFFC};
    cycle_limit = 60000;
    start_up();
    check_stall_reads(0, 2);
    ready_mode = READY_ALWAYS;

    note("reset values");
    check_status_quiet();
    check_all_registers();
    check_counters();
    read_ok(ADDR_BIST, data);
    if (data !== 32'h0) fail($sformatf("BIST_RESULT reads %08h after reset", data));

    note("reserved bits");
    write_ok(ADDR_STEP, 32'hFFFF_FFFF);
    check_register(ADDR_STEP);
    write_ok(ADDR_OFFSET + 12'h014, 32'hABCD_1234);
    check_register(ADDR_OFFSET + 12'h014);
    write_ok(ADDR_SLOPE + 12'h07C, 32'h5555_AAAA);
    check_register(ADDR_SLOPE + 12'h07C);
    write_ok(ADDR_BASE, 32'h8765_4321);
    check_register(ADDR_BASE);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFD);
    check_register(ADDR_CTRL);
    write_ok(ADDR_CTRL, 32'h0);

    note("transfers that are not word transfers");
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      bus_transfer(1, ADDR_BASE, 32'h1111_1111, 3'(size), EXPECT_ERROR, data, response);
      bus_transfer(0, ADDR_BASE, 32'h0, 3'(size), EXPECT_ERROR, data, response);
      bus_transfer(1, ADDR_CTRL, 32'h1, 3'(size), EXPECT_ERROR, data, response);
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus_transfer(1, ADDR_BASE + 12'(offset), 32'h2222_2222, 3'd2, EXPECT_ERROR, data, response);
      bus_transfer(0, ADDR_CTRL + 12'(offset), 32'h0, 3'd2, EXPECT_ERROR, data, response);
    end

    note("addresses outside the map and writes to read-only registers");
    foreach (unmapped[i]) begin
      write_error(unmapped[i], 32'hFFFF_FFFF);
      read_error(unmapped[i]);
    end
    foreach (read_only[i]) write_error(read_only[i], 32'hFFFF_FFFF);
    write_error(ADDR_CTRL, 32'h3);

    note("a transfer with hsel low is ignored");
    @(negedge hclk);
    s_ahb_hsel = 1'b0;
    s_ahb_htrans = 2'b10;
    s_ahb_haddr = ADDR_CTRL;
    s_ahb_hwrite = 1'b1;
    @(negedge hclk);
    s_ahb_htrans = 2'b00;
    s_ahb_hwdata = 32'h1;
    repeat (3) begin
      @(negedge hclk);
      if (s_ahb_hreadyout !== 1'b1 || s_ahb_hresp !== 1'b0) fail("slave answered a transfer with hsel low");
    end
    check_all_registers();
    read_ok(ADDR_BIST, data);
    if (data !== 32'h0) fail($sformatf("BIST_RESULT reads %08h after the error cases", data));
    check_counters();

    note("configuration writes while busy");
    write_random_config();
    plan_peer_order(4);
    start_traffic();
    run_engine();
    wait_beats(1, COMBINE_LIMIT + 2 * gap_limit);
    write_error(ADDR_OFFSET + 12'h00C, 32'h1);
    write_error(ADDR_SLOPE + 12'h010, 32'h2);
    write_error(ADDR_BASE, 32'h3);
    write_error(ADDR_STEP, 32'h4);
    read_error(ADDR_TABLE);
    read_error(ADDR_TABLE + 12'h7FC);
    write_error(ADDR_CTRL, 32'h2);
    wait_beats(2, 2 * gap_limit + 100);

    note("stop with a search in flight");
    // a search has just started when a beat leaves and STATUS shows a search
    for (int i = 0; i < 8; i++) begin
      wait_beats(1, gap_limit + 100);
      read_ok(ADDR_STATUS, data);
      if (data[5] && cycle - last_beat_cycle < 200) break;
    end
    if (!data[5]) fail("no search seen in STATUS");
    write_ok(ADDR_CTRL, 32'h0);
    write_error(ADDR_OFFSET + 12'h004, 32'h0000_7777);
    read_error(ADDR_TABLE + 12'h008);
    errors_before_idle = 1;
    for (int i = 0; i < 400; i++) begin
      read_ok(ADDR_STATUS, data);
      reg_write(ADDR_OFFSET + 12'h004, 32'h0000_7777, data[1] ? EXPECT_OKAY : EXPECT_ANY, response);
      if (response == RESP_OKAY) break;
      errors_before_idle++;
    end
    if (response != RESP_OKAY) fail("configuration writes still refused long after the stop");
    reg_read(ADDR_TABLE + 12'h008, EXPECT_OKAY, data, response);
    note($sformatf("%0d configuration writes refused before IDLE", errors_before_idle));
    traffic_on = 0;
    stop_traffic();
    write_ok(ADDR_SLOPE + 12'h004, 32'h0000_1357);
    while (m_res_tvalid === 1'b1) @(negedge clk);
    check_status_quiet();
    check_table_readback();
    check_counters();

    note("back-to-back transfers");
    ahb_pipelined_pair();

    note("new configuration in use");
    push_fitted(6, 606);
    run_engine();
    wait_served(COMBINE_LIMIT + 2 * gap_limit);
    stop_engine();
    check_counters();

    // The combine goes on after the stop and its peer is searched with the settings of its start, while
    // the other table holds nothing. Table reads in that time are refused and change nothing.
    note("stop in the middle of a combine, table reads during its search");
    first_beat = beats_taken;
    push_fitted(9, 909);
    wait_input_empty();
    run_engine();
    wait_clk(60);
    write_ok(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 40; i++) begin
      read_ok(ADDR_STATUS, data);
      if (data[5]) break;
    end
    if (!data[5]) fail($sformatf("STATUS reads %08h, no search after the stop", data));
    for (int t = 0; t < 2; t++) begin
      read_error(ADDR_TABLE + 12'(t * 12'h400 + 9 * 12'h40));
      read_error(ADDR_TABLE + 12'(t * 12'h400 + 9 * 12'h40 + 12'h3C));
    end
    stop_engine();
    expect_hypothesis(9, 909, first_beat);
    check_table_readback();

    // With three exchanges each search but the first reads the table that the combine before it has
    // just written, while the next combine writes the other one.
    note("table reads while one table is searched and the other written");
    first_beat = beats_taken;
    push_fitted(10, 1000);
    push_fitted(11, 111);
    push_fitted(12, 222);
    wait_input_empty();
    run_engine();
    for (int i = 0; i < 200; i++) begin
      read_ok(ADDR_STATUS, data);
      if (data[5] && data[4]) break;
    end
    if (!(data[5] && data[4])) fail($sformatf("STATUS reads %08h, no combine seen beside a search", data));
    for (int p = 10; p < 13; p++) begin
      read_error(ADDR_TABLE + 12'(p * 12'h40 + 12'h18));
      read_error(ADDR_TABLE + 12'h400 + 12'(p * 12'h40 + 12'h2C));
    end
    wait_served(COMBINE_LIMIT + 4 * gap_limit);
    stop_engine();
    expect_hypothesis(10, 1000, first_beat);
    expect_hypothesis(11, 111, first_beat);
    expect_hypothesis(12, 222, first_beat);
    check_table_readback();
    check_counters();
  endtask

  // A write followed at once by a read of the same register, the read's address in the write's data phase.
  task automatic ahb_pipelined_pair();
    logic [31:0] value;
    logic ready_now;
    logic response_now;
    logic [31:0] data_now;
    int waits;
    value = random_word();
    @(negedge hclk);
    s_ahb_hsel = 1'b1;
    s_ahb_htrans = 2'b10;
    s_ahb_haddr = ADDR_BASE;
    s_ahb_hwrite = 1'b1;
    s_ahb_hsize = 3'd2;
    do begin
      ready_now = s_ahb_hready;
      @(negedge hclk);
    end while (ready_now !== 1'b1);
    last_address_cycle = cycle;

    // write data phase, read address phase
    s_ahb_hwdata = value;
    s_ahb_hwrite = 1'b0;
    waits = 0;
    do begin
      ready_now = s_ahb_hreadyout;
      response_now = s_ahb_hresp;
      @(negedge hclk);
      waits++;
    end while (ready_now !== 1'b1 && waits < 100);
    if (trace) note($sformatf("pipelined write of %08h ended after %0d wait cycles", value, waits));
    if (response_now !== 1'b0) fail("pipelined write got ERROR");
    last_response_cycle = cycle;
    apply_write(ADDR_BASE, value);

    // read data phase
    bus_idle();
    waits = 0;
    do begin
      ready_now = s_ahb_hreadyout;
      response_now = s_ahb_hresp;
      data_now = s_ahb_hrdata;
      @(negedge hclk);
      waits++;
    end while (ready_now !== 1'b1 && waits < 100);
    if (response_now !== 1'b0) begin
      fail("pipelined read got ERROR");
    end else if (data_now !== value) begin
      fail($sformatf("pipelined read gives %08h, written %08h", data_now, value));
      // follow the design from here, so that later checks report faults of their own
      model_base = data_now;
    end
  endtask

  // The stimulus itself is checked here: a fitted exchange must win at its own hypothesis. Only beats
  // from the given one on are looked at.
  task automatic expect_result(input int peer, input int h, input int quality, input int from_beat = 0);
    int found;
    found = 0;
    for (int i = from_beat; i < beat_words.size(); i++) begin
      if (beat_peers[i] != peer) continue;
      found++;
      if (int'(beat_words[i][61:52]) != h || int'(beat_words[i][47:32]) != quality)
        fail($sformatf("peer %0d gives h %0d quality %0d, fitted at h %0d quality %0d", peer, beat_words[i][61:52],
                       beat_words[i][47:32], h, quality));
    end
    if (found != 1) fail($sformatf("%0d results for peer %0d, expected one", found, peer));
  endtask

  task automatic expect_hypothesis(input int peer, input int h, input int from_beat = 0);
    expect_result(peer, h, 0, from_beat);
  endtask

  // Ranges near the top of the window, and ties.
  task automatic test_window_edge();
    int last_batch;
    int outside;
    group16_t residual;
    cycle_limit = 60000;
    start_up();
    ready_mode = READY_ALWAYS;
    write_random_config();
    write_ok(ADDR_BASE, 32'hFFFF_F000);
    write_ok(ADDR_STEP, 32'h0000_FFFF);
    last_batch = (search_length / 32 - 1) * lanes;
    outside = search_length / 32 * lanes > 1024 ? 1024 + (search_length / 32 * lanes - 1024) / 2 : 1026;
    note($sformatf("%0d lanes, last batch from h %0d, fit outside the window at h %0d", lanes, last_batch, outside));

    push_fitted(0, 1023);
    push_fitted(1, outside);
    push_fitted(2, last_batch);
    push_fitted(3, 0);
    run_engine();
    wait_served(COMBINE_LIMIT + 5 * gap_limit);
    expect_hypothesis(0, 1023);
    expect_hypothesis(2, last_batch);
    expect_hypothesis(3, 0);
    stop_engine();

    note("ties: slope 128 repeats every 512 hypotheses");
    for (int g = 0; g < 32; g++) write_ok(ADDR_SLOPE + 12'(4 * g), 32'd128);
    push_fitted(4, 600);
    push_fitted(5, 1023);
    run_engine();
    wait_served(COMBINE_LIMIT + 3 * gap_limit);
    expect_hypothesis(4, 88);
    expect_hypothesis(5, 511);
    stop_engine();

    note("equal costs at every hypothesis, just below and at a quality step");
    for (int g = 0; g < 32; g++) write_ok(ADDR_SLOPE + 12'(4 * g), 32'd0);
    for (int g = 0; g < 32; g++) residual[g] = '0;
    residual[3] = 16'd63;
    residual[17] = 16'd11;
    residual[20] = -16'sd2;
    residual[31] = 16'd1;
    push_residuals(7, 0, residual);
    for (int g = 0; g < 32; g++) residual[g] = '0;
    residual[9] = -16'sd64;
    push_residuals(8, 0, residual);
    run_engine();
    wait_served(COMBINE_LIMIT + 3 * gap_limit);
    expect_result(7, 0, 0);
    expect_result(8, 0, 1);
    stop_engine();
    check_table_readback();
    check_counters();
  endtask

  // ------------------------------------------------------------------------------------------------
  // MAIN
  // ------------------------------------------------------------------------------------------------
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    order_states.push_back(order_reset());
    trace = $test$plusargs("trace");
    random_state = 32'h1357_9BDF ^ (seed * 32'h9E37_79B9);
    for (int i = 0; i < test_name.len(); i++) random_state = random_state * 33 + test_name[i];
    if (random_state == 0) random_state = 1;
    $display("RUN %s seed %0d", test_name, seed);

    case (test_name)
      "workload": selected_test = 0;
      "fwd_then_rev": selected_test = 1;
      "few_peers": selected_test = 2;
      "exchange_order": selected_test = 3;
      "malformed": selected_test = 4;
      "core_reset": selected_test = 5;
      "fabric_reset": selected_test = 6;
      "reset_both": selected_test = 7;
      "backpressure": selected_test = 8;
      "bist": selected_test = 9;
      "ahb_access": selected_test = 10;
      "window_edge": selected_test = 11;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Faults named on the command line are placed while the models start.
  initial begin : fault_names
    #1;
    cpr_mem_fault::check_placed();
  end

  // Each test runs in a process of its own, which keeps the generated code in pieces of a size that
  // a C++ compiler handles quickly.
  initial begin : run_workload
    wait (selected_test == 0);
    test_workload();
    finish_run();
  end

  initial begin : run_fwd_then_rev
    wait (selected_test == 1);
    test_fwd_then_rev();
    finish_run();
  end

  initial begin : run_few_peers
    wait (selected_test == 2);
    test_few_peers();
    finish_run();
  end

  initial begin : run_exchange_order
    wait (selected_test == 3);
    test_exchange_order();
    finish_run();
  end

  initial begin : run_malformed
    wait (selected_test == 4);
    test_malformed();
    finish_run();
  end

  initial begin : run_core_reset
    wait (selected_test == 5);
    test_core_reset();
    finish_run();
  end

  initial begin : run_fabric_reset
    wait (selected_test == 6);
    test_fabric_reset();
    finish_run();
  end

  initial begin : run_reset_both
    wait (selected_test == 7);
    test_reset_both();
    finish_run();
  end

  initial begin : run_backpressure
    wait (selected_test == 8);
    test_backpressure();
    finish_run();
  end

  initial begin : run_bist
    wait (selected_test == 9);
    test_bist();
    finish_run();
  end

  initial begin : run_ahb_access
    wait (selected_test == 10);
    test_ahb_access();
    finish_run();
  end

  initial begin : run_window_edge
    wait (selected_test == 11);
    test_window_edge();
    finish_run();
  end

endmodule
