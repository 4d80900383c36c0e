// Cost of hypothesis h_0 + INDEX, summed over the 32 groups of a batch.
module cpr_lane #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [15:0] psi,          // phi_g - A_g - h_0 * K_g
    input  logic [15:0] slope,        // K_g
    input  logic        first_group,  // group 0 of a batch is on psi
    output logic [27:0] cost
);

    // GROUP 0 MARKER
    logic first_residual;
    logic first_partial;
    logic first_square;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_residual <= 1'b0;
            first_partial <= 1'b0;
            first_square <= 1'b0;
        end else begin
            first_residual <= first_group;
            first_partial <= first_residual;
            first_square <= first_partial;
        end
    end

    // RESIDUAL
    // INDEX * slope is a constant multiple, written as a sum of shifted slopes.
    logic [15:0] lane_term;
    logic [15:0] error;
    logic [11:0] residual;

    always_comb begin
        lane_term = '0;
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            if (INDEX[bit_index]) begin
                lane_term = lane_term + (slope << bit_index);
            end
        end
    end

    assign error = psi - lane_term;

    always_ff @(posedge clk) begin
        residual <= error[15:4];
    end

    // SQUARE, STAGE 1
    // The residual is split as high * 64 + low, with high signed and low unsigned.
    logic signed [5:0]  residual_high;
    logic        [5:0]  residual_low;
    logic        [10:0] high_square;
    logic signed [11:0] cross_product;
    logic        [11:0] low_square;

    assign residual_high = residual[11:6];
    assign residual_low = residual[5:0];

    always_ff @(posedge clk) begin
        high_square <= residual_high * residual_high;
        cross_product <= residual_high * $signed({1'b0, residual_low});
        low_square <= residual_low * residual_low;
    end

    // SQUARE, STAGE 2
    logic [22:0] square;

    always_ff @(posedge clk) begin
        square <= {high_square, 12'b0} + {{4{cross_product[11]}}, cross_product, 7'b0} + {11'b0, low_square};
    end

    // ACCUMULATE
    always_ff @(posedge clk) begin
        if (first_square) begin
            cost <= {5'b0, square};
        end else begin
            cost <= cost + {5'b0, square};
        end
    end

endmodule
