`timescale 1ns / 1ps

module shift_sim_tb #(
    parameter bit SLICE = 1'b0
);

    import gyrolite_pkg::*;

    localparam int CHAINS = SLICE ? SCAN_CHAINS_SLICE : SCAN_CHAINS_TOP;
    localparam int GROUPS = 4;
    localparam int HISTORY = 1024;              // shifts kept for each chain
    localparam real SHIFT_PERIOD = 4.0;
    localparam real GROUP_STEP = 1.0;
    localparam real TOGGLE_STEP = 0.5;

    // CHAIN TABLE
    // One word a chain, from the netlist trace: group in bits 31:24, inversion in 23:16,
    // length in 15:0.
    logic [31:0] chain_table [CHAINS];

    // PINS
    logic [GROUPS-1:0] scan_clk = '0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;
    logic              test_mode = 1'b1;
    logic              scan_en = 1'b1;

    // FUNCTIONAL INPUTS
    // Every functional input takes its own bits of this word, which changes at random
    // through the shift. It is written as 32-bit words, since Verilator's tracing stops
    // with an internal error (V3Localize) on a wide vector written in a loop.
    localparam int NOISE_WORDS = 32;
    logic [31:0]               noise_words [NOISE_WORDS];
    logic [32*NOISE_WORDS-1:0] noise;

    for (genvar word = 0; word < NOISE_WORDS; word++) begin : noise_bits
        assign noise[32*word +: 32] = noise_words[word];
    end

    initial begin
        foreach (noise_words[word]) begin
            noise_words[word] = '0;
        end
        #(TOGGLE_STEP / 2);
        forever begin
            foreach (noise_words[word]) begin
                noise_words[word] = $urandom;
            end
            #(TOGGLE_STEP);
        end
    end

    // TOP LEVEL
    if (!SLICE) begin : top_level
        gyrolite_mba dut (
            .core_clk     (noise[0]),
            .rst_n        (1'b1),                  // the tester holds it high in shift
            .tap_valid    (noise[15:8]),
            .tap_desc     (noise[16 +: PORTS*DESC_BITS]),
            .flag_valid   (),
            .flag_culprit (),
            .flag_share   (),
            .cfg_valid    (noise[2]),
            .cfg_ready    (),
            .cfg_data     (noise[800 +: 64]),
            .rpt_valid    (),
            .rpt_ready    (noise[3]),
            .rpt_data     (),
            .rpt_last     (),
            .scan_clk     (scan_clk),
            .test_mode    (test_mode),
            .scan_en      (scan_en),
            .scan_in      (scan_in),
            .scan_out     (scan_out),
            .tck          (noise[4]),
            .tms          (noise[5]),
            .tdi          (noise[6]),
            .tdo          (),
            .trst_n       (noise[7])
        );
    end

    // PORT SLICE
    // The slice alone is one stagger group on scan_clk[0].
    if (SLICE) begin : slice_level
        port_slice dut (
            .clk              (scan_clk[0]),
            .rst_n            (noise[0]),
            .test_mode        (test_mode),
            .scan_en          (scan_en),
            .desc_valid       (noise[1]),
            .desc_data        (noise[100 +: DESC_BITS]),
            .tb_time          (noise[200 +: 32]),
            .tb_shift         (noise[240 +: 4]),
            .tb_enable        (noise[2]),
            .reg_valid        (noise[3]),
            .reg_write        (noise[4]),
            .reg_queue        (noise[250 +: 3]),
            .reg_wdata        (noise[260 +: 7]),
            .reg_rdata        (),
            .res_flag_valid   (),
            .res_flag_culprit (),
            .res_flag_share   (),
            .res_rec_valid    (),
            .res_rec_data     (),
            .res_overrun      (),
            .res_clearing     (),
            .bist_select      (noise[5]),
            .bist_valid       (noise[6]),
            .bist_write       (noise[7]),
            .bist_addr        (noise[270 +: 7]),
            .bist_data        (noise[8]),
            .bist_compare     (noise[9]),
            .bist_clear       (noise[10]),
            .bist_fail        (),
            .scan_in          (scan_in),
            .scan_out         (scan_out)
        );
    end

    // SHIFT CLOCKS
    // Group g rises at g ns in each 4 ns period, from the second period on.
    for (genvar group = 0; group < GROUPS; group++) begin : clocks
        initial begin
            #(SHIFT_PERIOD + GROUP_STEP * group);
            forever begin
                scan_clk[group] = 1'b1;
                #(SHIFT_PERIOD / 2);
                scan_clk[group] = 1'b0;
                #(SHIFT_PERIOD / 2);
            end
        end
    end

    // SHIFT AND COMPARE
    // At each falling edge of its clock a chain's output is compared and its next input
    // bit is set. The bit set at edge n leaves the chain at edge n + length.
    bit     history [CHAINS][HISTORY];
    int     step [GROUPS];
    int     wrong [CHAINS];
    int     first_wrong [CHAINS];
    longint checked = 0;

    task automatic shift_group(input int group);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            bit expected;
            if (int'(chain_table[chain][31:24]) != group) begin
                continue;
            end
            length = int'(chain_table[chain][15:0]);
            if (step[group] >= length) begin
                expected = history[chain][(step[group] - length) % HISTORY] ^ chain_table[chain][16];
                checked++;
                if (scan_out[chain] !== expected) begin
                    if (wrong[chain] == 0) begin
                        first_wrong[chain] = step[group];
                    end
                    wrong[chain]++;
                end
            end
            history[chain][step[group] % HISTORY] = 1'($urandom);
            scan_in[chain] = history[chain][step[group] % HISTORY];
        end
        step[group]++;
    endtask

    bit loaded = 1'b0;

    for (genvar group = 0; group < GROUPS; group++) begin : shifters
        initial begin
            wait (loaded);
            shift_group(group);
            forever begin
                @(negedge scan_clk[group]);
                shift_group(group);
            end
        end
    end

    // RUN
    int    shifts;
    string table_file;
    string saif_file;

    initial begin
        int bad_chains;
        longint bad_bits;
        if (!$value$plusargs("table=%s", table_file) || !$value$plusargs("shifts=%d", shifts)) begin
            $fatal(1, "shift_sim_tb needs +table=FILE and +shifts=N");
        end
        $readmemh(table_file, chain_table);
        loaded = 1'b1;

        // The flops start at random values, so the chains hold random data from the first
        // shift on, and the activity is recorded over the whole run.
        if ($value$plusargs("saif=%s", saif_file)) begin
            $dumpfile(saif_file);
            $dumpvars(0, shift_sim_tb);
        end

        wait (step[GROUPS-1] == shifts);
        bad_chains = 0;
        bad_bits = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (wrong[chain] > 0) begin
                $display("WRONG scan_out[%0d]: %0d bits, the first at shift %0d (length %0d, group %0d)", chain,
                         wrong[chain], first_wrong[chain], chain_table[chain][15:0], chain_table[chain][31:24]);
                bad_chains++;
                bad_bits += wrong[chain];
            end
        end
        $display("SHIFTSIM %0d shifts, %0d bits checked, %0d wrong in %0d chains", shifts, checked, bad_bits,
                 bad_chains);
        $finish;
    end

endmodule
