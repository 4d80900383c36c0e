`timescale 1ns / 1ps

// A second top beside the bench. It writes what reaches one search lane, and its cost, after every edge of its clock.
module lane_input_probe;

`ifndef LANE_INDEX
`define LANE_INDEX 7
`endif

    string path;
    int    file;

    initial begin
        if (!$value$plusargs("lane_inputs=%s", path)) begin
            $fatal(1, "no +lane_inputs=FILE given");
        end
        file = $fopen(path, "w");
        if (file == 0) begin
            $fatal(1, "cannot write %s", path);
        end
        $fwrite(file, "# lane %0d\n", `LANE_INDEX);
        $fwrite(file, "time_ps psi slope first_group reset_stage rst_n test_mode cost\n");
    end

    // SAMPLES
    // The reset synchroniser's last stage and the two ports feed the lane's reset through the bypass gate.
    always @(posedge cpr_tb.dut.u_search.g_lane[`LANE_INDEX].u_lane.clk) begin
        #0.1;
        $fwrite(file, "%0d %h %h %b %b %b %b %h\n", longint'($realtime * 1000.0),
                cpr_tb.dut.u_search.g_lane[`LANE_INDEX].u_lane.psi,
                cpr_tb.dut.u_search.g_lane[`LANE_INDEX].u_lane.slope,
                cpr_tb.dut.u_search.g_lane[`LANE_INDEX].u_lane.first_group,
                cpr_tb.dut.u_reset_sync.stage2_q,
                cpr_tb.dut.rst_n,
                cpr_tb.dut.test_mode,
                cpr_tb.dut.u_search.g_lane[`LANE_INDEX].u_lane.cost);
    end

    final begin
        $fclose(file);
    end

endmodule
