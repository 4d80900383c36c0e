// March C- memory test of the estimate banks and the two phase tables, run on all macros at once.
module cpr_mbist (
    input  logic         clk,
    input  logic         rst,
    input  logic         start,
    output logic         busy,
    output logic         done,
    output logic [9:0]   fail,
    output logic         result_done,
    output logic         bist_mode,
    output logic         bist_bank_ce,
    output logic         bist_table_ce,
    output logic         bist_we,
    output logic [7:0]   bist_addr,
    output logic [63:0]  bist_wdata,
    input  logic [511:0] bank_rdata,
    input  logic [127:0] table_rdata,
    output logic         bist_active
);

    // MARCH SEQUENCE
    // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
    // The tables take part only at addresses below 128, so each runs the same march over its own depth.

    logic       running;
    logic       issuing;
    logic       finishing;
    logic [2:0] element;
    logic [7:0] index;                 // position within the element, counted upward
    logic       second_op;             // the write of a read-write pair
    logic       pair_element;
    logic       element_down;
    logic       step_read;
    logic       write_one;
    logic       expect_one;
    logic       address_done;
    logic [7:0] address;

    assign pair_element = (element != 3'd0) && (element != 3'd5);
    assign element_down = (element == 3'd3) || (element == 3'd4);
    assign step_read = pair_element ? !second_op : (element == 3'd5);
    assign write_one = (element == 3'd1) || (element == 3'd3);
    assign expect_one = (element == 3'd2) || (element == 3'd4);
    assign address_done = !pair_element || second_op;
    assign address = element_down ? ~index : index;

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            issuing <= 1'b0;
            finishing <= 1'b0;
            element <= '0;
            index <= '0;
            second_op <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            issuing <= 1'b1;
            finishing <= 1'b0;
            element <= '0;
            index <= '0;
            second_op <= 1'b0;
        end else begin
            finishing <= running && !issuing && bist_bank_ce;
            if (finishing) begin
                running <= 1'b0;
            end
            if (issuing) begin
                second_op <= !address_done;
                if (address_done) begin
                    index <= index + 8'd1;
                end
                if (address_done && (index == 8'd255)) begin
                    element <= element + 3'd1;
                    issuing <= (element != 3'd5);
                end
            end
        end
    end

    assign busy = start || running;
    assign done = finishing;
    assign bist_mode = running;
    assign bist_active = start || running;

    // MACRO PORTS

    logic write_bit;
    logic read_expect;

    always_ff @(posedge clk) begin
        if (rst) begin
            bist_bank_ce <= 1'b0;
            bist_table_ce <= 1'b0;
            bist_we <= 1'b0;
            bist_addr <= '0;
            write_bit <= 1'b0;
            read_expect <= 1'b0;
        end else begin
            bist_bank_ce <= issuing;
            bist_table_ce <= issuing && !address[7];
            bist_we <= issuing && !step_read;
            bist_addr <= address;
            write_bit <= write_one;
            read_expect <= expect_one;
        end
    end

    assign bist_wdata = {64{write_bit}};

    // READ CHECK
    // Read data is compared in the cycle after the read, straight from the macro outputs.

    logic       check_bank;
    logic       check_table;
    logic       check_one;
    logic [9:0] mismatch;

    always_ff @(posedge clk) begin
        if (rst) begin
            check_bank <= 1'b0;
            check_table <= 1'b0;
            check_one <= 1'b0;
        end else begin
            check_bank <= bist_bank_ce && !bist_we;
            check_table <= bist_table_ce && !bist_we;
            check_one <= read_expect;
        end
    end

    always_comb begin
`ifdef CPR_WIDE
        // A wide bank holds the peers of two 256 x 64 banks and fails as both of them
        for (int m = 0; m < 4; m++) begin
            mismatch[2*m] = check_bank && (check_one ? !(&bank_rdata[128*m +: 128]) : (|bank_rdata[128*m +: 128]));
            mismatch[2*m+1] = mismatch[2*m];
        end
`else
        for (int m = 0; m < 8; m++) begin
            mismatch[m] = check_bank && (check_one ? !(&bank_rdata[64*m +: 64]) : (|bank_rdata[64*m +: 64]));
        end
`endif
        for (int t = 0; t < 2; t++) begin
            mismatch[8 + t] = check_table && (check_one ? !(&table_rdata[64*t +: 64]) : (|table_rdata[64*t +: 64]));
        end
    end

    always_ff @(posedge clk) begin
        if (rst || start) begin
            fail <= '0;
            result_done <= 1'b0;
        end else begin
            fail <= fail | mismatch;
            if (finishing) begin
                result_done <= 1'b1;
            end
        end
    end

endmodule
