`timescale 1ns / 1ps

module reset_known_tb;

    localparam real CLK_PERIOD = 0.889;
    localparam real HCLK_PERIOD = 2.0;
    localparam int RESET_CLK_CYCLES = 24;      // interface minimum for either reset
    localparam int RESET_HCLK_CYCLES = 12;
    localparam int WATCH_CLK_CYCLES = 400;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;

    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(HCLK_PERIOD / 2) hclk = ~hclk;

    wire s_est_tready;
    wire m_res_tvalid;
    wire s_ahb_hreadyout;
    wire s_ahb_hresp;

    // DESIGN UNDER TEST

    // Every handshake input is idle and known. Data, sizes, addresses and scan
    // inputs stay unknown, so that none of them can settle a control output.
    cpr_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .hclk            (hclk),
        .hresetn         (hresetn),
        .s_est_tvalid    (1'b0),
        .s_est_tready    (s_est_tready),
        .s_est_tdata     ('x),
        .s_est_tuser     ('x),
        .s_est_tlast     (1'bx),
        .m_res_tvalid    (m_res_tvalid),
        .m_res_tready    (1'b1),
        .m_res_tdata     (),
        .s_ahb_hsel      (1'b0),
        .s_ahb_haddr     ('x),
        .s_ahb_htrans    (2'b00),
        .s_ahb_hwrite    (1'bx),
        .s_ahb_hsize     ('x),
        .s_ahb_hwdata    ('x),
        .s_ahb_hready    (1'b1),
        .s_ahb_hreadyout (s_ahb_hreadyout),
        .s_ahb_hrdata    (),
        .s_ahb_hresp     (s_ahb_hresp),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         ('x),
        .scan_out        ()
    );

    // RESETS

    // Both resets are held for their minimum length from an unknown start and
    // released on falling edges, rst_n last.
    initial begin
        fork
            begin
                repeat (RESET_HCLK_CYCLES) @(posedge hclk);
                @(negedge hclk);
                hresetn = 1'b1;
            end
            begin
                repeat (RESET_CLK_CYCLES) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
        join
    end

    // WATCH

    logic [3:0] controls;
    assign controls = {s_est_tready, m_res_tvalid, s_ahb_hreadyout, s_ahb_hresp};

    int unknown_samples = 0;
    int samples = 0;
    realtime first_unknown = -1;
    logic [3:0] first_value;

    task automatic sample();
        samples++;
        if ($isunknown(controls)) begin
            unknown_samples++;
            if (first_unknown < 0) begin
                first_unknown = $realtime;
                first_value = controls;
            end
        end
    endtask

    initial begin
        wait (rst_n && hresetn);
        fork
            forever @(negedge clk) sample();
            forever @(negedge hclk) sample();
        join_none
        repeat (WATCH_CLK_CYCLES) @(posedge clk);
        disable fork;

        if (unknown_samples != 0) begin
            $display("first unknown at %0.3f ns: s_est_tready %b, m_res_tvalid %b, s_ahb_hreadyout %b, s_ahb_hresp %b",
                     first_unknown, first_value[3], first_value[2], first_value[1], first_value[0]);
            $display("FAIL reset-x: %0d of %0d samples after reset hold an unknown control output",
                     unknown_samples, samples);
            $fatal(1);
        end
        $display("PASS reset-x: 4 control outputs known in %0d samples over %0d clk cycles after reset",
                 samples, WATCH_CLK_CYCLES);
        $finish;
    end

endmodule
