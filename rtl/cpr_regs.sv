// Core register file and the clk side of the register handshake.

module cpr_regs #(
    parameter int LANES = 16
) (
    input  logic         clk,
    input  logic         regs_clk,           // gated by regs_active
`ifdef CPR_LP
    input  logic         count_clk,          // gated by count_active
    output logic         count_active,
`endif
    input  logic         rst,
    output logic         regs_active,

    input  logic         req,                // hclk domain
    input  logic [11:2]  req_addr,           // held by the slave while req is high
    input  logic [31:0]  req_wdata,
    input  logic         req_write,
    output logic         ack,
    output logic [31:0]  rsp_rdata,
    output logic         rsp_error,

    input  logic         bist_busy,
    input  logic [9:0]   bist_fail,
    input  logic         bist_result_done,
    input  logic         comb_busy,
    input  logic         search_busy,
    input  logic         search_pending,
    input  logic         calc_busy,
    input  logic         queue_empty,
    input  logic         pkt_active,
    input  logic [15:0]  peer_ready,
    input  logic         pkt_ok,
    input  logic         pkt_err,
    input  logic         res_taken,
`ifdef CPR_REV_B
    input  logic         res_stall,
`endif

    output logic         run,
    output logic         bist_start,
    output logic [31:0]  base,
    output logic [15:0]  step,
    output logic [511:0] offsets,
    output logic [511:0] slopes,

    output logic         table_rd_en,
    output logic         table_rd_table,
    output logic [6:0]   table_rd_addr,
    input  logic [63:0]  table_rd_data       // the cycle after table_rd_en
);

    localparam logic [9:0] ID_WORD          = 10'h000;
    localparam logic [9:0] CTRL_WORD        = 10'h001;
    localparam logic [9:0] STATUS_WORD      = 10'h002;
    localparam logic [9:0] BASE_WORD        = 10'h003;
    localparam logic [9:0] STEP_WORD        = 10'h004;
    localparam logic [9:0] PACKETS_WORD     = 10'h005;
    localparam logic [9:0] ERRORS_WORD      = 10'h006;
    localparam logic [9:0] RESULTS_WORD     = 10'h007;
    localparam logic [9:0] BIST_RESULT_WORD = 10'h008;

    logic        req_seen;
    logic        armed;
    logic        access_q;
    logic        ack_q;
    logic        error_q;
    logic [31:0] rsp_rdata_q;
    logic        rsp_error_q;

    logic        run_q;
    logic [31:0] base_q;
    logic [15:0] step_q;
    logic [15:0] offset_q [32];
    logic [15:0] slope_q [32];
    logic [31:0] packets_q;
    logic [31:0] errors_q;
    logic [31:0] results_q;

    logic        engine_idle;
    logic        idle;
    logic        drained;
    logic        ready_for_bist;
    logic        start;
    logic [9:0]  word;
    logic [4:0]  group;
    logic        is_id;
    logic        is_ctrl;
    logic        is_status;
    logic        is_base;
    logic        is_step;
    logic        is_counter;
    logic        is_bist_result;
    logic        is_offset;
    logic        is_slope;
    logic        is_table;
    logic        is_config;
    logic        is_mapped;
    logic        early_error;
    logic        bist_requested;
    logic        access_error;
    logic        write_enable;
    logic [31:0] read_data;

    // REQUEST CROSSING
    // The synchroniser is not reset by rst, so armed sees the real level of req
    // as soon as the core leaves reset.

    cpr_sync #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (req),
        .q   (req_seen)
    );

    // After its own reset the core performs only a request that it has seen low.
    // An older request is answered with ERROR, so that the bus never waits for it.
    always_ff @(posedge clk) begin
        if (rst) begin
            armed <= 1'b0;
        end else if (!req_seen) begin
            armed <= 1'b1;
        end
    end

    // ENGINE STATE

    assign engine_idle = !run_q && !comb_busy && !search_pending && !search_busy && !calc_busy;
    assign idle = engine_idle && !bist_busy;
    assign drained = idle && queue_empty && !pkt_active;

    // BIST busy follows bist_start in the same cycle, so the start decision leaves
    // it out. The first access cycle has already refused a CTRL write during BIST.
    assign ready_for_bist = engine_idle && queue_empty && !pkt_active;

    // ADDRESS DECODE

    assign word = req_addr[11:2];
    assign group = req_addr[6:2];

    assign is_id = (word == ID_WORD);
    assign is_ctrl = (word == CTRL_WORD);
    assign is_status = (word == STATUS_WORD);
    assign is_base = (word == BASE_WORD);
    assign is_step = (word == STEP_WORD);
    assign is_counter = (word == PACKETS_WORD) || (word == ERRORS_WORD) || (word == RESULTS_WORD);
    assign is_bist_result = (word == BIST_RESULT_WORD);
    assign is_offset = (req_addr[11:7] == 5'b00010);
    assign is_slope = (req_addr[11:7] == 5'b00011);
    assign is_table = req_addr[11];

    assign is_config = is_base || is_step || is_offset || is_slope;
    assign is_mapped = is_id || is_ctrl || is_status || is_counter || is_bist_result || is_config || is_table;

    // ACCESS SEQUENCE
    // Cycle one decides every error but the BIST drain check and starts a table
    // read. Cycle two writes, loads the response and raises ack. The drain check
    // waits for cycle two so that BIST starts in the cycle in which it is checked.

    assign start = req_seen && !ack_q && !access_q;

    always_comb begin
        early_error = 1'b0;
        if (!armed || !is_mapped) begin
            early_error = 1'b1;
        end else if (req_write) begin
            if (is_id || is_status || is_counter || is_bist_result || is_table) begin
                early_error = 1'b1;
            end
            if (is_config && !idle) begin
                early_error = 1'b1;
            end
            if (is_ctrl && (bist_busy || (req_wdata[1] && req_wdata[0]))) begin
                early_error = 1'b1;
            end
        end else if (is_table && !idle) begin
            early_error = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            access_q <= 1'b0;
            error_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            access_q <= start;
            if (start) begin
                error_q <= early_error;
            end
            if (access_q) begin
                ack_q <= 1'b1;
            end else if (!req_seen) begin
                ack_q <= 1'b0;
            end
        end
    end

    assign bist_requested = is_ctrl && req_write && req_wdata[1];
    assign access_error = error_q || (bist_requested && !ready_for_bist);
    assign write_enable = access_q && req_write && !access_error;

    assign table_rd_en = start && is_table && !req_write && !early_error;
    assign table_rd_table = req_addr[10];
    assign table_rd_addr = req_addr[9:3];

    // CONTROL

    always_ff @(posedge clk) begin
        if (rst) begin
            run_q <= 1'b0;
        end else if (write_enable && is_ctrl) begin
            run_q <= req_wdata[0];
        end
    end

    assign bist_start = write_enable && is_ctrl && req_wdata[1];

    // SEARCH SETTINGS
    // These registers change only on a write, so they sit behind their own gate.

    assign regs_active = write_enable && is_config;

    always_ff @(posedge regs_clk) begin
        if (rst) begin
            base_q <= '0;
            step_q <= '0;
            for (int g = 0; g < 32; g++) begin
                offset_q[g] <= '0;
                slope_q[g] <= '0;
            end
        end else if (write_enable) begin
            if (is_base) begin
                base_q <= req_wdata;
            end
            if (is_step) begin
                step_q <= req_wdata[15:0];
            end
            if (is_offset) begin
                offset_q[group] <= req_wdata[15:0];
            end
            if (is_slope) begin
                slope_q[group] <= req_wdata[15:0];
            end
        end
    end

    // COUNTERS

`ifdef CPR_FAST
    // The result handshake arrives late in the cycle at 800 ps, so it is
    // registered first and RESULTS counts each beat one cycle later.
    logic res_taken_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            res_taken_q <= 1'b0;
        end else begin
            res_taken_q <= res_taken;
        end
    end

`endif
`ifdef CPR_LP
    assign count_active = pkt_ok || pkt_err || res_taken;

    always_ff @(posedge count_clk) begin
`else
    always_ff @(posedge clk) begin
`endif
        if (rst) begin
            packets_q <= '0;
            errors_q <= '0;
            results_q <= '0;
        end else begin
            packets_q <= packets_q + 32'(pkt_ok);
            errors_q <= errors_q + 32'(pkt_err);
`ifdef CPR_FAST
            results_q <= results_q + 32'(res_taken_q);
`else
            results_q <= results_q + 32'(res_taken);
`endif
        end
    end

    // READ DATA

    always_comb begin
        if (is_table) begin
            read_data = req_addr[2] ? table_rd_data[63:32] : table_rd_data[31:0];
        end else if (is_offset) begin
            read_data = {16'd0, offset_q[group]};
        end else if (is_slope) begin
            read_data = {16'd0, slope_q[group]};
        end else begin
            case (word)
`ifdef CPR_REV_B
                ID_WORD:          read_data = {16'h4350, 8'd2, 8'(LANES)};
`else
                ID_WORD:          read_data = {16'h4350, 8'd1, 8'(LANES)};
`endif
                CTRL_WORD:        read_data = {31'd0, run_q};
`ifdef CPR_REV_B
                STATUS_WORD:      read_data = {peer_ready, 9'd0, res_stall, search_busy, comb_busy, bist_busy, drained, idle, run_q};
`else
                STATUS_WORD:      read_data = {peer_ready, 10'd0, search_busy, comb_busy, bist_busy, drained, idle, run_q};
`endif
                BASE_WORD:        read_data = base_q;
                STEP_WORD:        read_data = {16'd0, step_q};
                PACKETS_WORD:     read_data = packets_q;
                ERRORS_WORD:      read_data = errors_q;
                RESULTS_WORD:     read_data = results_q;
                BIST_RESULT_WORD: read_data = {15'd0, bist_result_done, 6'd0, bist_fail};
                default:          read_data = '0;
            endcase
        end
    end

    // RESPONSE
    // No reset, and loaded only in the second access cycle while ack is low, so
    // that the fabric side always samples a settled word.

    always_ff @(posedge clk) begin
        if (access_q) begin
            rsp_rdata_q <= read_data;
            rsp_error_q <= access_error;
        end
    end

    // OUTPUTS

    assign ack = ack_q;
    assign rsp_rdata = rsp_rdata_q;
    assign rsp_error = rsp_error_q;
    assign run = run_q;
    assign base = base_q;
    assign step = step_q;

    always_comb begin
        for (int g = 0; g < 32; g++) begin
            offsets[16*g +: 16] = offset_q[g];
            slopes[16*g +: 16] = slope_q[g];
        end
    end

endmodule
