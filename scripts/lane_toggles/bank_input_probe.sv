`timescale 1ns / 1ps

// A second top beside the bench. It writes the registers that feed the banks' address and write-data pins, and each bank's macro inputs, after every edge of the clock.
module bank_input_probe;

    localparam int BANKS = 8;

    string path;
    int    file;

    logic        bank_ce    [BANKS];
    logic        bank_we    [BANKS];
    logic [7:0]  bank_addr  [BANKS];
    logic [63:0] bank_wdata [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_tap
        assign bank_ce[bank] = cpr_tb.dut.g_bank[bank].u_bank.ram_ce;
        assign bank_we[bank] = cpr_tb.dut.g_bank[bank].u_bank.ram_we;
        assign bank_addr[bank] = cpr_tb.dut.g_bank[bank].u_bank.ram_addr;
        assign bank_wdata[bank] = cpr_tb.dut.g_bank[bank].u_bank.ram_wdata;
    end

    initial begin
        if (!$value$plusargs("bank_inputs=%s", path)) begin
            $fatal(1, "no +bank_inputs=FILE given");
        end
        file = $fopen(path, "w");
        if (file == 0) begin
            $fatal(1, "cannot write %s", path);
        end
        $fwrite(file, "# bank macro inputs\n");
        $fwrite(file, "time_ps entry_data0 entry_data1 entry_user0 entry_user1 entry_last0 entry_last1 count");
        $fwrite(file, " read_entry write_entry ready_q bist_hold in_packet beat packet_peer packet_dir discard");
        $fwrite(file, " combine_peer read_lost comb_peer_q rd_req read_word comb_busy_q combining_q seq_peer_q");
        $fwrite(file, " bist_running bist_issuing bist_bank_ce bist_we bist_addr write_bit reset_stage rst_n test_mode");
        $fwrite(file, " flag_f flag_r seq_target table_state0 table_state1 write_table run_q");
        for (int bank = 0; bank < BANKS; bank++) $fwrite(file, " ram_ce%0d", bank);
        for (int bank = 0; bank < BANKS; bank++) $fwrite(file, " ram_we%0d", bank);
        for (int bank = 0; bank < BANKS; bank++) $fwrite(file, " ram_addr%0d", bank);
        for (int bank = 0; bank < BANKS; bank++) $fwrite(file, " ram_wdata%0d", bank);
        $fwrite(file, "\n");
    end

    // SAMPLES
    // The macros take their inputs at the next edge, so each line holds what they see then.
    always @(posedge cpr_tb.dut.clk) begin
        #0.1;
        $fwrite(file, "%0d %h %h %h %h %b %b %h", longint'($realtime * 1000.0),
                cpr_tb.dut.u_writer.entry_data[0], cpr_tb.dut.u_writer.entry_data[1],
                cpr_tb.dut.u_writer.entry_user[0], cpr_tb.dut.u_writer.entry_user[1],
                cpr_tb.dut.u_writer.entry_last[0], cpr_tb.dut.u_writer.entry_last[1], cpr_tb.dut.u_writer.count);
        $fwrite(file, " %b %b %b %b %b %h %h %b %b", cpr_tb.dut.u_writer.read_entry, cpr_tb.dut.u_writer.write_entry,
                cpr_tb.dut.u_writer.ready_q, cpr_tb.dut.u_writer.bist_hold, cpr_tb.dut.u_writer.in_packet,
                cpr_tb.dut.u_writer.beat, cpr_tb.dut.u_writer.packet_peer, cpr_tb.dut.u_writer.packet_dir,
                cpr_tb.dut.u_writer.discard);
        $fwrite(file, " %h %h %h %b %h %b %b %h", cpr_tb.dut.u_writer.combine_peer, cpr_tb.dut.u_writer.read_lost,
                cpr_tb.dut.u_comb.peer_q, cpr_tb.dut.u_comb.rd_req, cpr_tb.dut.u_comb.read_word,
                cpr_tb.dut.u_comb.busy, cpr_tb.dut.u_seq.combining_q, cpr_tb.dut.u_seq.comb_peer_q);
        $fwrite(file, " %b %b %b %b %h %b %b %b %b", cpr_tb.dut.u_mbist.running, cpr_tb.dut.u_mbist.issuing,
                cpr_tb.dut.u_mbist.bist_bank_ce, cpr_tb.dut.u_mbist.bist_we, cpr_tb.dut.u_mbist.bist_addr,
                cpr_tb.dut.u_mbist.write_bit, cpr_tb.dut.u_reset_sync.stage2_q, cpr_tb.dut.rst_n,
                cpr_tb.dut.test_mode);
        $fwrite(file, " %h %h %h %h %h %b %b", cpr_tb.dut.u_writer.flag_f, cpr_tb.dut.u_writer.flag_r,
                cpr_tb.dut.u_seq.target_q, 2'(cpr_tb.dut.u_seq.table_state_q[0]), 2'(cpr_tb.dut.u_seq.table_state_q[1]),
                cpr_tb.dut.u_seq.write_table_q, cpr_tb.dut.u_regs.run_q);
        for (int bank = 0; bank < BANKS; bank++) $fwrite(file, " %b", bank_ce[bank]);
        for (int bank = 0; bank < BANKS; bank++) $fwrite(file, " %b", bank_we[bank]);
        for (int bank = 0; bank < BANKS; bank++) $fwrite(file, " %h", bank_addr[bank]);
        for (int bank = 0; bank < BANKS; bank++) $fwrite(file, " %h", bank_wdata[bank]);
        $fwrite(file, "\n");
    end

    final begin
        $fclose(file);
    end

endmodule
