`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 8192;
    localparam int TAIL = 128;                  // cycles checked beyond the longest chain
    localparam real PERIOD = 10.0;

    logic        clk = 1'b0;
    logic        hclk = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    // DESIGN UNDER TEST

    // Functional inputs rest at 0 and the resets are released, since a scan
    // flop takes SI alone while scan_en is high.
    cpr_top dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .hclk            (hclk),
        .hresetn         (1'b1),
        .s_est_tvalid    (1'b0),
        .s_est_tready    (),
        .s_est_tdata     (64'd0),
        .s_est_tuser     (5'd0),
        .s_est_tlast     (1'b0),
        .m_res_tvalid    (),
        .m_res_tready    (1'b0),
        .m_res_tdata     (),
        .s_ahb_hsel      (1'b0),
        .s_ahb_haddr     (12'd0),
        .s_ahb_htrans    (2'd0),
        .s_ahb_hwrite    (1'b0),
        .s_ahb_hsize     (3'd0),
        .s_ahb_hwdata    (32'd0),
        .s_ahb_hready    (1'b1),
        .s_ahb_hreadyout (),
        .s_ahb_hrdata    (),
        .s_ahb_hresp     (),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // CHAIN LENGTHS

    int length [CHAINS];
    int longest;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
                $display("FAIL scan: no length given for chain %0d", chain);
                $fatal(1);
            end
            if (length[chain] < 1 || length[chain] + TAIL > MAX_LENGTH) begin
                $display("FAIL scan: chain %0d has an unusable length %0d", chain, length[chain]);
                $fatal(1);
            end
            if (length[chain] > longest) longest = length[chain];
        end
    end

    // SHIFT

    // Both clocks run together, as the tester drives them in shift. Every
    // stage inverts, so the bit applied at cycle k leaves the chain after the
    // edge of cycle k + length - 1, inverted when the length is odd.
    bit pattern [CHAINS][MAX_LENGTH];
    int errors [CHAINS];
    int checked [CHAINS];
    logic expected;
    int first_error [CHAINS];

    initial begin
        bit [31:0] state;
        state = 32'h5ca9_0001;
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain] = 0;
            checked[chain] = 0;
            first_error[chain] = -1;
            for (int bit_index = 0; bit_index < MAX_LENGTH; bit_index++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain][bit_index] = state[0];
            end
        end

        for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(PERIOD / 2);
            clk = 1'b1;
            hclk = 1'b1;
            #(PERIOD / 2);
            clk = 1'b0;
            hclk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int entered;
                entered = cycle - length[chain] + 1;
                if (entered < 0 || entered >= TAIL) continue;
                expected = pattern[chain][entered] ^ length[chain][0];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    errors[chain]++;
                    if (first_error[chain] < 0) first_error[chain] = cycle;
                end
            end
        end

        // VERDICT

        begin
            int failed;
            int total;
            failed = 0;
            total = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                total += length[chain];
                if (errors[chain] != 0 || checked[chain] != TAIL) begin
                    failed++;
                    $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                             chain, length[chain], errors[chain], checked[chain], first_error[chain]);
                end else begin
                    $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], checked[chain]);
                end
            end
            if (failed != 0) begin
                $display("FAIL scan: %0d of %0d chains broken (%0d flops)", failed, CHAINS, total);
                $fatal(1);
            end
            $display("PASS scan: %0d chains, %0d flops, %0d cycles shifted", CHAINS, total, longest + TAIL);
            $finish;
        end
    end

endmodule
