// Vectoring CORDIC that turns group sums into phases and writes them four to a table word.
module cpr_cordic (
    input  logic        clk,
    input  logic        rst,
    input  logic        grp_valid,
    output logic        grp_ready,
    input  logic [34:0] grp_i,
    input  logic [34:0] grp_q,
    input  logic        start,
    input  logic [3:0]  peer,
    input  logic        table_sel,
    output logic        tw_en,
    output logic        tw_table,
    output logic [6:0]  tw_addr,
    output logic [63:0] tw_data,
    output logic        done
);

    // COMBINE CONTEXT

    logic [3:0] peer_q;
    logic       table_q;
    logic [4:0] group;                 // phases finished in this combine

    always_ff @(posedge clk) begin
        if (rst) begin
            peer_q <= '0;
            table_q <= 1'b0;
        end else if (start) begin
            peer_q <= peer;
            table_q <= table_sel;
        end
    end

    // PRE-ROTATION
    // Vectors in the left half plane are turned by half a turn as they enter

    logic               entry_valid;
    logic               entry_moves;
    logic               take;
    logic signed [26:0] x_in;
    logic signed [26:0] y_in;
    logic signed [26:0] x_entry;
    logic signed [26:0] y_entry;
    logic [15:0]        z_entry;
    logic               loop_busy;     // the odd stage hands a group back this cycle

    assign x_in = 27'(signed'(grp_i[34:10]));
    assign y_in = 27'(signed'(grp_q[34:10]));
    assign entry_moves = entry_valid && !loop_busy;
    assign grp_ready = !entry_valid || !loop_busy;
    assign take = grp_valid && grp_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= 1'b0;
        end else if (take) begin
            entry_valid <= 1'b1;
        end else if (entry_moves) begin
            entry_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            if (x_in < 0) begin
                x_entry <= -x_in;
                y_entry <= -y_in;
                z_entry <= 16'h8000;
            end else begin
                x_entry <= x_in;
                y_entry <= y_in;
                z_entry <= 16'h0000;
            end
        end
    end

    // MICRO-ROTATION LOOP
    // Two stages, even and odd micro-rotations, with a register after each. One adder a stage meets the
    // clock, and two groups in the loop at once keep two micro-rotations a cycle.

    logic               even_valid;
    logic signed [26:0] x_even;
    logic signed [26:0] y_even;
    logic [15:0]        z_even;
    logic [2:0]         step_even;     // micro-rotations 2 step and 2 step + 1
    logic [3:0]         shift_even;
    logic [15:0]        atan_even;
    logic signed [26:0] x_half;
    logic signed [26:0] y_half;
    logic [15:0]        z_half;

    logic               half_valid;
    logic signed [26:0] x_half_q;
    logic signed [26:0] y_half_q;
    logic [15:0]        z_half_q;
    logic [2:0]         step_half;
    logic [3:0]         shift_odd;
    logic [15:0]        atan_odd;
    logic signed [26:0] x_next;
    logic signed [26:0] y_next;
    logic [15:0]        z_next;
    logic               last_step;

    logic               back_valid;
    logic signed [26:0] x_back;
    logic signed [26:0] y_back;
    logic [15:0]        z_back;
    logic [2:0]         step_back;

    assign loop_busy = back_valid;

    always_comb begin
        if (back_valid) begin
            even_valid = 1'b1;
            x_even = x_back;
            y_even = y_back;
            z_even = z_back;
            step_even = step_back;
        end else begin
            even_valid = entry_valid;
            x_even = x_entry;
            y_even = y_entry;
            z_even = z_entry;
            step_even = 3'd0;
        end
    end

    assign shift_even = {step_even, 1'b0};
    assign shift_odd = {step_half, 1'b1};
    assign last_step = (step_half == 3'd6);

    // atan(2^-i) in units of 2^-16 turn, rounded
    always_comb begin
        case (step_even)
            3'd0: atan_even = 16'd8192;
            3'd1: atan_even = 16'd2555;
            3'd2: atan_even = 16'd651;
            3'd3: atan_even = 16'd163;
            3'd4: atan_even = 16'd41;
            3'd5: atan_even = 16'd10;
            default: atan_even = 16'd3;
        endcase
    end

    always_comb begin
        case (step_half)
            3'd0: atan_odd = 16'd4836;
            3'd1: atan_odd = 16'd1297;
            3'd2: atan_odd = 16'd326;
            3'd3: atan_odd = 16'd81;
            3'd4: atan_odd = 16'd20;
            3'd5: atan_odd = 16'd5;
            default: atan_odd = 16'd1;
        endcase
    end

    always_comb begin
        if (!y_even[26]) begin
            x_half = x_even + (y_even >>> shift_even);
            y_half = y_even - (x_even >>> shift_even);
            z_half = z_even + atan_even;
        end else begin
            x_half = x_even - (y_even >>> shift_even);
            y_half = y_even + (x_even >>> shift_even);
            z_half = z_even - atan_even;
        end
    end

    always_comb begin
        if (!y_half_q[26]) begin
            x_next = x_half_q + (y_half_q >>> shift_odd);
            y_next = y_half_q - (x_half_q >>> shift_odd);
            z_next = z_half_q + atan_odd;
        end else begin
            x_next = x_half_q - (y_half_q >>> shift_odd);
            y_next = y_half_q + (x_half_q >>> shift_odd);
            z_next = z_half_q - atan_odd;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            half_valid <= 1'b0;
            back_valid <= 1'b0;
        end else begin
            half_valid <= even_valid;
            back_valid <= half_valid && !last_step;
        end
    end

    always_ff @(posedge clk) begin
        if (even_valid) begin
            x_half_q <= x_half;
            y_half_q <= y_half;
            z_half_q <= z_half;
            step_half <= step_even;
        end
        if (half_valid && !last_step) begin
            x_back <= x_next;
            y_back <= y_next;
            z_back <= z_next;
            step_back <= step_half + 3'd1;
        end
    end

    // PACKING AND TABLE WRITE

    logic        phase_done;
    logic [47:0] packed_phases;        // phases 0 to 2 of the current word

    assign phase_done = half_valid && last_step;

    always_ff @(posedge clk) begin
        if (rst) begin
            group <= '0;
        end else if (start) begin
            group <= '0;
        end else if (phase_done) begin
            group <= group + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_done) begin
            packed_phases <= {z_next, packed_phases[47:16]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            tw_en <= 1'b0;
            done <= 1'b0;
            tw_table <= 1'b0;
            tw_addr <= '0;
        end else begin
            tw_en <= phase_done && (group[1:0] == 2'd3);
            done <= phase_done && (group == 5'd31);
            if (phase_done && (group[1:0] == 2'd3)) begin
                tw_table <= table_q;
                tw_addr <= {peer_q, group[4:2]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase_done && (group[1:0] == 2'd3)) begin
            tw_data <= {z_next, packed_phases};
        end
    end

    // CHECKS
    // The checks wait for the first reset, since a simulation may start from any state.
    // Nothing but the checks reads the flags and the count below, so synthesis removes them.
    logic       reset_seen = 1'b0;
    logic       combine_open;          // started and its done not yet seen
    logic [5:0] groups_left;           // groups the combine has still to hand over

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            combine_open <= 1'b0;
            groups_left <= '0;
        end else if (start) begin
            combine_open <= 1'b1;
            groups_left <= 6'd32 - 6'(take);
        end else begin
            if (done) begin
                combine_open <= 1'b0;
            end
            if (take) begin
                groups_left <= groups_left - 6'd1;
            end
        end
    end

    start_between_combines: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !start || !combine_open);
    groups_per_combine: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !grp_valid || start || (groups_left != 6'd0));
    group_clear_at_start: assert property (@(posedge clk) disable iff (rst !== 1'b0) !reset_seen || !start || (group == 5'd0));

endmodule
