// AHB-Lite slave that carries each register access to the core by a four-phase handshake.

module cpr_ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,

    input  logic        core_rst,     // clk domain
    output logic        req,
    output logic [11:2] req_addr,
    output logic [31:0] req_wdata,
    output logic        req_write,
    input  logic        ack,          // clk domain
    input  logic [31:0] rsp_rdata,    // clk domain, stable while ack is high
    input  logic        rsp_error     // clk domain, stable while ack is high
);

    typedef enum logic [2:0] {
        READY,
        DATA,
        REQUEST,
        RELEASE,
        ERROR_FIRST,
        ERROR_SECOND
    } state_t;

    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;

    state_t      state;
    logic        req_q;
    logic [11:2] req_addr_q;
    logic [31:0] req_wdata_q;
    logic        req_write_q;
    logic [31:0] hrdata_q;
    logic        error_q;

    logic        core_reset_seen;
    logic        ack_seen;
    logic        transfer;
    logic        word_transfer;
    logic        handshake_idle;

    // CROSSINGS FROM THE CORE

    // Neither synchroniser is reset by hresetn. After a bus reset the slave must
    // see the real acknowledge and core reset, not a cleared copy.
    cpr_sync #(.WIDTH(1)) u_core_reset_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   (core_rst),
        .q   (core_reset_seen)
    );

    cpr_sync #(.WIDTH(1)) u_ack_sync (
        .clk (hclk),
        .rst (1'b0),
        .d   (ack),
        .q   (ack_seen)
    );

    // ADDRESS PHASE

    assign transfer = hsel && hready && (htrans == NONSEQ || htrans == SEQ);
    assign word_transfer = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
    assign handshake_idle = !req_q && !ack_seen;

    // STATE MACHINE

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            state <= READY;
            req_q <= 1'b0;
        end else begin
            case (state)
                // A handshake still busy here means a bus reset shorter than its
                // minimum, so the transfer is refused rather than held.
                READY, ERROR_SECOND: begin
                    if (transfer) begin
                        if (word_transfer && !core_reset_seen && handshake_idle) begin
                            state <= DATA;
                        end else begin
                            state <= ERROR_FIRST;
                        end
                    end else begin
                        state <= READY;
                    end
                end

                DATA: begin
                    if (core_reset_seen) begin
                        state <= ERROR_FIRST;
                    end else begin
                        state <= REQUEST;
                        req_q <= 1'b1;
                    end
                end

                REQUEST: begin
                    if (core_reset_seen) begin
                        state <= ERROR_FIRST;
                        req_q <= 1'b0;
                    end else if (ack_seen) begin
                        state <= RELEASE;
                        req_q <= 1'b0;
                    end
                end

                RELEASE: begin
                    if (core_reset_seen) begin
                        state <= ERROR_FIRST;
                    end else if (!ack_seen) begin
                        state <= error_q ? ERROR_FIRST : READY;
                    end
                end

                ERROR_FIRST: begin
                    state <= ERROR_SECOND;
                end

                default: begin
                    state <= READY;
                end
            endcase
        end
    end

    // HELD REQUEST
    // No reset, and loaded only while the handshake is idle, so that a bus
    // reset never changes what the core may be sampling.

    always_ff @(posedge hclk) begin
        if (state inside {READY, ERROR_SECOND} && transfer && handshake_idle) begin
            req_addr_q <= haddr[11:2];
            req_write_q <= hwrite;
        end
        if (state == DATA && handshake_idle) begin
            req_wdata_q <= hwdata;
        end
    end

    // RESPONSE

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            hrdata_q <= '0;
            error_q <= 1'b0;
        end else if (state == REQUEST && ack_seen) begin
            hrdata_q <= rsp_rdata;
            error_q <= rsp_error;
        end
    end

    assign hreadyout = (state == READY) || (state == ERROR_SECOND);
    assign hresp = (state == ERROR_FIRST) || (state == ERROR_SECOND);
    assign hrdata = hrdata_q;

    assign req = req_q;
    assign req_addr = req_addr_q;
    assign req_wdata = req_wdata_q;
    assign req_write = req_write_q;

endmodule
