`timescale 1ns / 1ps

// A second top beside the bench. It writes what reaches the reduction's first tree stage, and that stage, after every edge of its clock.
module tree_input_probe;

    localparam int LANES = 20;
    localparam int GROUPS = (LANES + 3) / 4;

    string path;
    int    file;

    initial begin
        if (!$value$plusargs("tree_inputs=%s", path)) begin
            $fatal(1, "no +tree_inputs=FILE given");
        end
        file = $fopen(path, "w");
        if (file == 0) begin
            $fatal(1, "cannot write %s", path);
        end
        $fwrite(file, "# reduction tree, stage 1\n");
        $fwrite(file, "time_ps");
        for (int lane = 0; lane < LANES; lane++) $fwrite(file, " cost%0d", lane);
        $fwrite(file, " costs_valid last_batch done_delay reset_stage rst_n test_mode");
        for (int group = 0; group < GROUPS; group++) $fwrite(file, " group_cost%0d", group);
        for (int group = 0; group < GROUPS; group++) $fwrite(file, " group_lane%0d", group);
        $fwrite(file, " group_valid\n");
    end

    // SAMPLES
    always @(posedge cpr_tb.dut.u_search.u_reduce.clk) begin
        #0.1;
        $fwrite(file, "%0d", longint'($realtime * 1000.0));
        for (int lane = 0; lane < LANES; lane++) begin
            $fwrite(file, " %h", cpr_tb.dut.u_search.lane_costs[28*lane +: 28]);
        end
        $fwrite(file, " %b %b %h %b %b %b", cpr_tb.dut.u_search.costs_valid, cpr_tb.dut.u_search.batch_last,
                cpr_tb.dut.u_search.done_delay, cpr_tb.dut.u_reset_sync.stage2_q, cpr_tb.dut.rst_n,
                cpr_tb.dut.test_mode);
        for (int group = 0; group < GROUPS; group++) begin
            $fwrite(file, " %h", cpr_tb.dut.u_search.u_reduce.group_cost[group]);
        end
        for (int group = 0; group < GROUPS; group++) begin
            $fwrite(file, " %h", cpr_tb.dut.u_search.u_reduce.group_lane[group]);
        end
        $fwrite(file, " %b\n", cpr_tb.dut.u_search.u_reduce.group_valid);
    end

    final begin
        $fclose(file);
    end

endmodule
