`timescale 1ps / 1fs

// Drives a cone cut from a routed netlist with the inputs recorded from the RTL, on an ideal clock.
module lane_toggle_tb;

    parameter int WIDTH = 1;

    logic             clk = 1'b0;
    logic [WIDTH-1:0] boundary;
    real              delay_ps [WIDTH];

    cut_cone dut (
        .clk      (clk),
        .boundary (boundary)
    );

    string stimulus_path;
    string delay_path;
    string dump_path;
    int    stimulus;
    int    delays;
    int    cycles;
    bit    ideal;
    real   half_period_ps;

    // SETUP
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("delays=%s", delay_path) ||
            !$value$plusargs("dump=%s", dump_path)) begin
            $fatal(1, "give +stimulus=FILE +delays=FILE +dump=FILE");
        end
        if (!$value$plusargs("period_ps=%f", half_period_ps)) $fatal(1, "give +period_ps=PERIOD");
        half_period_ps = half_period_ps / 2.0;
        ideal = $test$plusargs("ideal");
        delays = $fopen(delay_path, "r");
        if (delays == 0) $fatal(1, "cannot read %s", delay_path);
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
            if ($fscanf(delays, "%f", delay_ps[bit_index]) != 1) $fatal(1, "%s holds fewer than %0d delays", delay_path, WIDTH);
            if (ideal) delay_ps[bit_index] = 0.0;
        end
        $fclose(delays);
        $dumpfile(dump_path);
        $dumpvars(1, dut);
    end

    // CYCLES
    // Every input bit follows its clock edge by the clock-to-output delay of the register that drives it.
    // With +ideal they change with the edge, after the cut's registers have sampled.
    initial begin
        longint     edge_ps;
        logic [WIDTH-1:0] value;
        #1;
        stimulus = $fopen(stimulus_path, "r");
        if (stimulus == 0) $fatal(1, "cannot read %s", stimulus_path);
        cycles = 0;
        while ($fscanf(stimulus, "%d %b", edge_ps, value) == 2) begin
            if (edge_ps < $realtime) $fatal(1, "edge at %0d ps comes before %0t", edge_ps, $realtime);
            #(edge_ps - $realtime);
            clk = 1'b1;
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                if (delay_ps[bit_index] == 0.0) boundary[bit_index] <= value[bit_index];
                else boundary[bit_index] <= #(delay_ps[bit_index]) value[bit_index];
            end
            #(half_period_ps);
            clk = 1'b0;
            cycles++;
        end
        #(half_period_ps);
        $display("LANE cycles %0d end_ps %0d", cycles, longint'($realtime));
        $finish;
    end

endmodule
