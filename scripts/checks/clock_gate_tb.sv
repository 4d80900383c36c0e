`timescale 1ns / 1ps

module clock_gate_tb;

    localparam int RESET_SETTLE_CYCLES = 4;     // two synchroniser edges and the gate latch
    localparam int BIST_LIMIT = 2700;           // clk cycles from the BIST start to its end
    localparam int BIST_SLACK = 16;
    localparam int ABORT_HCLK_CYCLES = 16;      // a write cut off by hresetn can still land

    localparam logic [11:0] ADDR_CTRL   = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_BASE   = 12'h00C;
    localparam logic [11:0] ADDR_STEP   = 12'h010;
    localparam logic [11:0] ADDR_BIST   = 12'h020;

    // The bench runs the scenario given by +test and ends the run. Everything
    // below only watches the ports and the four gated clocks, and each unit's
    // idle state is taken from the ports alone, never from a gate's enable.
    cpr_tb bench ();

    wire clk = bench.dut.clk;
    wire hclk = bench.dut.hclk;
    wire rst_n = bench.dut.rst_n;
    wire hresetn = bench.dut.hresetn;

    // ENGINE STATE SEEN AT THE PORTS

    function automatic bit is_config(input logic [11:0] address);
        return address == ADDR_BASE || address == ADDR_STEP || address[11:8] == 4'h1;
    endfunction

    function automatic bit is_table(input logic [11:0] address);
        return address[11];
    endfunction

    int config_writes = 0;                      // from address phase to end
    int table_reads = 0;
    int regs_hold = 0;                          // hclk cycles left after an aborted config write
    bit ctrl_write = 0;
    bit quiet_before_ctrl = 0;
    bit ctrl_since_status = 0;
    bit ctrl_since_bist_read = 0;

    // The engine is quiet from its reset, and from an IDLE read of STATUS,
    // until the next CTRL write, because nothing else can start a combine or
    // a search. A CTRL write that clears RUN or is refused leaves it as it
    // was.
    bit engine_quiet = 0;

    // BIST may run from a CTRL write until BIST_RESULT reads done, STATUS
    // reads IDLE, or the interface bound has passed.
    bit bist_running = 0;
    longint clk_cycle = 0;
    longint bist_from = 0;

    // Every gate is open while the core is in reset. The core reset begins
    // and ends two clk edges after rst_n, so the window is held a little
    // longer than rst_n itself.
    int reset_settle = RESET_SETTLE_CYCLES;
    bit in_reset = 1;

    always @(posedge clk) begin
        clk_cycle++;
        if (rst_n !== 1'b1) begin
            reset_settle = RESET_SETTLE_CYCLES;
        end else if (reset_settle > 0) begin
            reset_settle--;
        end
        in_reset = reset_settle > 0;
        if (in_reset) begin
            engine_quiet = !ctrl_write;
            quiet_before_ctrl = 1;
            bist_running = 0;
        end else if (bist_running && clk_cycle > bist_from + BIST_LIMIT + BIST_SLACK) begin
            bist_running = 0;
        end
    end

    // REGISTER TRANSFERS

    bit data_phase = 0;
    logic [11:0] data_address;
    logic data_write;

    task automatic transfer_start(input logic [11:0] address, input logic write);
        if (write && is_config(address)) config_writes++;
        if (!write && is_table(address)) table_reads++;
        if (write && address == ADDR_CTRL) begin
            ctrl_write = 1;
            quiet_before_ctrl = engine_quiet;
            engine_quiet = 0;
            ctrl_since_status = 1;
            ctrl_since_bist_read = 1;
        end
        if (!write && address == ADDR_STATUS) ctrl_since_status = 0;
        if (!write && address == ADDR_BIST) ctrl_since_bist_read = 0;
    endtask

    task automatic transfer_end(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                                input logic [31:0] rdata, input logic error);
        if (write && is_config(address)) config_writes--;
        if (!write && is_table(address)) table_reads--;
        if (write && address == ADDR_CTRL) begin
            ctrl_write = 0;
            if (error || !wdata[0]) engine_quiet = quiet_before_ctrl;
            if (!error && wdata[1]) begin
                bist_running = 1;
                bist_from = clk_cycle;
            end
        end
        if (!write && address == ADDR_STATUS && !error && rdata[1] && !ctrl_since_status) begin
            engine_quiet = 1;
            bist_running = 0;
        end
        if (!write && address == ADDR_BIST && !error && rdata[16] && !ctrl_since_bist_read) bist_running = 0;
    endtask

    // The dut's outputs change by nonblocking assignment, so this block sees
    // the values that the rising edge samples.
    always @(posedge hclk) begin
        if (regs_hold > 0) regs_hold--;
        if (hresetn !== 1'b1) begin
            if (data_phase) begin
                if (data_write && is_config(data_address)) begin
                    config_writes--;
                    regs_hold = ABORT_HCLK_CYCLES;
                end
                if (!data_write && is_table(data_address)) table_reads--;
                if (data_write && data_address == ADDR_CTRL) begin
                    ctrl_write = 0;
                    bist_running = 1;
                    bist_from = clk_cycle;
                end
            end
            data_phase = 0;
        end else if (bench.dut.s_ahb_hready === 1'b1) begin
            if (data_phase) begin
                transfer_end(data_address, data_write, bench.dut.s_ahb_hwdata, bench.dut.s_ahb_hrdata,
                             bench.dut.s_ahb_hresp);
                data_phase = 0;
            end
            if (bench.dut.s_ahb_hsel === 1'b1 && bench.dut.s_ahb_htrans[1] === 1'b1) begin
                data_address = bench.dut.s_ahb_haddr;
                data_write = bench.dut.s_ahb_hwrite;
                data_phase = 1;
                transfer_start(data_address, data_write);
            end
        end
    end

    // UNITS IDLE

    bit regs_idle;
    bit comb_idle;
    bit lanes_idle;
    bit bist_idle;

    assign regs_idle = !in_reset && config_writes == 0 && regs_hold == 0;
    assign comb_idle = !in_reset && engine_quiet;
    assign lanes_idle = !in_reset && engine_quiet && table_reads == 0;
    assign bist_idle = !in_reset && !ctrl_write && !bist_running;

    // EDGE COUNTS

    // Per gate: edges out of reset, edges while idle, idle clk cycles.
    longint edges [4] = '{default: 0};
    longint idle_edges [4] = '{default: 0};
    longint idle_cycles [4] = '{default: 0};
    realtime first_idle_edge [4] = '{default: -1.0};
    string names [4] = '{"regs_clk", "comb_clk", "lanes_clk", "bist_clk"};

    function automatic void gated_edge(input int gate, input bit idle);
        if (in_reset) return;
        edges[gate]++;
        if (idle) begin
            idle_edges[gate]++;
            if (first_idle_edge[gate] < 0) first_idle_edge[gate] = $realtime;
        end
    endfunction

    always @(posedge bench.dut.regs_clk) gated_edge(0, regs_idle);
    always @(posedge bench.dut.comb_clk) gated_edge(1, comb_idle);
    always @(posedge bench.dut.lanes_clk) gated_edge(2, lanes_idle);
    always @(posedge bench.dut.bist_clk) gated_edge(3, bist_idle);

    always @(negedge clk) begin
        if (regs_idle) idle_cycles[0]++;
        if (comb_idle) idle_cycles[1]++;
        if (lanes_idle) idle_cycles[2]++;
        if (bist_idle) idle_cycles[3]++;
    end

    final begin
        for (int gate = 0; gate < 4; gate++)
            $display("GATE %s %0d %0d %0d %0.3f", names[gate], edges[gate], idle_edges[gate], idle_cycles[gate],
                     first_idle_edge[gate]);
    end

endmodule
