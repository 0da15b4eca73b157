// Top level of the Gyrolite-MBA culprit attribution engine.
module gyrolite_mba
    import gyrolite_pkg::*;
(
    input  logic                         core_clk,
    input  logic                         rst_n,

    input  logic [PORTS-1:0]             tap_valid,
    input  logic [PORTS*DESC_BITS-1:0]   tap_desc,
    output logic [PORTS-1:0]             flag_valid,
    output logic [PORTS-1:0]             flag_culprit,
    output logic [PORTS*7-1:0]           flag_share,

    input  logic                         cfg_valid,
    output logic                         cfg_ready,
    input  logic [63:0]                  cfg_data,
    output logic                         rpt_valid,
    input  logic                         rpt_ready,
    output logic [63:0]                  rpt_data,
    output logic                         rpt_last,

    input  logic [3:0]                   scan_clk,
    input  logic                         test_mode,
    input  logic                         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [SCAN_CHAINS_TOP-1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [SCAN_CHAINS_TOP-1:0]   scan_out,

    input  logic                         tck,
    input  logic                         tms,
    input  logic                         tdi,
    output logic                         tdo,
    input  logic                         trst_n
);

    localparam int COLUMNS = PORTS / 2;
    localparam int GROUPS = 4;

    // CLOCKS
    // Group g clocks slices 2g and 2g+1. Group 0 also clocks the top.
    logic              shift_mode;
    logic [GROUPS-1:0] group_clk;
    logic              clk;
    logic              tap_clk;

    assign shift_mode = test_mode & scan_en;

    clock_mux u_clock_mux_0 (
        .clk_0  (core_clk),
        .clk_1  (scan_clk[0]),
        .select (shift_mode),
        .clk    (group_clk[0])
    );

    clock_mux u_clock_mux_1 (
        .clk_0  (core_clk),
        .clk_1  (scan_clk[1]),
        .select (shift_mode),
        .clk    (group_clk[1])
    );

    clock_mux u_clock_mux_2 (
        .clk_0  (core_clk),
        .clk_1  (scan_clk[2]),
        .select (shift_mode),
        .clk    (group_clk[2])
    );

    clock_mux u_clock_mux_3 (
        .clk_0  (core_clk),
        .clk_1  (scan_clk[3]),
        .select (shift_mode),
        .clk    (group_clk[3])
    );

    clock_mux u_clock_mux_tap (
        .clk_0  (tck),
        .clk_1  (scan_clk[0]),
        .select (shift_mode),
        .clk    (tap_clk)
    );

    assign clk = group_clk[0];

    // RESETS
    // core_rst_n falls with rst_n and rises on the second edge after it. The top
    // uses it as a synchronous reset, and each slice gets it through a flop of its own.
    // flag_rst_n clears the flag edge registers and releases one cycle after the core.
    // report_rst_n releases two cycles after the core. It clears the merge and the
    // slices' bits of STATUS and gates the west outputs. A slice is reset two edges
    // after the core, so its outputs still carry state from before the reset at the
    // third edge, and every register that samples them must be cleared until then,
    // whatever the pulse width and whether or not the clock runs. The extra stages also
    // keep synthesis from merging these resets into the core tree.
    logic             core_rst_n;
    logic             flag_rst_n;
    logic             report_rst_n;
    logic [PORTS-1:0] slice_rst_n_q;

    reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_rst_n)
    );

    reset_sync #(
        .STAGES (3)
    ) u_reset_sync_flag (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (flag_rst_n)
    );

    reset_sync #(
        .STAGES (4)
    ) u_reset_sync_report (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (report_rst_n)
    );

    always_ff @(posedge clk) begin
        slice_rst_n_q <= {PORTS{core_rst_n}};
    end

    // SLICE SIGNALS
    logic [PORTS-1:0]                   slice_desc_valid;
    logic [PORTS*DESC_BITS-1:0]         slice_desc_data;
    logic [31:0]                        slice_time;
    logic [3:0]                         tb_shift_q;
    logic                               tb_enable_q;
    logic [PORTS-1:0]                   reg_valid;
    logic                               reg_write;
    logic [2:0]                         reg_queue;
    logic [6:0]                         reg_wdata;
    logic [PORTS*7-1:0]                 reg_rdata;
    logic [PORTS-1:0]                   res_flag_valid;
    logic [PORTS-1:0]                   res_flag_culprit;
    logic [PORTS*7-1:0]                 res_flag_share;
    logic [PORTS-1:0]                   res_rec_valid;
    logic [PORTS*SLICE_RECORD_BITS-1:0] res_rec_data;
    logic [PORTS-1:0]                   res_overrun;
    logic [PORTS-1:0]                   res_clearing;
    logic                               bist_select;
    logic                               bist_valid;
    logic                               bist_write;
    logic [6:0]                         bist_addr;
    logic                               bist_data;
    logic                               bist_compare;
    logic                               bist_clear;
    logic [PORTS*8-1:0]                 bist_fail;

    // TIMEBASE AND DESCRIPTORS
    logic        engine_enable;
    logic [3:0]  period_shift;
    logic        time_load;
    logic [31:0] time_value;
    logic [31:0] now;

    timebase u_timebase (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .load       (time_load),
        .load_value (time_value),
        .now        (now)
    );

    descriptor_fanout u_descriptor_fanout (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .tap_valid     (tap_valid),
        .tap_desc      (tap_desc),
        .now           (now),
        .engine_enable (engine_enable),
        .desc_valid    (slice_desc_valid),
        .desc_data     (slice_desc_data),
        .desc_time     (slice_time)
    );

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            tb_shift_q <= 4'd9;
            tb_enable_q <= 1'b0;
        end else begin
            tb_shift_q <= period_shift;
            tb_enable_q <= engine_enable;
        end
    end

    // FLAG EDGE REGISTERS (CYCLE 12)
    // Slice outputs come straight to these flops with no spine stage between. The
    // flops are cleared asynchronously, so the flags fall with rst_n without a clock
    // edge and the ports need no gate after the flops to meet the 65% output budget.
    // In test mode the clear is held off, so the gated input drops in-flight flags at
    // the first edge of a reset instead.
    logic                 flag_clear_n;
    logic [PORTS*9-1:0]   flag_next;

    assign flag_clear_n = flag_rst_n | test_mode;
    assign flag_next = {res_flag_share, res_flag_culprit, res_flag_valid} & {(PORTS * 9){flag_rst_n}};

    async_clear_flop #(
        .WIDTH (PORTS * 9)
    ) u_flag_edge (
        .clk     (clk),
        .clear_n (flag_clear_n),
        .d       (flag_next),
        .scan_in ('0),
        .scan_en (scan_en),
        .q       ({flag_share, flag_culprit, flag_valid})
    );

    // CONFIGURATION
    logic             reply_valid;
    logic [63:0]      reply_data;
    logic             reply_taken;
    logic [PORTS-1:0] record_drop;
    logic             bist_active;
    logic             bist_claim;

    config_decoder u_config_decoder (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .port_rst_n     (report_rst_n),
        .cfg_valid      (cfg_valid),
        .cfg_ready      (cfg_ready),
        .cfg_data       (cfg_data),
        .reply_valid    (reply_valid),
        .reply_data     (reply_data),
        .reply_taken    (reply_taken),
        .engine_enable  (engine_enable),
        .period_shift   (period_shift),
        .time_load      (time_load),
        .time_value     (time_value),
        .now            (now),
        .slice_clearing (res_clearing),
        .slice_overrun  (res_overrun),
        .record_drop    (record_drop),
        .bist_active    (bist_active),
        .bist_claim     (bist_claim),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_queue      (reg_queue),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata)
    );

    // RECORD MERGE
    // Columns are chained from the east end (column 3) to the serializer in the west.
    logic [COLUMNS:0]       chain_valid;
    logic [RECORD_BITS-1:0] chain_data [COLUMNS+1];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]             chain_busy [COLUMNS+1]; // the serializer needs no count
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */
    logic [COLUMNS:0]       chain_take; // nothing lies east of column 3
    /* verilator lint_on UNUSEDSIGNAL */

    assign chain_valid[COLUMNS] = 1'b0;
    assign chain_data[COLUMNS] = '0;
    assign chain_busy[COLUMNS] = '0;

    for (genvar k = 0; k < COLUMNS; k++) begin : g_column
        merge_column #(
            .COLUMN (k)
        ) u_merge_column (
            .clk            (clk),
            .rst_n          (report_rst_n),
            .slice_valid    (res_rec_valid[2*k +: 2]),
            .slice_data     (res_rec_data[2*k*SLICE_RECORD_BITS +: 2*SLICE_RECORD_BITS]),
            .upstream_valid (chain_valid[k+1]),
            .upstream_data  (chain_data[k+1]),
            .upstream_busy  (chain_busy[k+1]),
            .upstream_take  (chain_take[k+1]),
            .out_valid      (chain_valid[k]),
            .out_data       (chain_data[k]),
            .out_busy       (chain_busy[k]),
            .out_take       (chain_take[k]),
            .drop           (record_drop[2*k +: 2])
        );
    end

    report_serializer u_report_serializer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .port_rst_n   (report_rst_n),
        .reply_valid  (reply_valid),
        .reply_data   (reply_data),
        .reply_taken  (reply_taken),
        .record_valid (chain_valid[0]),
        .record_data  (chain_data[0]),
        .record_take  (chain_take[0]),
        .rpt_valid    (rpt_valid),
        .rpt_ready    (rpt_ready),
        .rpt_data     (rpt_data),
        .rpt_last     (rpt_last)
    );

    // MEMORY BIST
    logic tap_bist_select;
    logic tap_bist_run;
    logic bist_select_sync;
    logic bist_run_sync;
    logic bist_done;

    sync_2ff #(
        .WIDTH (2)
    ) u_bist_sync (
        .clk (clk),
        .d   ({tap_bist_run, tap_bist_select}),
        .q   ({bist_run_sync, bist_select_sync})
    );

    bist_sequencer u_bist_sequencer (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .select        (bist_select_sync),
        .run           (bist_run_sync),
        .engine_enable (engine_enable),
        .active        (bist_active),
        .claim         (bist_claim),
        .done          (bist_done),
        .bist_select   (bist_select),
        .bist_valid    (bist_valid),
        .bist_write    (bist_write),
        .bist_addr     (bist_addr),
        .bist_data     (bist_data),
        .bist_compare  (bist_compare),
        .bist_clear    (bist_clear)
    );

    jtag_tap u_jtag_tap (
        .tck         (tap_clk),
        .trst_n      (trst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .bist_select (tap_bist_select),
        .bist_run    (tap_bist_run),
        .bist_done   (bist_done),
        .bist_active (bist_active),
        .bist_fail   (bist_fail)
    );

    // SCAN
    // The top's own chains are stitched at scan insertion, so their ends are open here.
    assign scan_out[SCAN_CHAINS_OWN-1:0] = '0;

    // PORT SLICES
    port_slice u_slice_0 (
        .clk              (group_clk[0]),
        .rst_n            (slice_rst_n_q[0]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .desc_valid       (slice_desc_valid[0]),
        .desc_data        (slice_desc_data[0*DESC_BITS +: DESC_BITS]),
        .tb_time          (slice_time),
        .tb_shift         (tb_shift_q),
        .tb_enable        (tb_enable_q),
        .reg_valid        (reg_valid[0]),
        .reg_write        (reg_write),
        .reg_queue        (reg_queue),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata[0*7 +: 7]),
        .res_flag_valid   (res_flag_valid[0]),
        .res_flag_culprit (res_flag_culprit[0]),
        .res_flag_share   (res_flag_share[0*7 +: 7]),
        .res_rec_valid    (res_rec_valid[0]),
        .res_rec_data     (res_rec_data[0*SLICE_RECORD_BITS +: SLICE_RECORD_BITS]),
        .res_overrun      (res_overrun[0]),
        .res_clearing     (res_clearing[0]),
        .bist_select      (bist_select),
        .bist_valid       (bist_valid),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[0*8 +: 8]),
        .scan_in          (scan_in[SCAN_CHAINS_OWN + 0*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
        .scan_out         (scan_out[SCAN_CHAINS_OWN + 0*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
    );

    port_slice u_slice_1 (
        .clk              (group_clk[0]),
        .rst_n            (slice_rst_n_q[1]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .desc_valid       (slice_desc_valid[1]),
        .desc_data        (slice_desc_data[1*DESC_BITS +: DESC_BITS]),
        .tb_time          (slice_time),
        .tb_shift         (tb_shift_q),
        .tb_enable        (tb_enable_q),
        .reg_valid        (reg_valid[1]),
        .reg_write        (reg_write),
        .reg_queue        (reg_queue),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata[1*7 +: 7]),
        .res_flag_valid   (res_flag_valid[1]),
        .res_flag_culprit (res_flag_culprit[1]),
        .res_flag_share   (res_flag_share[1*7 +: 7]),
        .res_rec_valid    (res_rec_valid[1]),
        .res_rec_data     (res_rec_data[1*SLICE_RECORD_BITS +: SLICE_RECORD_BITS]),
        .res_overrun      (res_overrun[1]),
        .res_clearing     (res_clearing[1]),
        .bist_select      (bist_select),
        .bist_valid       (bist_valid),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[1*8 +: 8]),
        .scan_in          (scan_in[SCAN_CHAINS_OWN + 1*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
        .scan_out         (scan_out[SCAN_CHAINS_OWN + 1*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
    );

    port_slice u_slice_2 (
        .clk              (group_clk[1]),
        .rst_n            (slice_rst_n_q[2]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .desc_valid       (slice_desc_valid[2]),
        .desc_data        (slice_desc_data[2*DESC_BITS +: DESC_BITS]),
        .tb_time          (slice_time),
        .tb_shift         (tb_shift_q),
        .tb_enable        (tb_enable_q),
        .reg_valid        (reg_valid[2]),
        .reg_write        (reg_write),
        .reg_queue        (reg_queue),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata[2*7 +: 7]),
        .res_flag_valid   (res_flag_valid[2]),
        .res_flag_culprit (res_flag_culprit[2]),
        .res_flag_share   (res_flag_share[2*7 +: 7]),
        .res_rec_valid    (res_rec_valid[2]),
        .res_rec_data     (res_rec_data[2*SLICE_RECORD_BITS +: SLICE_RECORD_BITS]),
        .res_overrun      (res_overrun[2]),
        .res_clearing     (res_clearing[2]),
        .bist_select      (bist_select),
        .bist_valid       (bist_valid),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[2*8 +: 8]),
        .scan_in          (scan_in[SCAN_CHAINS_OWN + 2*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
        .scan_out         (scan_out[SCAN_CHAINS_OWN + 2*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
    );

    port_slice u_slice_3 (
        .clk              (group_clk[1]),
        .rst_n            (slice_rst_n_q[3]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .desc_valid       (slice_desc_valid[3]),
        .desc_data        (slice_desc_data[3*DESC_BITS +: DESC_BITS]),
        .tb_time          (slice_time),
        .tb_shift         (tb_shift_q),
        .tb_enable        (tb_enable_q),
        .reg_valid        (reg_valid[3]),
        .reg_write        (reg_write),
        .reg_queue        (reg_queue),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata[3*7 +: 7]),
        .res_flag_valid   (res_flag_valid[3]),
        .res_flag_culprit (res_flag_culprit[3]),
        .res_flag_share   (res_flag_share[3*7 +: 7]),
        .res_rec_valid    (res_rec_valid[3]),
        .res_rec_data     (res_rec_data[3*SLICE_RECORD_BITS +: SLICE_RECORD_BITS]),
        .res_overrun      (res_overrun[3]),
        .res_clearing     (res_clearing[3]),
        .bist_select      (bist_select),
        .bist_valid       (bist_valid),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[3*8 +: 8]),
        .scan_in          (scan_in[SCAN_CHAINS_OWN + 3*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
        .scan_out         (scan_out[SCAN_CHAINS_OWN + 3*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
    );

    port_slice u_slice_4 (
        .clk              (group_clk[2]),
        .rst_n            (slice_rst_n_q[4]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .desc_valid       (slice_desc_valid[4]),
        .desc_data        (slice_desc_data[4*DESC_BITS +: DESC_BITS]),
        .tb_time          (slice_time),
        .tb_shift         (tb_shift_q),
        .tb_enable        (tb_enable_q),
        .reg_valid        (reg_valid[4]),
        .reg_write        (reg_write),
        .reg_queue        (reg_queue),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata[4*7 +: 7]),
        .res_flag_valid   (res_flag_valid[4]),
        .res_flag_culprit (res_flag_culprit[4]),
        .res_flag_share   (res_flag_share[4*7 +: 7]),
        .res_rec_valid    (res_rec_valid[4]),
        .res_rec_data     (res_rec_data[4*SLICE_RECORD_BITS +: SLICE_RECORD_BITS]),
        .res_overrun      (res_overrun[4]),
        .res_clearing     (res_clearing[4]),
        .bist_select      (bist_select),
        .bist_valid       (bist_valid),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[4*8 +: 8]),
        .scan_in          (scan_in[SCAN_CHAINS_OWN + 4*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
        .scan_out         (scan_out[SCAN_CHAINS_OWN + 4*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
    );

    port_slice u_slice_5 (
        .clk              (group_clk[2]),
        .rst_n            (slice_rst_n_q[5]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .desc_valid       (slice_desc_valid[5]),
        .desc_data        (slice_desc_data[5*DESC_BITS +: DESC_BITS]),
        .tb_time          (slice_time),
        .tb_shift         (tb_shift_q),
        .tb_enable        (tb_enable_q),
        .reg_valid        (reg_valid[5]),
        .reg_write        (reg_write),
        .reg_queue        (reg_queue),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata[5*7 +: 7]),
        .res_flag_valid   (res_flag_valid[5]),
        .res_flag_culprit (res_flag_culprit[5]),
        .res_flag_share   (res_flag_share[5*7 +: 7]),
        .res_rec_valid    (res_rec_valid[5]),
        .res_rec_data     (res_rec_data[5*SLICE_RECORD_BITS +: SLICE_RECORD_BITS]),
        .res_overrun      (res_overrun[5]),
        .res_clearing     (res_clearing[5]),
        .bist_select      (bist_select),
        .bist_valid       (bist_valid),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[5*8 +: 8]),
        .scan_in          (scan_in[SCAN_CHAINS_OWN + 5*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
        .scan_out         (scan_out[SCAN_CHAINS_OWN + 5*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
    );

    port_slice u_slice_6 (
        .clk              (group_clk[3]),
        .rst_n            (slice_rst_n_q[6]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .desc_valid       (slice_desc_valid[6]),
        .desc_data        (slice_desc_data[6*DESC_BITS +: DESC_BITS]),
        .tb_time          (slice_time),
        .tb_shift         (tb_shift_q),
        .tb_enable        (tb_enable_q),
        .reg_valid        (reg_valid[6]),
        .reg_write        (reg_write),
        .reg_queue        (reg_queue),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata[6*7 +: 7]),
        .res_flag_valid   (res_flag_valid[6]),
        .res_flag_culprit (res_flag_culprit[6]),
        .res_flag_share   (res_flag_share[6*7 +: 7]),
        .res_rec_valid    (res_rec_valid[6]),
        .res_rec_data     (res_rec_data[6*SLICE_RECORD_BITS +: SLICE_RECORD_BITS]),
        .res_overrun      (res_overrun[6]),
        .res_clearing     (res_clearing[6]),
        .bist_select      (bist_select),
        .bist_valid       (bist_valid),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[6*8 +: 8]),
        .scan_in          (scan_in[SCAN_CHAINS_OWN + 6*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
        .scan_out         (scan_out[SCAN_CHAINS_OWN + 6*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
    );

    port_slice u_slice_7 (
        .clk              (group_clk[3]),
        .rst_n            (slice_rst_n_q[7]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .desc_valid       (slice_desc_valid[7]),
        .desc_data        (slice_desc_data[7*DESC_BITS +: DESC_BITS]),
        .tb_time          (slice_time),
        .tb_shift         (tb_shift_q),
        .tb_enable        (tb_enable_q),
        .reg_valid        (reg_valid[7]),
        .reg_write        (reg_write),
        .reg_queue        (reg_queue),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata[7*7 +: 7]),
        .res_flag_valid   (res_flag_valid[7]),
        .res_flag_culprit (res_flag_culprit[7]),
        .res_flag_share   (res_flag_share[7*7 +: 7]),
        .res_rec_valid    (res_rec_valid[7]),
        .res_rec_data     (res_rec_data[7*SLICE_RECORD_BITS +: SLICE_RECORD_BITS]),
        .res_overrun      (res_overrun[7]),
        .res_clearing     (res_clearing[7]),
        .bist_select      (bist_select),
        .bist_valid       (bist_valid),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_compare     (bist_compare),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail[7*8 +: 8]),
        .scan_in          (scan_in[SCAN_CHAINS_OWN + 7*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE]),
        .scan_out         (scan_out[SCAN_CHAINS_OWN + 7*SCAN_CHAINS_SLICE +: SCAN_CHAINS_SLICE])
    );

endmodule
