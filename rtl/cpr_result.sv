// Result beat of a search, its two-place queue and the result stream master.
module cpr_result (
    input  logic        clk,
`ifdef CPR_LP
    input  logic        queue_clk,          // gated by queue_active
    output logic        queue_active,
`endif
    input  logic        rst,
    input  logic [31:0] base,
    input  logic [15:0] step,

    input  logic        best_valid,
    input  logic [9:0]  best_h,
    input  logic [27:0] best_cost,
    input  logic [3:0]  best_peer,

    input  logic        reserve,
    output logic        can_reserve,
    output logic        queue_empty,
    output logic        calc_busy,

    output logic        m_res_tvalid,
    input  logic        m_res_tready,
    output logic [63:0] m_res_tdata,
`ifdef CPR_REV_B
    output logic        res_stall,          // result beat held back at the last edge
`endif
    output logic        res_taken
);

    // RESERVATION
    // A place is reserved when a search starts and freed when its beat is taken.
    logic [1:0] reserved;

    assign can_reserve = reserved < 2'd2;

    always_ff @(posedge clk) begin
        if (rst) begin
            reserved <= '0;
        end else if (reserve && !res_taken) begin
            reserved <= reserved + 2'd1;
        end else if (res_taken && !reserve) begin
            reserved <= reserved - 2'd1;
        end
    end

    // RANGE, STAGE 1
    // h * STEP is split at bit 5 of h into two short products.
    logic        scale_valid;
    logic [20:0] scale_low;
    logic [20:0] scale_high;
    logic [15:0] scale_quality;
    logic [9:0]  scale_h;
    logic [3:0]  scale_peer;

    always_ff @(posedge clk) begin
        if (rst) begin
            scale_valid <= 1'b0;
        end else begin
            scale_valid <= best_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (best_valid) begin
            scale_low <= best_h[4:0] * step;
            scale_high <= best_h[9:5] * step;
            scale_quality <= best_cost[27:12];
            scale_h <= best_h;
            scale_peer <= best_peer;
        end
    end

    // RANGE, STAGE 2
    logic        format_valid;
    logic [63:0] format_beat;

    always_ff @(posedge clk) begin
        if (rst) begin
            format_valid <= 1'b0;
        end else begin
            format_valid <= scale_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (scale_valid) begin
            format_beat[31:0] <= base + {11'b0, scale_low} + {6'b0, scale_high, 5'b0};
            format_beat[47:32] <= scale_quality;
            format_beat[51:48] <= scale_peer;
            format_beat[61:52] <= scale_h;
            format_beat[63:62] <= 2'b0;
        end
    end

    // QUEUE
    // The output register is the head, and a spare register takes a beat that finds it full.
    logic        out_valid;
    logic [63:0] out_beat;
    logic        spare_valid;
    logic [63:0] spare_beat;

`ifdef CPR_LP
    assign queue_active = format_valid || res_taken;

    always_ff @(posedge queue_clk) begin
`else
    always_ff @(posedge clk) begin
`endif
        if (rst) begin
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            out_beat <= '0;
        end else if (res_taken) begin
            out_valid <= spare_valid || format_valid;
            spare_valid <= spare_valid && format_valid;
            if (spare_valid) begin
                out_beat <= spare_beat;
            end else if (format_valid) begin
                out_beat <= format_beat;
            end
        end else if (!out_valid) begin
            out_valid <= format_valid;
            if (format_valid) begin
                out_beat <= format_beat;
            end
        end else if (format_valid) begin
            spare_valid <= 1'b1;
        end
    end

`ifdef CPR_LP
    always_ff @(posedge queue_clk) begin
`else
    always_ff @(posedge clk) begin
`endif
        if (format_valid && out_valid && (spare_valid || !res_taken)) begin
            spare_beat <= format_beat;
        end
    end

    assign queue_empty = !out_valid && !spare_valid;
    assign calc_busy = scale_valid || format_valid;

    // STREAM
    assign m_res_tvalid = out_valid && !rst;
    assign m_res_tdata = out_beat;
    assign res_taken = m_res_tvalid && m_res_tready;

`ifdef CPR_REV_B
    // STALL FLAG
    // No reset of its own: m_res_tvalid is low in reset, so the first edge of a
    // reset clears it.
    always_ff @(posedge clk) begin
        res_stall <= m_res_tvalid && !m_res_tready;
    end
`endif

    // CHECKS
    // The checks wait for the first reset, since a simulation may start from any state.
    // The flag is read as sampled, so the edge that first sees the reset is not checked.
    // Nothing but the checks reads it, so synthesis removes it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !reserve || can_reserve);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !(format_valid && out_valid && spare_valid && !res_taken));

    // A beat that finds the queue empty is on the stream three cycles after the running best,
    // which with the seven cycles from the last broadcast in the search gives the ten-cycle bound.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !$past(reset_seen && best_valid && queue_empty, 3) || m_res_tvalid);

endmodule
