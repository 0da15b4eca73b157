`timescale 1ns / 1ps

module gyrolite_tb;
    import gyrolite_pkg::*;

    // CASE FILE FORMAT
    localparam int LINE_BITS = 160;
    localparam int MAX_LINES = 65536;
    localparam int TABLE_SIZE = 256;
    localparam logic [31:0] CASE_MAGIC = 32'h4759524F;

    localparam logic [3:0] OP_HEADER = 4'd1;
    localparam logic [3:0] OP_SEGMENT = 4'd2;
    localparam logic [3:0] OP_CONFIG = 4'd3;
    localparam logic [3:0] OP_START = 4'd4;
    localparam logic [3:0] OP_TABLE = 4'd5;
    localparam logic [3:0] OP_CYCLE = 4'd6;
    localparam logic [3:0] OP_RECORD = 4'd7;
    localparam logic [3:0] OP_MARK = 4'd8;
    localparam logic [3:0] OP_END = 4'd9;

    localparam int MARK_STEADY_START = 10;
    localparam int MARK_STEADY_END = 11;
    localparam int MARK_READY_LOW = 20;
    localparam int MARK_READY_RANDOM = 21;
    localparam int MARK_READY_HIGH = 22;
    localparam int MARK_READY_TOGGLE = 23;
    localparam int MARK_FAIR_START = 30;
    localparam int MARK_FAIR_END = 31;
    localparam int MARK_REPLY_FIRST = 32;
    localparam int MARK_STALL_START = 33;
    localparam int MARK_STALL_READ = 34;
    localparam int MARK_STALL_END = 35;
    localparam int MARK_STALL_CHECK = 36;
    localparam int MARK_RESET_CORE = 40;
    localparam int MARK_AFTER_RESET = 41;
    localparam int MARK_RESET_TAP = 42;
    localparam int MARK_RESET_CAPTURE = 43;
    localparam int MARK_BIST_ENABLED = 50;
    localparam int MARK_BIST_DISABLED = 51;
    localparam int MARK_OVERRUN = 60;

    // REGISTERS AND REPLIES
    localparam logic [15:0] REG_ID = 16'h0000;
    localparam logic [15:0] REG_CONTROL = 16'h0001;
    localparam logic [15:0] REG_PERIOD_SHIFT = 16'h0002;
    localparam logic [15:0] REG_TIME = 16'h0003;
    localparam logic [15:0] REG_STATUS = 16'h0004;
    localparam logic [15:0] REG_DROP_COUNT = 16'h0010;
    localparam logic [15:0] REG_THRESHOLD = 16'h0100;

    localparam logic [7:0] OP_WRITE = 8'h01;
    localparam logic [7:0] OP_READ = 8'h02;
    localparam logic [7:0] CODE_WRITE = 8'h81;
    localparam logic [7:0] CODE_READ = 8'h82;
    localparam logic [7:0] CODE_ERROR = 8'hEE;

    localparam logic [31:0] ID_VALUE = 32'h4D424131;
    localparam logic [31:0] IDCODE_VALUE = 32'h1B7A1DEB;

    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;

    // BENCH LIMITS
    localparam int FLAG_DELAY = 12;
    localparam int START_LEAD = 320;            // cycles from the TIME write to the first descriptor
    localparam int CLEAR_MIN = 128;
    localparam int CLEAR_MAX = 170;
    localparam int READY_AFTER_RESET = 8;
    localparam int CONFIG_LATE = 100;           // cycles allowed for a request issued inside traffic
    localparam int FIFO_RECORDS = 4;
    localparam int MERGE_HOLD = 6;              // one record in each merge column and two at the report port
    localparam int RELEASE_BEATS = 4;
    localparam int STALL_MIN = 100;
    localparam int STALL_READ_PORT = 7;
    localparam int MAX_ERRORS = 25;
    localparam real TCK_HALF_NS = 20.0;
    localparam real SCAN_STEP_NS = 1.0;        // stagger between groups, a quarter of the 4 ns shift period
    localparam int SHIFT_PERIODS = 600;
    localparam int MARCH_OPERATIONS = 1280;    // March C- on 128 words, one operation a cycle
    localparam int SHARE_LEAD = 500;
    localparam int SHARE_WINDOW = 4000;
    localparam int SHARE_SPREAD = 4;            // records between the busiest and the least served busy port
    localparam int PULSE_TRAFFIC = 100;
    localparam int PULSE_WATCH = 200;
    localparam real PULSE_NS = 0.1;
    localparam real STOPPED_PULSE_NS = 1.0;
    localparam real CLOCK_STOP_NS = 2.0;         // core_clk low on each side of that pulse
    localparam int TLR_RELEASE = 8;
    localparam int TLR_MARGIN = 2;              // cycles of STATUS polling granularity
    localparam logic [127:0] ESTIMATE_FIELDS = {6'h0, {23{1'b1}}, 99'h0};   // record share and estimate

    // PINS
    logic                          core_clk;
    logic                          rst_n;
    logic [PORTS-1:0]              tap_valid;
    logic [PORTS*DESC_BITS-1:0]    tap_desc;
    logic [PORTS-1:0]              flag_valid;
    logic [PORTS-1:0]              flag_culprit;
    logic [PORTS*7-1:0]            flag_share;
    logic                          cfg_valid;
    logic                          cfg_ready;
    logic [63:0]                   cfg_data;
    logic                          rpt_valid;
    logic                          rpt_ready;
    logic [63:0]                   rpt_data;
    logic                          rpt_last;
    logic [3:0]                    scan_clk;
    logic                          test_mode;
    logic                          scan_en;
    logic [SCAN_CHAINS_TOP-1:0]    scan_in;
    logic [SCAN_CHAINS_TOP-1:0]    scan_out;
    logic                          tck;
    logic                          tms;
    logic                          tdi;
    logic                          tdo;
    logic                          trst_n;

    gyrolite_mba dut (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .tap_valid    (tap_valid),
        .tap_desc     (tap_desc),
        .flag_valid   (flag_valid),
        .flag_culprit (flag_culprit),
        .flag_share   (flag_share),
        .cfg_valid    (cfg_valid),
        .cfg_ready    (cfg_ready),
        .cfg_data     (cfg_data),
        .rpt_valid    (rpt_valid),
        .rpt_ready    (rpt_ready),
        .rpt_data     (rpt_data),
        .rpt_last     (rpt_last),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .tck          (tck),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .trst_n       (trst_n)
    );

    // RUN STATE
    typedef struct {
        int unsigned due;
        int unsigned sampled;
        bit culprit;
        logic [6:0] share;
    } flag_entry_t;

    typedef struct {
        logic [63:0] request;
        logic [63:0] expected;
        bit check_data;
        bit late_check;
        int unsigned issued;
        int id;
    } config_item_t;

    typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE} ready_mode_t;

    typedef enum int {
        TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    string test_name = "";
    int unsigned seed = 0;
    real period_ns = 0.84;
    int error_count = 0;
    bit checks_on = 1'b0;

    // time and configuration as the bench follows them
    int unsigned cycle = 0;                     // rising edges of core_clk so far
    real last_edge_ns = 0.0;
    logic [31:0] now_cur = '0;                  // now of the cycle that began at the last edge
    bit now_known = 1'b0;
    bit time_load_pending = 1'b0;
    logic [31:0] time_load_value = '0;
    bit engine_on = 1'b0;                       // CONTROL.enable as last written
    int shift_cur = 9;

    // expected flags and records
    flag_entry_t flag_queue [PORTS][$];
    logic [127:0] record_queue [PORTS][$];
    int unsigned drop_tally [PORTS];
    bit no_drop [PORTS];
    int unsigned flags_checked = 0;
    int unsigned records_total = 0;
    int unsigned replies_total = 0;
    logic [63:0] reply_queue [$];

    // report stream and configuration channel
    bit in_record = 1'b0;
    logic [63:0] record_high = '0;
    bit rpt_held = 1'b0;
    int unsigned beats_taken = 0;
    logic [63:0] taken_data = '0;               // the beat taken at the last edge that took one
    bit taken_last = 1'b0;
    int unsigned reply_taken_cycle = 0;
    int unsigned reply_taken_records = 0;
    int release_beats = 0;                      // edges after a stall that must each take a beat
    logic [63:0] rpt_held_data = '0;
    bit rpt_held_last = 1'b0;
    bit reply_pending = 1'b0;
    int unsigned cfg_accepts = 0;
    int unsigned cfg_accept_cycle = 0;
    logic [31:0] cfg_accept_now = '0;
    bit enable_watch = 1'b0;
    int unsigned enable_accept_cycle = 0;
    int unsigned ready_return_cycle = 0;
    ready_mode_t ready_mode = READY_HIGH;

    config_item_t config_queue [$];
    logic [63:0] config_replies [int];
    int config_issued = 0;
    int config_done = 0;
    bit config_manual = 1'b0;
    logic [7:0] next_tag = 8'h3C;

    // what the engine drives with each descriptor
    bit drive_accept [PORTS];
    bit drive_culprit [PORTS];
    logic [6:0] drive_share [PORTS];
    logic [127:0] drive_record [PORTS];

    // generated traffic, with no case file behind it
    bit estimate_unknown = 1'b0;                // flag share and record share and estimate go unjudged
    bit dequeue_next [PORTS];
    logic [2:0] recent_queue [PORTS][4];        // recent enqueues of each port, for its dequeues
    logic [31:0] recent_flow [PORTS][4];
    logic [31:0] recent_time [PORTS][4];

    // case playback
    logic [LINE_BITS-1:0] case_lines [MAX_LINES];
    logic [DESC_BITS-1:0] descriptor_table [PORTS][TABLE_SIZE];
    int line_count = 0;
    bit segment_live = 1'b0;
    bit setup_mode = 1'b0;
    int mark_count [256];
    bit engine_hold = 1'b0;
    bit engine_abort = 1'b0;
    bit engine_parked = 1'b0;

    // figures
    bit steady_started = 1'b0;
    bit steady_on = 1'b0;
    int unsigned steady_first = 0;
    int unsigned steady_last = 0;
    real steady_start_ns = 0.0;
    real steady_end_ns = 0.0;
    int unsigned steady_flags [PORTS];
    int unsigned latency_max = 0;
    bit fair_on = 1'b0;
    int unsigned fair_count [PORTS];

    // records queued while the stream is stalled, and whether each one arrived
    bit stall_on = 1'b0;
    logic [127:0] stall_records [PORTS][$];
    bit stall_arrived [logic [127:0]];

    // test modes
    bit core_clk_stop = 1'b0;
    bit scan_dirty = 1'b0;                      // shift data in the flops until rst_n
    int unsigned reset_edges = 0;               // rising edges of core_clk since rst_n fell

    // TAP as the bench walks it
    tap_state_t tap_state = TLR;
    bit tap_shift_visible = 1'b0;
    real last_tck_ns = 0.0;
    real capture_ns = 0.0;                      // rising tck edge of the last Capture-DR

    // FAILURES AND THE END OF A RUN
    task automatic report_figures();
        real window_ns;
        real lowest;
        window_ns = steady_end_ns - steady_start_ns;
        lowest = 0.0;
        if (window_ns > 0.0) begin
            lowest = 1.0e9;
            for (int port = 0; port < PORTS; port++) begin
                real rate;
                rate = 1000.0 * real'(steady_flags[port]) / window_ns;
                if (rate < lowest) begin
                    lowest = rate;
                end
            end
        end
        $display("FIGURE port_mpps %0.2f", lowest);
        $display("FIGURE flag_latency_cycles %0d", latency_max);
        $display("FIGURE steady_start_ns %0.3f", steady_start_ns);
        $display("FIGURE steady_end_ns %0.3f", steady_end_ns);
    endtask

    task automatic finish_run();
        if (test_name == "sustained") begin
            if (steady_end_ns <= steady_start_ns) begin
                error_count++;
                $display("BENCH FAIL: the steady window was not marked");
            end
            report_figures();
        end
        $display("%s: %0d flags, %0d records and %0d replies checked", test_name, flags_checked,
                 records_total, replies_total);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
        end
        $finish;
    endtask

    task automatic fail(input string message);
        error_count++;
        $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
        if (error_count >= MAX_ERRORS) begin
            finish_run();
        end
    endtask

    // SMALL HELPERS
    function automatic logic [63:0] junk64();
        return {$urandom(), $urandom()};
    endfunction

    function automatic logic [DESC_BITS-1:0] junk_descriptor();
        return {$urandom(), $urandom(), $urandom()};
    endfunction

    function automatic bit flags_pending();
        for (int port = 0; port < PORTS; port++) begin
            if (flag_queue[port].size() != 0) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_mark(input int ident);
        while (mark_count[ident] == 0) begin
            @(negedge core_clk);
        end
    endtask

    task automatic wait_flags_out();
        int guard;
        guard = 0;
        while (flags_pending()) begin
            @(negedge core_clk);
            guard++;
            if (guard > 4 * FLAG_DELAY) begin
                fail("flags still expected long after the last dequeue");
                break;
            end
        end
    endtask

    // CLOCK AND BACKPRESSURE
    initial begin
        core_clk = 1'b0;
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            if (core_clk || !core_clk_stop) begin
                core_clk = ~core_clk;
            end
        end
    end

    // core_clk stops low and restarts on its own phase
    task automatic stop_core_clock();
        core_clk_stop = 1'b1;
        if (core_clk) begin
            @(negedge core_clk);
        end
    endtask

    task automatic start_core_clock();
        core_clk_stop = 1'b0;
        @(negedge core_clk);
    endtask

    // rpt_ready changes a sixteenth of a cycle after the other inputs, so that an output that
    // follows it within the cycle is seen
    always @(negedge core_clk) begin
        logic [66:0] outputs;
        #(period_ns / 16.0);
        outputs = {cfg_ready, rpt_valid, rpt_last, rpt_data};
        case (ready_mode)
            READY_HIGH: rpt_ready = 1'b1;
            READY_LOW: rpt_ready = 1'b0;
            READY_TOGGLE: rpt_ready = !rpt_ready;
            default: rpt_ready = 1'($urandom_range(0, 1));
        endcase
        #(period_ns / 32.0);
        if (checks_on && rst_n && !scan_dirty && {cfg_ready, rpt_valid, rpt_last, rpt_data} !== outputs) begin
            fail($sformatf("cfg_ready, rpt_valid, rpt_last and rpt_data went from %h to %h with rpt_ready at %b",
                           outputs, {cfg_ready, rpt_valid, rpt_last, rpt_data}, rpt_ready));
        end
    end

    // MONITOR
    always @(posedge core_clk) begin
        cycle = cycle + 1;
        last_edge_ns = $realtime;

        if (time_load_pending) begin
            now_cur = time_load_value;
            time_load_pending = 1'b0;
            now_known = 1'b1;
        end else begin
            now_cur = now_cur + 32'd1;
        end

        if (checks_on) begin
            check_outputs();
        end
    end

    task automatic check_outputs();
        // core reset
        if (!rst_n) begin
            scan_dirty = 1'b0;
            if (cfg_ready) fail("cfg_ready is 1 while rst_n is asserted");
            if (rpt_valid) fail("rpt_valid is 1 while rst_n is asserted");

            // In test mode the flag edge registers hold until the first edge with rst_n low.
            reset_edges++;
            if (test_mode && reset_edges == 1) begin
                check_flags();
            end else if (flag_valid != '0) begin
                fail($sformatf("flag_valid is %b while rst_n is asserted, sampled at edge %0d of the reset%s",
                               flag_valid, reset_edges, test_mode ? " in test mode" : ""));
            end
            forget_core_state();
        end else begin
            reset_edges = 0;
        end

        // After a scan shift the output registers hold shift data until the core reset,
        // so the outputs are not judged before it.
        if (scan_dirty) begin
            return;
        end

        // idle outputs
        for (int port = 0; port < PORTS; port++) begin
            if (!flag_valid[port] && (flag_culprit[port] || flag_share[7*port +: 7] != '0)) begin
                fail($sformatf("port %0d: flag_culprit %b and flag_share %0d while flag_valid is 0",
                               port, flag_culprit[port], flag_share[7*port +: 7]));
            end
        end
        if (!rpt_valid && (rpt_data != '0 || rpt_last)) begin
            fail($sformatf("rpt_data %h and rpt_last %b while rpt_valid is 0", rpt_data, rpt_last));
        end
        if (!tap_shift_visible && tdo !== 1'b0 && $realtime - last_tck_ns > 1.0) begin
            fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (%s)", tdo, tap_state.name()));
        end

        if (rst_n) begin
            check_flags();
        end
        check_config_channel();
        check_report_stream();
    endtask

    // everything the core loses in a reset
    task automatic forget_core_state();
        for (int port = 0; port < PORTS; port++) begin
            flag_queue[port].delete();
            record_queue[port].delete();
            drop_tally[port] = 0;
        end
        in_record = 1'b0;
        rpt_held = 1'b0;
        reply_pending = 1'b0;
        enable_watch = 1'b0;
        time_load_pending = 1'b0;
        now_known = 1'b0;
        engine_on = 1'b0;
    endtask

    task automatic check_flags();
        for (int port = 0; port < PORTS; port++) begin
            bit expected;
            flag_entry_t entry;
            expected = flag_queue[port].size() != 0 && flag_queue[port][0].due == cycle;
            if (flag_valid[port] && !expected) begin
                fail($sformatf("port %0d: flag_valid without an accepted dequeue %0d cycles before",
                               port, FLAG_DELAY));
            end
            if (!expected) begin
                continue;
            end
            entry = flag_queue[port].pop_front();
            if (!flag_valid[port]) begin
                fail($sformatf("port %0d: no flag %0d cycles after the dequeue sampled at edge %0d",
                               port, FLAG_DELAY, entry.sampled));
                continue;
            end
            if (flag_culprit[port] != entry.culprit || (!estimate_unknown && flag_share[7*port +: 7] != entry.share)) begin
                fail($sformatf("port %0d: dequeue sampled at edge %0d flagged culprit %b share %0d, expected culprit %b share %0d",
                               port, entry.sampled, flag_culprit[port], flag_share[7*port +: 7],
                               entry.culprit, entry.share));
            end
            flags_checked++;
            if (cycle - entry.sampled > latency_max) begin
                latency_max = cycle - entry.sampled;
            end
            if (steady_started && entry.sampled > steady_first && (steady_on || entry.sampled <= steady_last)) begin
                steady_flags[port]++;
            end
        end

        // dequeues accepted at this edge
        for (int port = 0; port < PORTS; port++) begin
            if (rst_n && tap_valid[port] && tap_desc[DESC_BITS*port] && drive_accept[port]) begin
                flag_entry_t entry;
                entry.due = cycle + FLAG_DELAY;
                entry.sampled = cycle;
                entry.culprit = drive_culprit[port];
                entry.share = drive_share[port];
                flag_queue[port].push_back(entry);
                if (drive_culprit[port]) begin
                    record_queue[port].push_back(drive_record[port]);
                end
                if (drive_culprit[port] && stall_on) begin
                    stall_records[port].push_back(drive_record[port]);
                    stall_arrived[drive_record[port]] = 1'b0;
                end
            end
        end
    endtask

    task automatic check_config_channel();
        if (reply_pending && cfg_ready) begin
            fail("cfg_ready is 1 before the previous reply was taken");
        end
        if (enable_watch && cfg_ready) begin
            ready_return_cycle = cycle;
            enable_watch = 1'b0;
        end
        if (!(cfg_valid && cfg_ready)) begin
            return;
        end
        if (!rst_n) begin
            fail("configuration beat accepted while rst_n is asserted");
        end
        cfg_accepts++;
        cfg_accept_cycle = cycle;
        cfg_accept_now = now_cur;
        reply_pending = 1'b1;
        if (cfg_data[63:56] == OP_WRITE && cfg_data[47:32] == REG_TIME && !engine_on) begin
            time_load_pending = 1'b1;
            time_load_value = cfg_data[31:0];
        end
        if (cfg_data[63:56] == OP_WRITE && cfg_data[47:32] == REG_CONTROL && cfg_data[0] && !engine_on) begin
            enable_watch = 1'b1;
            enable_accept_cycle = cycle;
        end
    endtask

    task automatic check_report_stream();
        if (rpt_held && rst_n && (!rpt_valid || rpt_data != rpt_held_data || rpt_last != rpt_held_last)) begin
            fail($sformatf("report beat %h last %b became valid %b %h last %b before it was taken",
                           rpt_held_data, rpt_held_last, rpt_valid, rpt_data, rpt_last));
        end
        rpt_held = rpt_valid && !rpt_ready;
        rpt_held_data = rpt_data;
        rpt_held_last = rpt_last;
        if (release_beats != 0 && rpt_ready) begin
            if (!rpt_valid) begin
                fail($sformatf("no beat on the port %0d edges after a stall, with records waiting",
                               RELEASE_BEATS - release_beats));
            end
            release_beats--;
        end
        if (!(rpt_valid && rpt_ready)) begin
            return;
        end
        beats_taken++;
        taken_data = rpt_data;
        taken_last = rpt_last;

        if (in_record) begin
            in_record = 1'b0;
            if (!rpt_last) begin
                fail($sformatf("second beat of a record without rpt_last: %h", rpt_data));
            end else begin
                check_record({record_high, rpt_data});
            end
        end else if (rpt_last) begin
            replies_total++;
            if (!reply_pending) begin
                fail($sformatf("reply %h without a request", rpt_data));
            end
            reply_pending = 1'b0;
            reply_taken_cycle = cycle;
            reply_taken_records = records_total;
            reply_queue.push_back(rpt_data);
        end else begin
            record_high = rpt_data;
            in_record = 1'b1;
        end
    endtask

    function automatic bit record_equal(input logic [127:0] record, input logic [127:0] expected);
        if (estimate_unknown) begin
            return (record | ESTIMATE_FIELDS) == (expected | ESTIMATE_FIELDS);
        end
        return record == expected;
    endfunction

    // a record must be the next expected one of its port, or a later one when some were dropped
    task automatic check_record(input logic [127:0] record);
        int port;
        int skipped;
        logic [127:0] first;
        port = int'(record[127:125]);
        records_total++;
        if (fair_on) begin
            fair_count[port]++;
        end
        if (record_queue[port].size() == 0) begin
            fail($sformatf("port %0d: record %h with no culprit outstanding", port, record));
            return;
        end
        first = record_queue[port][0];
        skipped = 0;
        while (record_queue[port].size() != 0 && !record_equal(record, record_queue[port][0])) begin
            void'(record_queue[port].pop_front());
            skipped++;
        end
        if (record_queue[port].size() == 0) begin
            fail($sformatf("port %0d: record %h matches no expected record, next expected %h",
                           port, record, first));
            return;
        end
        void'(record_queue[port].pop_front());
        drop_tally[port] += skipped;
        if (stall_arrived.exists(record)) begin
            stall_arrived[record] = 1'b1;
        end
        if (skipped != 0 && no_drop[port]) begin
            fail($sformatf("port %0d: %0d records missing before %h, first missing %h",
                           port, skipped, record, first));
        end
    endtask

    // CONFIGURATION DRIVER
    initial begin
        forever begin
            config_item_t item;
            logic [63:0] reply;
            int unsigned count;
            @(negedge core_clk);
            if (config_queue.size() == 0 || config_manual) begin
                continue;
            end
            item = config_queue.pop_front();
            cfg_valid = 1'b1;
            cfg_data = item.request;
            count = cfg_accepts;
            while (cfg_accepts == count) begin
                @(negedge core_clk);
            end
            if (item.late_check && cfg_accept_cycle - item.issued > CONFIG_LATE) begin
                fail($sformatf("request %h accepted %0d cycles after it was issued",
                               item.request, cfg_accept_cycle - item.issued));
            end
            cfg_valid = 1'b0;
            cfg_data = junk64();
            while (reply_queue.size() == 0) begin
                @(negedge core_clk);
            end
            reply = reply_queue.pop_front();
            check_reply(item, reply);
            config_replies[item.id] = reply;
            config_done = item.id;
        end
    end

    task automatic check_reply(input config_item_t item, input logic [63:0] reply);
        logic [63:0] expected;
        expected = item.expected;
        if (item.request[63:56] == OP_READ && item.request[47:32] == REG_TIME && now_known) begin
            expected[31:0] = cfg_accept_now;
        end
        if (reply[63:32] != expected[63:32] || (item.check_data && reply[31:0] != expected[31:0])) begin
            fail($sformatf("request %h: reply %h, expected %h", item.request, reply, expected));
        end
        if (item.request[63:56] == OP_WRITE && item.request[47:32] == REG_CONTROL && reply[63:56] == CODE_WRITE) begin
            engine_on = item.request[0];
        end
    endtask

    function automatic logic [63:0] request_beat(input logic [7:0] opcode, input logic [15:0] address,
                                                  input logic [31:0] data);
        next_tag = next_tag + 8'd29;
        return {opcode, next_tag, address, data};
    endfunction

    function automatic int config_issue(input logic [63:0] request, input logic [63:0] expected,
                                        input bit check_data, input bit late_check);
        config_item_t item;
        config_issued++;
        item.request = request;
        item.expected = expected;
        item.check_data = check_data;
        item.late_check = late_check;
        item.issued = cycle;
        item.id = config_issued;
        config_queue.push_back(item);
        return config_issued;
    endfunction

    task automatic config_wait(input int ticket, output logic [63:0] reply);
        while (config_done < ticket) begin
            @(negedge core_clk);
        end
        reply = config_replies[ticket];
        config_replies.delete(ticket);
    endtask

    task automatic config_expect(input logic [7:0] opcode, input logic [15:0] address,
                                 input logic [31:0] data, input logic [7:0] code, input logic [31:0] result);
        logic [63:0] request;
        logic [63:0] reply;
        int ticket;
        request = request_beat(opcode, address, data);
        ticket = config_issue(request, {code, request[55:32], result}, 1'b1, 1'b0);
        config_wait(ticket, reply);
    endtask

    task automatic config_read(input logic [15:0] address, output logic [31:0] value);
        logic [63:0] request;
        logic [63:0] reply;
        int ticket;
        request = request_beat(OP_READ, address, $urandom());
        ticket = config_issue(request, {CODE_READ, request[55:32], 32'h0}, 1'b0, 1'b0);
        config_wait(ticket, reply);
        value = reply[31:0];
    endtask

    task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
        config_expect(OP_WRITE, address, data, CODE_WRITE, 32'h0);
    endtask

    task automatic write_error(input logic [15:0] address, input logic [31:0] data, input int reason);
        config_expect(OP_WRITE, address, data, CODE_ERROR, 32'(reason));
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] value);
        config_expect(OP_READ, address, $urandom(), CODE_READ, value);
    endtask

    task automatic read_error(input logic [15:0] address, input int reason);
        config_expect(OP_READ, address, $urandom(), CODE_ERROR, 32'(reason));
    endtask

    // poll STATUS until it reads the value, within a number of reads
    task automatic wait_status(input logic [31:0] value, input int reads, input string what);
        logic [31:0] status;
        for (int attempt = 0; attempt < reads; attempt++) begin
            config_read(REG_STATUS, status);
            if (status == value) begin
                return;
            end
        end
        fail($sformatf("STATUS reads %h, expected %h %s", status, value, what));
    endtask

    // requests driven by hand, with config_manual set once the driver is idle
    task automatic wait_config_idle();
        while (config_queue.size() != 0 || config_done < config_issued || reply_pending) begin
            @(negedge core_clk);
        end
    endtask

    task automatic wait_accept(input int unsigned count, input int limit, input string what);
        int guard;
        guard = 0;
        while (cfg_accepts == count && guard < limit) begin
            @(negedge core_clk);
            guard++;
        end
        if (cfg_accepts == count) begin
            fail($sformatf("%s was not accepted within %0d cycles", what, limit));
        end
    endtask

    task automatic take_reply(input logic [63:0] request, output logic [63:0] reply);
        int guard;
        guard = 0;
        while (reply_queue.size() == 0 && guard < 4000) begin
            @(negedge core_clk);
            guard++;
        end
        if (reply_queue.size() == 0) begin
            fail($sformatf("no reply to request %h", request));
            reply = '0;
            return;
        end
        reply = reply_queue.pop_front();
        if (reply[63:32] != {CODE_READ, request[55:32]}) begin
            fail($sformatf("request %h: reply %h", request, reply));
        end
    endtask

    // one request outside the driver, so that the caller judges its reply
    task automatic request_by_hand(input logic [63:0] request, output logic [63:0] reply);
        int guard;
        wait_config_idle();
        config_manual = 1'b1;
        cfg_valid = 1'b1;
        cfg_data = request;
        wait_accept(cfg_accepts, 16, $sformatf("request %h", request));
        cfg_valid = 1'b0;
        cfg_data = junk64();
        guard = 0;
        while (reply_queue.size() == 0 && guard < 400) begin
            @(negedge core_clk);
            guard++;
        end
        reply = reply_queue.size() != 0 ? reply_queue.pop_front() : '0;
        config_manual = 1'b0;
    endtask

    // TAP DRIVER
    function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
        case (state)
            TLR: return mode ? TLR : RTI;
            RTI: return mode ? SELECT_DR : RTI;
            SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: return mode ? SELECT_DR : RTI;
            SELECT_IR: return mode ? TLR : CAPTURE_IR;
            CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
            default: return mode ? SELECT_DR : RTI;
        endcase
    endfunction

    // one tck period: tms and tdi change after the falling edge, tdo is sampled before the rising one
    task automatic tap_step(input bit mode, input bit data_in, output bit data_out);
        tms = mode;
        tdi = data_in;
        #(TCK_HALF_NS);
        data_out = tdo;
        if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0) begin
            fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
        end
        tck = 1'b1;
        last_tck_ns = $realtime;
        tap_state = tap_next(tap_state, mode);
        #(TCK_HALF_NS);
        tck = 1'b0;
        last_tck_ns = $realtime;
        tap_shift_visible = tap_state == SHIFT_DR || tap_state == SHIFT_IR;
    endtask

    task automatic tap_move(input bit mode);
        bit ignored;
        tap_step(mode, 1'b0, ignored);
    endtask

    task automatic tap_reset_by_tms();
        repeat (5) tap_move(1'b1);
        tap_move(1'b0);
    endtask

    task automatic tap_ir(input logic [3:0] code);
        bit ignored;
        tap_move(1'b1);
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            tap_step(bit_index == 3, code[bit_index], ignored);
        end
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    // from Run-Test/Idle to Shift-DR
    task automatic tap_enter_shift_dr();
        tap_move(1'b1);
        tap_move(1'b0);
        tap_move(1'b0);
        capture_ns = last_tck_ns - TCK_HALF_NS;
    endtask

    task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
        bit out_bit;
        data_out = '0;
        tap_enter_shift_dr();
        for (int bit_index = 0; bit_index < length; bit_index++) begin
            tap_step(bit_index == length - 1, data_in[bit_index], out_bit);
            data_out[bit_index] = out_bit;
        end
        tap_move(1'b1);
        tap_move(1'b0);
    endtask

    task automatic tap_read_idcode(input string when);
        logic [127:0] captured;
        tap_dr(32, '0, captured);
        if (captured[31:0] != IDCODE_VALUE) begin
            fail($sformatf("IDCODE reads %h %s, expected %h", captured[31:0], when, IDCODE_VALUE));
        end
    endtask

    task automatic tap_bist_ctrl(input logic [1:0] value, input logic [1:0] previous);
        logic [127:0] captured;
        tap_dr(2, 128'(value), captured);
        if (captured[1:0] != previous) begin
            fail($sformatf("BIST_CTRL captured %b, expected %b", captured[1:0], previous));
        end
    endtask

    // done, fail and active, with every macro fail bit expected 0
    task automatic tap_bist_status(input logic [2:0] expected, output logic [66:0] status);
        logic [127:0] captured;
        tap_dr(67, '0, captured);
        status = captured[66:0];
        if (status[2:0] != expected || status[66:3] != '0) begin
            fail($sformatf("BIST_STATUS fail bits %h, active %b, fail %b, done %b, expected active %b fail %b done %b",
                           status[66:3], status[2], status[1], status[0], expected[2], expected[1], expected[0]));
        end
    endtask

    task automatic tap_check_bypass(input logic [3:0] code);
        logic [127:0] pattern;
        logic [127:0] captured;
        tap_ir(code);
        pattern = 128'h15C;
        tap_dr(9, pattern, captured);
        if (captured[8:0] != {pattern[7:0], 1'b0}) begin
            fail($sformatf("instruction %b: bypass shifted out %b for %b", code, captured[8:0], pattern[7:0]));
        end
    endtask

    // TRAFFIC ENGINE
    task automatic drive_idle();
        tap_valid = '0;
        for (int port = 0; port < PORTS; port++) begin
            tap_desc[DESC_BITS*port +: DESC_BITS] = junk_descriptor();
            drive_accept[port] = 1'b0;
            drive_culprit[port] = 1'b0;
        end
    endtask

    // descriptors that must be ignored: engine disabled, in reset or under BIST
    task automatic drive_ignored(input int cycles);
        repeat (cycles) begin
            tap_valid = PORTS'($urandom());
            for (int port = 0; port < PORTS; port++) begin
                tap_desc[DESC_BITS*port +: DESC_BITS] = junk_descriptor();
                drive_accept[port] = 1'b0;
                drive_culprit[port] = 1'b0;
            end
            @(negedge core_clk);
        end
        drive_idle();
    endtask

    // Busy ports alternate an enqueue and a dequeue in every cycle, each dequeue taking the flow
    // of one of the port's recent enqueues. With every threshold at 0 each dequeue is a culprit.
    task automatic busy_start();
        for (int port = 0; port < PORTS; port++) begin
            dequeue_next[port] = 1'($urandom());
            for (int slot = 0; slot < 4; slot++) begin
                recent_queue[port][slot] = 3'($urandom());
                recent_flow[port][slot] = $urandom();
                recent_time[port][slot] = now_cur;
            end
        end
    endtask

    function automatic logic [127:0] busy_record(input int port, input logic [DESC_BITS-1:0] descriptor);
        logic [31:0] delay;
        logic [14:0] delay_field;
        delay = now_cur - descriptor[95:64];
        delay_field = delay[31] ? 15'h0 : delay > 32'h7FFF ? 15'h7FFF : delay[14:0];
        return {3'(port), descriptor[3:1], 7'h0, 16'h0, descriptor[63:44], delay_field, descriptor[35:4], now_cur};
    endfunction

    task automatic busy_cycle(input logic [PORTS-1:0] ports);
        for (int port = 0; port < PORTS; port++) begin
            logic [DESC_BITS-1:0] descriptor;
            int slot;
            if (!ports[port]) begin
                tap_valid[port] = 1'b0;
                tap_desc[DESC_BITS*port +: DESC_BITS] = junk_descriptor();
                drive_accept[port] = 1'b0;
                drive_culprit[port] = 1'b0;
                continue;
            end
            slot = $urandom_range(0, 3);
            if (dequeue_next[port]) begin
                descriptor = {recent_time[port][slot], 20'($urandom_range(0, 1023)), 8'($urandom()),
                              recent_flow[port][slot], recent_queue[port][slot], 1'b1};
                drive_record[port] = busy_record(port, descriptor);
            end else begin
                descriptor = {$urandom(), 20'($urandom()), 8'($urandom_range(1, 255)), $urandom(), 3'($urandom()), 1'b0};
                recent_queue[port][slot] = descriptor[3:1];
                recent_flow[port][slot] = descriptor[35:4];
                recent_time[port][slot] = now_cur;
            end
            tap_valid[port] = 1'b1;
            tap_desc[DESC_BITS*port +: DESC_BITS] = descriptor;
            drive_accept[port] = 1'b1;
            drive_culprit[port] = descriptor[0];
            drive_share[port] = '0;
            dequeue_next[port] = !dequeue_next[port];
        end
    endtask

    task automatic busy_traffic(input logic [PORTS-1:0] ports, input int cycles);
        repeat (cycles) begin
            busy_cycle(ports);
            @(negedge core_clk);
        end
    endtask

    task automatic zero_thresholds();
        for (int index = 0; index < PORTS * QUEUES; index++) begin
            write_ok(REG_THRESHOLD + 16'(index), 32'h0);
        end
    endtask

    task automatic load_case(input string path, output bit loaded);
        logic [LINE_BITS-1:0] header;
        for (int line = 0; line < MAX_LINES; line++) begin
            case_lines[line] = '0;
        end
        $readmemh(path, case_lines);
        header = case_lines[0];
        line_count = int'(header[71:40]);
        loaded = header[3:0] == OP_HEADER && header[39:8] == CASE_MAGIC && line_count >= 2
                 && line_count <= MAX_LINES && case_lines[line_count-1][3:0] == OP_END;
        if (!loaded) begin
            fail($sformatf("case file %s is missing or damaged", path));
        end
    endtask

    task automatic run_case(input string name);
        int line;
        bit loaded;
        load_case($sformatf("tests/cases/%s.hex", name), loaded);
        if (!loaded) begin
            finish_run();
            return;
        end
        line = 1;
        while (line < line_count) begin
            logic [LINE_BITS-1:0] word;
            if (engine_abort) begin
                while (case_lines[line][3:0] != OP_SEGMENT && case_lines[line][3:0] != OP_END) begin
                    line++;
                end
                drive_idle();
                segment_live = 1'b0;
                engine_parked = 1'b1;
                wait (!engine_abort);
                engine_parked = 1'b0;
                continue;
            end
            word = case_lines[line];
            case (word[3:0])
                OP_TABLE: begin
                    descriptor_table[word[6:4]][word[15:8]] = word[111:16];
                end
                OP_SEGMENT: begin
                    finish_segment();
                    write_ok(REG_CONTROL, 32'h0);
                    setup_mode = 1'b1;
                end
                OP_CONFIG: begin
                    run_config_line(word);
                end
                OP_START: begin
                    start_segment(int'(word[7:4]), word[39:8], word[47:40]);
                    setup_mode = 1'b0;
                end
                OP_CYCLE: begin
                    play_cycle(line);
                end
                OP_MARK: begin
                    run_mark(int'(word[15:8]), word[4]);
                end
                OP_END: begin
                    finish_segment();
                    return;
                end
                default: begin
                    fail($sformatf("line %0d of case %s has no known opcode: %h", line, name, word));
                    return;
                end
            endcase
            line++;
        end
        fail($sformatf("case %s ended without its last line", name));
    endtask

    task automatic run_config_line(input logic [LINE_BITS-1:0] word);
        logic [63:0] reply;
        int ticket;
        ticket = config_issue(word[71:8], word[135:72], 1'b1, !setup_mode);
        if (setup_mode) begin
            config_wait(ticket, reply);
        end
    endtask

    task automatic run_mark(input int ident, input bit hold);
        mark_count[ident]++;
        case (ident)
            MARK_READY_LOW: ready_mode = READY_LOW;
            MARK_READY_HIGH: ready_mode = READY_HIGH;
            MARK_READY_RANDOM: ready_mode = READY_RANDOM;
            MARK_READY_TOGGLE: ready_mode = READY_TOGGLE;
            MARK_STALL_START: begin
                ready_mode = READY_LOW;
                stall_on = 1'b1;
            end
            MARK_STALL_END: begin
                ready_mode = READY_HIGH;
                stall_on = 1'b0;
                release_beats = RELEASE_BEATS;
            end
            MARK_STEADY_START: begin
                steady_started = 1'b1;
                steady_on = 1'b1;
                steady_first = cycle;
                steady_start_ns = last_edge_ns;
            end
            MARK_STEADY_END: begin
                steady_on = 1'b0;
                steady_last = cycle;
                steady_end_ns = last_edge_ns;
            end
            MARK_FAIR_START: begin
                for (int port = 0; port < PORTS; port++) begin
                    fair_count[port] = 0;
                end
                fair_on = 1'b1;
            end
            MARK_FAIR_END: begin
                fair_on = 1'b0;
                check_fair_share();
            end
            default: ;
        endcase
        if (hold) begin
            engine_hold = 1'b1;
            wait (!engine_hold);
        end
    endtask

    function automatic logic [127:0] expected_record(input int port, input logic [DESC_BITS-1:0] descriptor,
                                                     input logic [6:0] share, input logic [LINE_BITS-1:0] word);
        return {3'(port), descriptor[3:1], share, word[23:8], descriptor[63:44], word[38:24],
                descriptor[35:4], now_cur};
    endfunction

    // one line of traffic at this falling edge, then its idle cycles
    task automatic play_cycle(inout int line);
        logic [LINE_BITS-1:0] word;
        int idle;
        word = case_lines[line];
        idle = int'(word[15:4]);
        for (int port = 0; port < PORTS; port++) begin
            logic [15:0] slot;
            logic [DESC_BITS-1:0] descriptor;
            slot = word[16 + 16*port +: 16];
            if (slot[7:0] == 8'd0) begin
                tap_valid[port] = 1'b0;
                tap_desc[DESC_BITS*port +: DESC_BITS] = junk_descriptor();
                drive_accept[port] = 1'b0;
                drive_culprit[port] = 1'b0;
                continue;
            end
            descriptor = descriptor_table[port][slot[7:0]];
            // a dequeue's table entry holds its queuing delay in place of the timestamp
            if (descriptor[0]) begin
                descriptor[95:64] = now_cur - descriptor[95:64];
            end
            tap_valid[port] = 1'b1;
            tap_desc[DESC_BITS*port +: DESC_BITS] = descriptor;
            drive_accept[port] = 1'b1;
            drive_culprit[port] = descriptor[0] && slot[15];
            drive_share[port] = slot[14:8];
            if (drive_culprit[port]) begin
                line++;
                if (case_lines[line][3:0] != OP_RECORD || int'(case_lines[line][7:4]) != port) begin
                    fail($sformatf("line %0d: record line of port %0d expected", line, port));
                end
                drive_record[port] = expected_record(port, descriptor, slot[14:8], case_lines[line]);
            end
        end
        @(negedge core_clk);
        drive_idle();
        repeat (idle) begin
            if (engine_abort) begin
                return;
            end
            @(negedge core_clk);
        end
    endtask

    task automatic start_segment(input int shift, input logic [31:0] start, input logic [7:0] drop_free);
        logic [31:0] status;
        write_ok(REG_PERIOD_SHIFT, 32'(shift));
        write_ok(REG_TIME, start - START_LEAD);
        write_ok(REG_CONTROL, 32'h1);
        read_expect(REG_STATUS, 32'h1);
        if (ready_return_cycle < enable_accept_cycle + CLEAR_MIN || ready_return_cycle > enable_accept_cycle + CLEAR_MAX) begin
            fail($sformatf("cfg_ready returned %0d cycles after the enable, expected %0d to %0d",
                           ready_return_cycle - enable_accept_cycle, CLEAR_MIN, CLEAR_MAX));
        end
        read_expect(REG_PERIOD_SHIFT, 32'(shift));
        read_expect(REG_TIME, 32'h0);
        shift_cur = shift;
        for (int port = 0; port < PORTS; port++) begin
            no_drop[port] = drop_free[port];
            drop_tally[port] = 0;
        end
        while (now_cur != start) begin
            if (start - now_cur > START_LEAD) begin
                fail("segment setup took longer than its lead time");
                break;
            end
            @(negedge core_clk);
        end
        segment_live = 1'b1;
    endtask

    task automatic drain_stream();
        int quiet;
        int guard;
        ready_mode = READY_HIGH;
        quiet = 0;
        guard = 0;
        while (quiet < 48 && guard < 4000) begin
            @(negedge core_clk);
            quiet = rpt_valid ? 0 : quiet + 1;
            guard++;
        end
        if (quiet < 48) begin
            fail("the report stream does not drain");
        end
    endtask

    // flags out, records drained, then received + DROP_COUNT = culprits for every port
    task automatic finish_segment();
        logic [31:0] value;
        if (!segment_live) begin
            return;
        end
        wait_flags_out();
        drain_stream();
        for (int port = 0; port < PORTS; port++) begin
            if (record_queue[port].size() != 0 && no_drop[port]) begin
                fail($sformatf("port %0d: %0d records never arrived, first %h", port,
                               record_queue[port].size(), record_queue[port][0]));
            end
            drop_tally[port] += record_queue[port].size();
            record_queue[port].delete();
            config_read(REG_DROP_COUNT + 16'(port), value);
            if (value != drop_tally[port]) begin
                fail($sformatf("DROP_COUNT[%0d] reads %0d, records missing %0d", port, value, drop_tally[port]));
            end
            if (value != 0) begin
                write_ok(REG_DROP_COUNT + 16'(port), $urandom());
                read_expect(REG_DROP_COUNT + 16'(port), 32'h0);
            end
            drop_tally[port] = 0;
        end
        read_expect(REG_STATUS, 32'h1);
        segment_live = 1'b0;
    endtask

    task automatic check_fair_share();
        int unsigned lowest;
        int unsigned highest;
        lowest = fair_count[0];
        highest = fair_count[0];
        for (int port = 1; port < PORTS; port++) begin
            lowest = fair_count[port] < lowest ? fair_count[port] : lowest;
            highest = fair_count[port] > highest ? fair_count[port] : highest;
        end
        if (lowest == 0 || highest > lowest + 2) begin
            fail($sformatf("unequal shares under backpressure: records per port %p", fair_count));
        end
    endtask

    // CONFIG RUN
    task automatic check_registers();
        logic [31:0] value;

        // identification and reset values
        read_expect(REG_ID, ID_VALUE);
        read_expect(REG_CONTROL, 32'h0);
        read_expect(REG_PERIOD_SHIFT, 32'd9);
        read_expect(REG_STATUS, 32'h0);
        for (int port = 0; port < PORTS; port++) begin
            read_expect(REG_DROP_COUNT + 16'(port), 32'h0);
        end
        for (int index = 0; index < PORTS * QUEUES; index++) begin
            read_expect(REG_THRESHOLD + 16'(index), 32'd64);
        end

        // unknown opcodes, whatever the address
        config_expect(8'h00, REG_ID, 32'h0, CODE_ERROR, 32'd1);
        config_expect(8'h03, REG_CONTROL, 32'h1, CODE_ERROR, 32'd1);
        config_expect(8'h81, REG_THRESHOLD, 32'h5, CODE_ERROR, 32'd1);
        config_expect(8'hFF, 16'hFFFF, 32'hFFFFFFFF, CODE_ERROR, 32'd1);
        read_expect(REG_CONTROL, 32'h0);
        read_expect(REG_THRESHOLD, 32'd64);

        // unknown addresses
        read_error(16'h0005, 2);
        read_error(16'h000F, 2);
        read_error(16'h0018, 2);
        read_error(16'h00FF, 2);
        read_error(16'h0140, 2);
        read_error(16'h8101, 2);
        read_error(16'hFFFF, 2);
        write_error(16'h0006, 32'h1, 2);
        write_error(16'h0141, 32'h1, 2);

        // read-only
        write_error(REG_ID, 32'h0, 3);
        read_expect(REG_ID, ID_VALUE);

        // K out of range changes nothing
        write_error(REG_PERIOD_SHIFT, 32'd8, 5);
        write_error(REG_PERIOD_SHIFT, 32'd14, 5);
        write_error(REG_PERIOD_SHIFT, 32'd0, 5);
        write_error(REG_PERIOD_SHIFT, 32'h109, 5);
        write_error(REG_PERIOD_SHIFT, 32'hFFFFFFFF, 5);
        read_expect(REG_PERIOD_SHIFT, 32'd9);
        for (int shift = 13; shift >= 9; shift--) begin
            write_ok(REG_PERIOD_SHIFT, 32'(shift));
            read_expect(REG_PERIOD_SHIFT, 32'(shift));
        end

        // thresholds keep seven bits each
        for (int index = 0; index < PORTS * QUEUES; index++) begin
            write_ok(REG_THRESHOLD + 16'(index), 32'hABCD_E000 | 32'((index * 37 + 5) % 256));
        end
        for (int index = 0; index < PORTS * QUEUES; index++) begin
            read_expect(REG_THRESHOLD + 16'(index), 32'((index * 37 + 5) % 128));
        end

        // the timebase and the enable
        write_ok(REG_TIME, 32'h89AB_CDEF);
        read_expect(REG_TIME, 32'h0);
        wait_cycles(37);
        read_expect(REG_TIME, 32'h0);
        write_ok(REG_CONTROL, 32'hFFFF_FFFE);
        read_expect(REG_CONTROL, 32'h0);
        write_ok(REG_CONTROL, 32'h0000_0003);
        read_expect(REG_CONTROL, 32'h1);
        read_expect(REG_STATUS, 32'h1);
        if (ready_return_cycle < enable_accept_cycle + CLEAR_MIN || ready_return_cycle > enable_accept_cycle + CLEAR_MAX) begin
            fail($sformatf("cfg_ready returned %0d cycles after the enable", ready_return_cycle - enable_accept_cycle));
        end

        // TIME and K are locked while enabled
        write_error(REG_TIME, 32'h0000_1000, 4);
        write_error(REG_PERIOD_SHIFT, 32'd11, 4);
        write_error(REG_PERIOD_SHIFT, 32'd9, 4);
        read_expect(REG_TIME, 32'h0);
        read_expect(REG_PERIOD_SHIFT, 32'd9);
        write_ok(REG_CONTROL, 32'h0);
        read_expect(REG_STATUS, 32'h0);
        write_ok(REG_TIME, 32'h0000_0100);
        write_ok(REG_PERIOD_SHIFT, 32'd10);
        read_expect(REG_TIME, 32'h0);
        read_expect(REG_PERIOD_SHIFT, 32'd10);

        // STATUS and DROP_COUNT writes
        write_ok(REG_STATUS, 32'hFFFF_FFFF);
        read_expect(REG_STATUS, 32'h0);
        for (int port = 0; port < PORTS; port++) begin
            write_ok(REG_DROP_COUNT + 16'(port), $urandom());
            read_expect(REG_DROP_COUNT + 16'(port), 32'h0);
        end
        config_read(REG_ID, value);
        bist_refuses_enable();
    endtask

    // BIST holds the macros: an enable is refused with reason 6 and the engine stays off
    task automatic bist_refuses_enable();
        tap_reset_by_tms();
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b01, 2'b00);
        wait_status(32'h4, 20, "once BIST select is set");
        write_error(REG_CONTROL, 32'h1, 6);
        read_expect(REG_CONTROL, 32'h0);
        read_expect(REG_STATUS, 32'h4);
        drive_ignored(40);
        tap_bist_ctrl(2'b00, 2'b01);
        read_expect(REG_STATUS, 32'h0);
    endtask

    // enqueues on every cycle leave the sweep no write cycle, so the overrun bits must set
    task automatic flood(input logic [PORTS-1:0] ports, input int cycles);
        repeat (cycles) begin
            for (int port = 0; port < PORTS; port++) begin
                tap_valid[port] = ports[port];
                tap_desc[DESC_BITS*port +: DESC_BITS] = {$urandom(), 20'($urandom()), 8'd1, $urandom(), 3'd7, 1'b0};
                drive_accept[port] = ports[port];
                drive_culprit[port] = 1'b0;
            end
            @(negedge core_clk);
        end
        drive_idle();
    endtask

    task automatic wait_position(input logic [31:0] period, input logic [31:0] position);
        while ((now_cur & (period - 1)) != position) begin
            @(negedge core_clk);
        end
    endtask

    task automatic overrun_check();
        logic [31:0] period;
        logic [31:0] bit_mask;
        wait_mark(MARK_OVERRUN);
        wait_flags_out();
        period = 32'h1 << shift_cur;
        flood(8'b0010_0100, 2 * period + 100);

        // a flood that stops late in a period may overrun once more, so wait into the next one
        wait_position(period, 200);
        read_expect(REG_STATUS, 32'h2401);
        write_ok(REG_STATUS, 32'h0000_00FF);
        read_expect(REG_STATUS, 32'h2401);
        write_ok(REG_STATUS, 32'h0000_0400);
        read_expect(REG_STATUS, 32'h2001);
        write_ok(REG_STATUS, 32'hFFFF_FFFF);
        read_expect(REG_STATUS, 32'h1);

        // each slice alone: one period of back-to-back enqueues, then its own bit only
        for (int port = 0; port < PORTS; port++) begin
            wait_position(period, 0);
            flood(PORTS'(1) << port, period);
            wait_position(period, 200);
            bit_mask = 32'h100 << port;
            read_expect(REG_STATUS, 32'h1 | bit_mask);
            write_ok(REG_STATUS, ~bit_mask);
            read_expect(REG_STATUS, 32'h1 | bit_mask);
            write_ok(REG_STATUS, bit_mask);
            read_expect(REG_STATUS, 32'h1);
        end
        engine_hold = 1'b0;
    endtask

    // BACKPRESSURE RUN
    // With records queued, a reply waits for at most the record already on the stream.
    task automatic reply_goes_first();
        logic [63:0] request;
        logic [63:0] reply;
        int ticket;
        int unsigned records_before;
        int unsigned replies_before;
        int unsigned count;
        wait_mark(MARK_REPLY_FIRST);
        ready_mode = READY_LOW;
        wait_cycles(40);
        if (!rpt_valid) begin
            fail("no report backlog for the reply order check");
        end
        count = cfg_accepts;
        request = request_beat(OP_READ, REG_ID, 32'h0);
        ticket = config_issue(request, {CODE_READ, request[55:32], ID_VALUE}, 1'b1, 1'b0);
        while (cfg_accepts == count) begin
            @(negedge core_clk);
        end
        wait_cycles(24);
        records_before = records_total;
        replies_before = replies_total;
        ready_mode = READY_RANDOM;
        while (replies_total == replies_before) begin
            @(negedge core_clk);
        end
        if (records_total > records_before + 1) begin
            fail($sformatf("%0d records went ahead of a waiting reply", records_total - records_before));
        end
        config_wait(ticket, reply);
    endtask

    // A DROP_COUNT read goes in while the stream is stalled. Its reply waits at the port, so a
    // second request is held out until the cycle after that reply is taken.
    task automatic stalled_stream();
        logic [63:0] first_request;
        logic [63:0] second_request;
        logic [63:0] first_reply;
        logic [63:0] second_reply;
        int unsigned count;
        int unsigned first_accept;
        int unsigned replies_before;
        int unsigned records_before;
        int excess;
        string summary;

        wait_mark(MARK_STALL_READ);
        wait_config_idle();
        config_manual = 1'b1;
        first_request = request_beat(OP_READ, REG_DROP_COUNT + 16'(STALL_READ_PORT), $urandom());
        second_request = request_beat(OP_READ, REG_DROP_COUNT + 16'(STALL_READ_PORT - 1), $urandom());
        replies_before = replies_total;
        cfg_valid = 1'b1;
        cfg_data = first_request;
        count = cfg_accepts;
        wait_accept(count, 16, "a read on the stalled stream");
        first_accept = cfg_accept_cycle;
        records_before = records_total;

        // the second request is presented from the next cycle on
        cfg_data = second_request;
        count = cfg_accepts;
        wait_accept(count, 400, "the request behind the stalled read");
        if (replies_total == replies_before) begin
            fail($sformatf("the reply of the read accepted at edge %0d was not taken before the next request",
                           first_accept));
        end else begin
            if (cfg_accepts != count && cfg_accept_cycle <= reply_taken_cycle) begin
                fail($sformatf("second request accepted at edge %0d, with the reply taken at edge %0d",
                               cfg_accept_cycle, reply_taken_cycle));
            end
            if (reply_taken_records > records_before + 1) begin
                fail($sformatf("%0d records went ahead of the stalled reply, only the one on the port may",
                               reply_taken_records - records_before));
            end
            if (reply_taken_cycle - first_accept < STALL_MIN) begin
                fail($sformatf("the stalled reply was taken %0d cycles after its read, fewer than %0d",
                               reply_taken_cycle - first_accept, STALL_MIN));
            end
        end
        cfg_valid = 1'b0;
        cfg_data = junk64();
        take_reply(first_request, first_reply);
        take_reply(second_request, second_reply);
        config_manual = 1'b0;

        // kept and dropped records of the stall, once the stream has drained
        wait_mark(MARK_STALL_CHECK);
        wait_flags_out();
        drain_stream();
        excess = 0;
        summary = "";
        for (int port = 0; port < PORTS; port++) begin
            int queued;
            int kept;
            queued = stall_records[port].size();
            kept = 0;
            foreach (stall_records[port][index]) begin
                kept += int'(stall_arrived[stall_records[port][index]]);
            end
            if (kept < (queued < FIFO_RECORDS ? queued : FIFO_RECORDS)) begin
                fail($sformatf("port %0d kept %0d of its %0d records in the stall, fewer than its FIFO holds",
                               port, kept, queued));
            end
            excess += kept > FIFO_RECORDS ? kept - FIFO_RECORDS : 0;
            if (port == STALL_READ_PORT && queued <= FIFO_RECORDS + MERGE_HOLD) begin
                fail($sformatf("port %0d queued only %0d records in the stall, too few to force a drop", port, queued));
            end
            if (port == STALL_READ_PORT && first_reply[31:0] != 32'(queued - kept)) begin
                fail($sformatf("DROP_COUNT[%0d] read %0d in the stall, %0d of its %0d records were dropped",
                               port, first_reply[31:0], queued - kept, queued));
            end
            if (port == STALL_READ_PORT - 1 && second_reply[31:0] != 32'(queued - kept)) begin
                fail($sformatf("DROP_COUNT[%0d] read %0d after the stall, %0d of its %0d records were dropped",
                               port, second_reply[31:0], queued - kept, queued));
            end
            summary = {summary, $sformatf(" %0d/%0d", kept, queued)};
            stall_records[port].delete();
        end
        $display("stalled stream: records kept of those queued, by port:%s", summary);
        if (excess > MERGE_HOLD) begin
            fail($sformatf("%0d records were held beyond the port FIFOs in the stall", excess));
        end
        stall_arrived.delete();
        engine_hold = 1'b0;
    endtask

    // RESET RUNS
    bit idcode_done = 1'b0;

    task automatic reset_core_in_traffic(input int mark);
        logic [63:0] request;
        logic [63:0] reply;
        logic [PORTS-1:0] flags_before;
        int guard;
        int unsigned count;
        int unsigned release_cycle;

        // an IDCODE scan runs across the reset
        wait (segment_live);
        fork
            begin
                tap_reset_by_tms();
                tap_read_idcode("across a core reset");
                idcode_done = 1'b1;
            end
        join_none

        wait_mark(mark);
        ready_mode = READY_LOW;
        wait_cycles(40);

        // a flag, a report beat and a ready configuration channel, all at once
        guard = 0;
        while (!(flag_valid != '0 && rpt_valid && cfg_ready && config_queue.size() == 0 && !reply_pending)) begin
            @(negedge core_clk);
            guard++;
            if (guard > 400) begin
                fail("could not line up a flag, a report beat and cfg_ready before the reset");
                break;
            end
        end
        config_manual = 1'b1;
        request = request_beat(OP_READ, REG_ID, 32'h0);
        cfg_valid = 1'b1;
        cfg_data = request;
        count = cfg_accepts;
        #(period_ns / 8.0);
        flags_before = flag_valid;
        rst_n = 1'b0;
        engine_abort = 1'b1;
        #(period_ns / 8.0);
        if (cfg_ready || rpt_valid) begin
            fail($sformatf("cfg_ready %b, rpt_valid %b did not fall with rst_n", cfg_ready, rpt_valid));
        end
        if (!test_mode && flag_valid != '0) begin
            fail($sformatf("flag_valid %b did not fall with rst_n", flag_valid));
        end
        if (test_mode && flag_valid != flags_before) begin
            fail($sformatf("flag_valid went from %b to %b with rst_n in test mode, before a clock edge",
                           flags_before, flag_valid));
        end
        wait (engine_parked);
        @(negedge core_clk);
        drive_ignored(24);

        // The first cycle after the reset carries a descriptor, the waiting request and the first
        // rpt_ready since before the reset. The core is still in reset behind the synchronizer,
        // so neither channel may move in that cycle.
        for (int port = 0; port < PORTS; port++) begin
            tap_valid[port] = 1'b1;
            tap_desc[DESC_BITS*port +: DESC_BITS] = {32'h0, 20'h1, 8'h1, $urandom(), 3'(port), 1'b1};
            drive_accept[port] = 1'b0;
        end
        #(period_ns / 8.0);
        rst_n = 1'b1;
        ready_mode = READY_HIGH;
        rpt_ready = 1'b1;
        release_cycle = cycle;
        #(period_ns / 4.0);
        if (rpt_valid || (!test_mode && cfg_ready)) begin
            fail($sformatf("cfg_ready %b, rpt_valid %b in the first cycle after rst_n rose", cfg_ready, rpt_valid));
        end
        @(negedge core_clk);
        drive_idle();
        while (cfg_accepts == count) begin
            @(negedge core_clk);
            if (cycle > release_cycle + READY_AFTER_RESET + 1) begin
                fail("cfg_ready did not return within 8 cycles of the reset");
                break;
            end
        end
        cfg_valid = 1'b0;
        while (reply_queue.size() == 0) begin
            @(negedge core_clk);
        end
        reply = reply_queue.pop_front();
        if (reply != {CODE_READ, request[55:32], ID_VALUE}) begin
            fail($sformatf("first request after the reset: reply %h", reply));
        end
        config_manual = 1'b0;
        engine_abort = 1'b0;

        // registers are back at their reset values while the engine waits
        wait_mark(MARK_AFTER_RESET);
        check_reset_values(release_cycle);
        wait (idcode_done);
        engine_hold = 1'b0;
    endtask

    task automatic check_reset_values(input int unsigned release_cycle);
        logic [31:0] value;
        int unsigned since;
        read_expect(REG_CONTROL, 32'h0);
        read_expect(REG_PERIOD_SHIFT, 32'd9);
        read_expect(REG_STATUS, 32'h0);
        for (int port = 0; port < PORTS; port++) begin
            read_expect(REG_DROP_COUNT + 16'(port), 32'h0);
        end
        read_expect(REG_THRESHOLD + 16'(8 * 3 + 3), 32'd64);
        read_expect(REG_THRESHOLD + 16'(8 * 6 + 6), 32'd64);
        config_read(REG_TIME, value);
        since = cfg_accept_cycle - release_cycle;
        if (value > since + 2 || value + 12 < since) begin
            fail($sformatf("TIME reads %0d, %0d cycles after the reset", value, since));
        end
    endtask

    task automatic reset_tap_in_traffic();
        bit ignored;
        logic [63:0] first_request;
        logic [63:0] second_request;
        logic [63:0] reply;
        int unsigned count;
        int unsigned beats_before;
        int unsigned replies_before;
        wait_mark(MARK_RESET_TAP);
        tap_reset_by_tms();
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b11, 2'b00);
        wait_cycles(64);
        read_expect(REG_STATUS, 32'h1);

        // stop tck inside Shift-DR, with a reply waiting on a stalled stream
        tap_ir(IR_BYPASS);
        tap_enter_shift_dr();
        repeat (3) tap_step(1'b0, 1'b1, ignored);
        wait_config_idle();
        config_manual = 1'b1;
        @(negedge core_clk);
        ready_mode = READY_LOW;
        rpt_ready = 1'b0;
        first_request = request_beat(OP_READ, REG_ID, $urandom());
        second_request = request_beat(OP_READ, REG_STATUS, $urandom());
        cfg_valid = 1'b1;
        cfg_data = first_request;
        wait_accept(cfg_accepts, 16, "a read before the TAP reset");
        cfg_valid = 1'b0;
        cfg_data = junk64();
        wait_cycles(8);

        // reset the TAP alone
        trst_n = 1'b0;
        tap_state = TLR;
        tap_shift_visible = 1'b0;
        #(5.0);
        if (tdo !== 1'b0) begin
            fail($sformatf("tdo is %b while trst_n is asserted", tdo));
        end
        #(60.0);

        // the first cycle after it takes the waiting beat and offers the next request
        @(negedge core_clk);
        #(period_ns / 8.0);
        trst_n = 1'b1;
        ready_mode = READY_HIGH;
        rpt_ready = 1'b1;
        cfg_valid = 1'b1;
        cfg_data = second_request;
        count = cfg_accepts;
        beats_before = beats_taken;
        replies_before = replies_total;
        #(period_ns / 4.0);
        if (!rpt_valid) begin
            fail("no report beat waiting in the first cycle after trst_n rose");
        end
        @(negedge core_clk);
        if (beats_taken != beats_before + 1) begin
            fail("the waiting report beat was not taken in the first cycle after trst_n rose");
        end
        wait_accept(count, 16, "the first request after the TAP reset");
        if (cfg_accepts != count && (replies_total == replies_before || cfg_accept_cycle <= reply_taken_cycle)) begin
            fail($sformatf("request accepted at edge %0d, before the waiting reply was taken", cfg_accept_cycle));
        end
        cfg_valid = 1'b0;
        cfg_data = junk64();
        take_reply(first_request, reply);
        if (reply[31:0] != ID_VALUE) begin
            fail($sformatf("ID read across the TAP reset returned %h", reply[31:0]));
        end
        take_reply(second_request, reply);
        if (reply[31:0] != 32'h1) begin
            fail($sformatf("STATUS read after the TAP reset returned %h", reply[31:0]));
        end
        config_manual = 1'b0;
        #(100.0);

        // the first tck edge is a normal step from Test-Logic-Reset
        tap_move(1'b0);
        tap_read_idcode("after a TAP reset");
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b00, 2'b00);
        tap_check_bypass(4'b0101);
        tap_check_bypass(IR_BYPASS);
        tap_ir(IR_IDCODE);
        tap_read_idcode("with IDCODE loaded");
        read_expect(REG_STATUS, 32'h1);
    endtask

    // SCAN SHIFT
    // Every clock is held low while scan_en changes, and group g's shift clock rises g ns
    // into each 4 ns period.
    task automatic scan_shift(input int periods);
        stop_core_clock();
        #(period_ns);
        test_mode = 1'b1;
        #(SCAN_STEP_NS);
        scan_en = 1'b1;
        // The TAP's flops, tdo among them, hold shift data until trst_n clears them, and
        // the core's until rst_n does.
        tap_shift_visible = 1'b1;
        scan_dirty = 1'b1;
        #(SCAN_STEP_NS);
        for (int step = 0; step < periods; step++) begin
            scan_clk[0] = 1'b1;
            scan_clk[2] = 1'b0;
            #(SCAN_STEP_NS);
            scan_clk[1] = 1'b1;
            scan_clk[3] = 1'b0;
            #(SCAN_STEP_NS);
            scan_clk[2] = 1'b1;
            scan_clk[0] = 1'b0;
            #(SCAN_STEP_NS);
            scan_clk[3] = 1'b1;
            scan_clk[1] = 1'b0;
            #(SCAN_STEP_NS);
        end
        scan_clk[2] = 1'b0;
        #(SCAN_STEP_NS);
        scan_clk[3] = 1'b0;
        #(SCAN_STEP_NS);
        scan_en = 1'b0;
        #(SCAN_STEP_NS);
        test_mode = 1'b0;
        #(SCAN_STEP_NS);

        // the timebase ran on scan_clk[0], so now is unknown until TIME is written
        now_known = 1'b0;
        start_core_clock();
    endtask

    // With test_mode at 1 the TAP's asynchronous clear is held off, so trst_n with tck
    // stopped leaves BIST select and the TAP state as they are.
    task automatic trst_in_capture();
        write_ok(REG_CONTROL, 32'h0);
        tap_reset_by_tms();
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b01, 2'b00);
        wait_status(32'h4, 20, "once BIST select is set in capture mode");
        #(100.0);
        trst_n = 1'b0;
        #(200.0);
        trst_n = 1'b1;
        #(100.0);
        read_expect(REG_STATUS, 32'h4);
        tap_bist_ctrl(2'b00, 2'b01);
        read_expect(REG_STATUS, 32'h0);
    endtask

    // BIST RUN
    // A pass makes every March operation on every word, one a cycle, so done must still
    // read 0 in a capture less than MARCH_OPERATIONS cycles after run rose.
    task automatic bist_poll(input real run_ns, output logic [66:0] status);
        int polls;
        bit timed;
        polls = 0;
        timed = 1'b0;
        do begin
            logic [127:0] captured;
            tap_dr(67, '0, captured);
            status = captured[66:0];
            polls++;
            if (capture_ns < run_ns + real'(MARCH_OPERATIONS) * period_ns) begin
                timed = 1'b1;
                if (status[0]) begin
                    fail($sformatf("BIST done read %0.1f ns after run rose, before a March C- pass can end",
                                   capture_ns - run_ns));
                end
            end
        end while (!status[0] && polls < 6);
        if (!timed) begin
            fail("no BIST_STATUS capture came early enough to bound the length of the pass");
        end
    endtask

    // both resets together, as a tester applies them after scan
    task automatic reset_after_scan();
        rst_n = 1'b0;
        trst_n = 1'b0;
        tap_state = TLR;
        tap_shift_visible = 1'b0;
        wait_cycles(16);
        rst_n = 1'b1;
        trst_n = 1'b1;
        wait_cycles(READY_AFTER_RESET + 1);
        if (!cfg_ready) begin
            fail("cfg_ready is not 1 within 8 cycles of the reset after a scan shift");
        end
        read_expect(REG_CONTROL, 32'h0);
        read_expect(REG_STATUS, 32'h0);
    endtask

    task automatic bist_while_enabled();
        logic [66:0] status;
        wait_mark(MARK_BIST_ENABLED);
        tap_reset_by_tms();
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b11, 2'b00);
        wait_cycles(64);
        read_expect(REG_STATUS, 32'h1);
        tap_ir(IR_BIST_STATUS);
        tap_bist_status(3'b000, status);
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b00, 2'b11);
        read_expect(REG_STATUS, 32'h1);
    endtask

    task automatic bist_while_disabled();
        logic [66:0] status;
        real run_ns;                            // rising tck edge that set run
        wait_mark(MARK_BIST_DISABLED);
        tap_bist_ctrl(2'b01, 2'b00);
        wait_status(32'h4, 20, "once BIST select is set");
        tap_ir(IR_BIST_STATUS);
        tap_bist_status(3'b100, status);
        write_error(REG_CONTROL, 32'h1, 6);
        read_expect(REG_CONTROL, 32'h0);
        read_expect(REG_STATUS, 32'h4);
        drive_ignored(64);

        // one full pass
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b11, 2'b01);
        run_ns = last_tck_ns - TCK_HALF_NS;
        tap_ir(IR_BIST_STATUS);
        bist_poll(run_ns, status);
        if (status[2:0] != 3'b101 || status[66:3] != '0) begin
            fail($sformatf("BIST pass ended with status %h", status));
        end

        // run falls and done with it
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b01, 2'b11);
        tap_ir(IR_BIST_STATUS);
        tap_bist_status(3'b100, status);

        // A scan shift in the middle of a pass. Shift data replaces every scanned flop, the
        // TAP's among them, so both resets follow as after a scan test, and the next pass
        // must run clean.
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b11, 2'b01);
        scan_shift(SHIFT_PERIODS);
        reset_after_scan();
        tap_move(1'b0);
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b01, 2'b00);
        wait_status(32'h4, 20, "once BIST select is set after a scan shift");
        tap_bist_ctrl(2'b11, 2'b01);
        run_ns = last_tck_ns - TCK_HALF_NS;
        tap_ir(IR_BIST_STATUS);
        bist_poll(run_ns, status);
        if (status[2:0] != 3'b101 || status[66:3] != '0) begin
            fail($sformatf("BIST pass after a scan shift ended with status %h", status));
        end
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b01, 2'b11);

        // a pass cut short by select falling leaves March data in the macros
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b11, 2'b01);
        tap_bist_ctrl(2'b00, 2'b11);
        read_expect(REG_STATUS, 32'h0);
        tap_ir(IR_BIST_STATUS);
        tap_bist_status(3'b000, status);

        // a pass cut short by trst_n
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b01, 2'b00);
        wait_status(32'h4, 20, "once BIST select is set again");
        tap_bist_ctrl(2'b11, 2'b01);
        wait_cycles(300);
        trst_n = 1'b0;
        tap_state = TLR;
        tap_shift_visible = 1'b0;
        #(100.0);
        trst_n = 1'b1;
        wait_cycles(16);
        read_expect(REG_STATUS, 32'h0);
        tap_move(1'b0);
        engine_hold = 1'b0;
    endtask

    // BIST WITH A STUCK CELL
    // The register-file model holds one cell stuck (+regfile_stuck), and the run names the
    // slice and macro whose fail bit must be the only one set.
    task automatic bist_stuck_cell();
        logic [66:0] status;
        logic [127:0] captured;
        logic [63:0] expected;
        real run_ns;                            // rising tck edge that set run
        int fail_slice;
        int fail_macro;
        if (!$value$plusargs("bist_fail_slice=%d", fail_slice) || !$value$plusargs("bist_fail_macro=%d", fail_macro)
            || fail_slice < 0 || fail_slice >= PORTS || fail_macro < 0 || fail_macro >= 2 * ROWS) begin
            fail("the run names no failing slice and macro (+bist_fail_slice, +bist_fail_macro)");
            return;
        end
        expected = 64'(1) << (8 * fail_slice + fail_macro);

        tap_reset_by_tms();
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b01, 2'b00);
        wait_status(32'h4, 20, "once BIST select is set");
        tap_ir(IR_BIST_STATUS);
        tap_bist_status(3'b100, status);

        // one full pass
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b11, 2'b01);
        run_ns = last_tck_ns - TCK_HALF_NS;
        tap_ir(IR_BIST_STATUS);
        bist_poll(run_ns, status);
        if (status[2:0] != 3'b111 || status[66:3] != expected) begin
            fail($sformatf("BIST pass with slice %0d macro %0d stuck: fail bits %h, active %b, fail %b, done %b, expected %h and 111",
                           fail_slice, fail_macro, status[66:3], status[2], status[1], status[0], expected));
        end

        // run falls and done with it
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b01, 2'b11);
        tap_ir(IR_BIST_STATUS);
        tap_dr(67, '0, captured);
        if (captured[2] != 1'b1 || captured[0] != 1'b0) begin
            fail($sformatf("BIST_STATUS after run fell: active %b, done %b", captured[2], captured[0]));
        end

        // release
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b00, 2'b01);
        read_expect(REG_STATUS, 32'h0);
    endtask

    // MERGE SHARE RUN
    // Each busy port offers a record every two cycles, as many as the whole stream carries, so
    // the busy ports' FIFOs stay full and the merge alone decides the shares.
    task automatic merge_share_phase(input logic [PORTS-1:0] ports);
        int unsigned lowest;
        int unsigned highest;
        bit idle_served;
        string busy_list;
        string summary;

        start_segment(9, $urandom(), 8'h00);
        busy_start();
        busy_traffic(ports, SHARE_LEAD);

        // records taken in the window
        for (int port = 0; port < PORTS; port++) begin
            fair_count[port] = 0;
        end
        fair_on = 1'b1;
        busy_traffic(ports, SHARE_WINDOW);
        fair_on = 1'b0;
        drive_idle();

        lowest = SHARE_WINDOW;
        highest = 0;
        idle_served = 1'b0;
        busy_list = "";
        summary = "";
        for (int port = 0; port < PORTS; port++) begin
            summary = {summary, $sformatf(" %0d", fair_count[port])};
            if (ports[port]) begin
                busy_list = {busy_list, $sformatf(" %0d", port)};
                lowest = fair_count[port] < lowest ? fair_count[port] : lowest;
                highest = fair_count[port] > highest ? fair_count[port] : highest;
            end else if (fair_count[port] != 0) begin
                idle_served = 1'b1;
            end
        end
        $display("merge share, ports%s busy: records by port%s in %0d cycles", busy_list, summary, SHARE_WINDOW);
        if (lowest == 0 || highest > lowest + SHARE_SPREAD || idle_served) begin
            fail($sformatf("unequal shares of the report stream with ports%s busy: records by port%s in %0d cycles, expected busy ports within %0d of each other and none for idle ports",
                           busy_list, summary, SHARE_WINDOW, SHARE_SPREAD));
        end

        finish_segment();
        write_ok(REG_CONTROL, 32'h0);
    endtask

    task automatic merge_share_run();
        estimate_unknown = 1'b1;
        zero_thresholds();
        merge_share_phase(8'b1000_0001);
        merge_share_phase(8'b0001_0101);
        merge_share_phase(8'b0110_0010);
    endtask

    // RESET PULSE RUN
    // Records wait in the port FIFOs behind a stalled stream when rst_n pulses, either between
    // two core_clk edges or with core_clk stopped. None of them may leave afterwards.
    task automatic reset_pulse(input bit clock_stopped);
        logic [63:0] request;
        logic [63:0] reply;
        int unsigned count;
        int unsigned beats_before;
        int unsigned release_cycle;
        bit accepted;
        bit replied;
        bit stale_seen;
        real width;
        string when;
        width = clock_stopped ? STOPPED_PULSE_NS : PULSE_NS;
        when = clock_stopped ? "an rst_n pulse with core_clk stopped" : "an rst_n pulse between two edges";

        // a backlog on every port
        zero_thresholds();
        start_segment(10, $urandom(), 8'h00);
        busy_start();
        ready_mode = READY_LOW;
        busy_traffic('1, PULSE_TRAFFIC);
        if (!rpt_valid) begin
            fail($sformatf("no record waiting at the report port before %s", when));
        end
        wait_config_idle();
        config_manual = 1'b1;
        request = request_beat(OP_READ, REG_STATUS, $urandom());
        count = cfg_accepts;

        // the pulse, with traffic up to the last edge before it
        busy_cycle('1);
        @(posedge core_clk);
        if (clock_stopped) begin
            stop_core_clock();
            drive_idle();
            #(CLOCK_STOP_NS);
        end else begin
            #(PULSE_NS);
        end
        rst_n = 1'b0;
        forget_core_state();
        segment_live = 1'b0;
        drive_idle();
        #(width / 2.0);
        if (cfg_ready || rpt_valid || flag_valid != '0) begin
            fail($sformatf("cfg_ready %b, rpt_valid %b, flag_valid %b during %s", cfg_ready, rpt_valid, flag_valid, when));
        end
        #(width / 2.0);
        rst_n = 1'b1;
        release_cycle = cycle;

        // a STATUS read waits for the first cycle with cfg_ready at 1
        ready_mode = READY_HIGH;
        rpt_ready = 1'b1;
        cfg_valid = 1'b1;
        cfg_data = request;
        beats_before = beats_taken;
        if (clock_stopped) begin
            #(CLOCK_STOP_NS);
            start_core_clock();
        end

        // only the reply of that read may be taken
        accepted = 1'b0;
        replied = 1'b0;
        stale_seen = 1'b0;
        while (cycle < release_cycle + PULSE_WATCH) begin
            if (!accepted && cfg_accepts != count) begin
                accepted = 1'b1;
                cfg_valid = 1'b0;
                cfg_data = junk64();
                if (cfg_accept_cycle > release_cycle + READY_AFTER_RESET + 1) begin
                    fail($sformatf("cfg_ready returned %0d cycles after %s, later than %0d",
                                   cfg_accept_cycle - release_cycle - 1, when, READY_AFTER_RESET));
                end
            end
            if (beats_taken != beats_before) begin
                beats_before = beats_taken;
                if (!replied && taken_last && taken_data[63:32] == {CODE_READ, request[55:32]}) begin
                    replied = 1'b1;
                end else if (!stale_seen) begin
                    stale_seen = 1'b1;
                    fail($sformatf("report beat %h (rpt_last %b) taken %0d cycles after %s, with no traffic since",
                                   taken_data, taken_last, cycle - release_cycle, when));
                end
            end
            @(negedge core_clk);
        end
        cfg_valid = 1'b0;
        if (!accepted) begin
            fail($sformatf("cfg_ready still 0 %0d cycles after %s", PULSE_WATCH, when));
        end else if (reply_queue.size() == 0) begin
            fail($sformatf("no reply to the STATUS read after %s", when));
        end
        while (reply_queue.size() != 0) begin
            reply = reply_queue.pop_front();
            if (reply != {CODE_READ, request[55:32], 32'h0}) begin
                fail($sformatf("first request after %s, a STATUS read: reply %h, expected %h", when, reply,
                               {CODE_READ, request[55:32], 32'h0}));
            end
        end
        config_manual = 1'b0;

        // registers at their reset values
        read_expect(REG_CONTROL, 32'h0);
        read_expect(REG_PERIOD_SHIFT, 32'd9);
        read_expect(REG_STATUS, 32'h0);
        for (int port = 0; port < PORTS; port++) begin
            read_expect(REG_DROP_COUNT + 16'(port), 32'h0);
        end
        for (int index = 0; index < PORTS * QUEUES; index++) begin
            read_expect(REG_THRESHOLD + 16'(index), 32'd64);
        end
    endtask

    task automatic reset_pulse_run();
        estimate_unknown = 1'b1;
        reset_pulse(1'b0);
        reset_pulse(1'b1);
    endtask

    // TAP RESET BY TMS
    task automatic tap_tms_reset_run();
        logic [31:0] status;
        logic [127:0] captured;
        logic [63:0] request;
        logic [63:0] reply;
        int unsigned entry_cycle;

        tap_move(1'b0);
        tap_ir(IR_BIST_CTRL);
        tap_bist_ctrl(2'b01, 2'b00);
        wait_status(32'h4, 20, "once BIST select is set");

        // STATUS polled from the tck edge that enters Test-Logic-Reset
        fork
            tap_reset_by_tms();
            begin
                wait (tap_state == TLR);
                entry_cycle = cycle;
                do begin
                    config_read(REG_STATUS, status);
                end while (status[2] && cfg_accept_cycle < entry_cycle + TLR_RELEASE + TLR_MARGIN);
            end
        join
        if (status[2]) begin
            fail($sformatf("STATUS.bist_active still reads 1 %0d core_clk cycles after Test-Logic-Reset was entered by tms",
                           cfg_accept_cycle - entry_cycle));
        end else if (status != 32'h0) begin
            fail($sformatf("STATUS reads %h after Test-Logic-Reset was entered by tms, expected 0", status));
        end

        // The captured bits are shifted back in, so the capture leaves BIST_CTRL as it was. tdo
        // is read a nanosecond after the falling edge that sets it.
        tap_ir(IR_BIST_CTRL);
        tap_enter_shift_dr();
        captured = '0;
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
            bit out_bit;
            #(1.0);
            tap_step(bit_index == 1, tdo, out_bit);
            captured[bit_index] = out_bit;
        end
        tap_move(1'b1);
        tap_move(1'b0);
        if (captured[1:0] != 2'b00) begin
            fail($sformatf("BIST_CTRL captures %b after Test-Logic-Reset by tms, expected 00", captured[1:0]));
        end

        // the engine can be enabled
        request = request_beat(OP_WRITE, REG_CONTROL, 32'h1);
        request_by_hand(request, reply);
        if (reply[63:56] == CODE_ERROR) begin
            fail($sformatf("enable after Test-Logic-Reset by tms refused with error reason %0d", reply[31:0]));
        end else if (reply != {CODE_WRITE, request[55:32], 32'h0}) begin
            fail($sformatf("enable after Test-Logic-Reset by tms: reply %h", reply));
        end else begin
            engine_on = 1'b1;
        end
        read_expect(REG_CONTROL, 32'h1);
        read_expect(REG_STATUS, 32'h1);
        write_ok(REG_CONTROL, 32'h0);
        read_expect(REG_STATUS, 32'h0);
    endtask

    // WATCHDOG
    task automatic watchdog(input real limit_us);
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
        finish_run();
    endtask

    // MAIN
    initial begin
        rst_n = 1'b1;
        trst_n = 1'b1;
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        scan_clk = '0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
        cfg_valid = 1'b0;
        cfg_data = '0;
        rpt_ready = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
            drop_tally[port] = 0;
            no_drop[port] = 1'b0;
            steady_flags[port] = 0;
            fair_count[port] = 0;
            drive_share[port] = '0;
            drive_record[port] = '0;
        end
        foreach (mark_count[index]) begin
            mark_count[index] = 0;
        end
        drive_idle();

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        case (test_name)
            "sustained", "collide", "backpressure", "reset_core", "reset_capture", "random", "merge_share", "reset_pulse",
            "tap_tms_reset": fork watchdog(40.0); join_none
            "config", "reset_tap": fork watchdog(80.0); join_none
            default: fork watchdog(200.0); join_none
        endcase

        // Both resets fall after time 0, because a flop with an asynchronous clear only sees
        // the edge, and a reset held from the start would leave it at its power-up value.
        #(0.1);
        rst_n = 1'b0;
        trst_n = 1'b0;

        // judge nothing until the reset has acted
        repeat (16) @(posedge core_clk);
        checks_on = 1'b1;
        @(negedge core_clk);
        rst_n = 1'b1;
        trst_n = 1'b1;
        wait_cycles(READY_AFTER_RESET + 1);
        if (!cfg_ready) begin
            fail("cfg_ready is not 1 within 8 cycles of the reset");
        end

        case (test_name)
            "sustained": run_case("sustained");
            "collide": run_case("collide");
            "edges": run_case("edges");
            "config": begin
                check_registers();
                fork
                    run_case("config");
                    overrun_check();
                join
            end
            "backpressure": begin
                fork
                    run_case("backpressure");
                    begin
                        reply_goes_first();
                        stalled_stream();
                    end
                join
                write_ok(REG_CONTROL, 32'h0);
                merge_share_run();
            end
            "reset_core": begin
                fork
                    run_case("reset_core");
                    reset_core_in_traffic(MARK_RESET_CORE);
                join
                write_ok(REG_CONTROL, 32'h0);
                reset_pulse_run();
            end
            "reset_capture": begin
                test_mode = 1'b1;
                fork
                    run_case("reset_capture");
                    reset_core_in_traffic(MARK_RESET_CAPTURE);
                join
                trst_in_capture();
            end
            "rows": run_case("rows");
            "reset_tap": begin
                fork
                    run_case("reset_tap");
                    reset_tap_in_traffic();
                join
                write_ok(REG_CONTROL, 32'h0);
                tap_tms_reset_run();
            end
            "bist": begin
                fork
                    run_case("bist");
                    begin
                        bist_while_enabled();
                        bist_while_disabled();
                    end
                join
            end
            "bist_fault": bist_stuck_cell();
            "random": run_case($sformatf("random_%0d", seed));
            "merge_share": merge_share_run();
            "reset_pulse": reset_pulse_run();
            "tap_tms_reset": tap_tms_reset_run();
            default: fail($sformatf("unknown test '%s'", test_name));
        endcase

        wait_cycles(20);
        finish_run();
    end

endmodule
