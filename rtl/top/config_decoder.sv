// Configuration request decoder with the global registers and the threshold bus.
module config_decoder
    import gyrolite_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 port_rst_n,

    input  logic                 cfg_valid,
    output logic                 cfg_ready,
    input  logic [63:0]          cfg_data,

    output logic                 reply_valid,
    output logic [63:0]          reply_data,
    input  logic                 reply_taken,

    output logic                 engine_enable,
    output logic [3:0]           period_shift,
    output logic                 time_load,
    output logic [31:0]          time_value,
    input  logic [31:0]          now,

    input  logic [PORTS-1:0]     slice_clearing,
    input  logic [PORTS-1:0]     slice_overrun,
    input  logic [PORTS-1:0]     record_drop,
    input  logic                 bist_active,
    input  logic                 bist_claim,

    output logic [PORTS-1:0]     reg_valid,
    output logic                 reg_write,
    output logic [2:0]           reg_queue,
    output logic [6:0]           reg_wdata,
    input  logic [PORTS*7-1:0]   reg_rdata
);

    localparam logic [7:0]  OPCODE_WRITE = 8'h01;
    localparam logic [7:0]  OPCODE_READ = 8'h02;
    localparam logic [7:0]  CODE_WRITE_DONE = 8'h81;
    localparam logic [7:0]  CODE_READ_DATA = 8'h82;
    localparam logic [7:0]  CODE_ERROR = 8'hEE;
    localparam logic [31:0] ID_VALUE = 32'h4D42_4131;
    localparam logic [3:0]  PERIOD_SHIFT_RESET = 4'd9;

    // cycles without cfg_ready after reset release and after an enable
    localparam logic [3:0]  GUARD_AFTER_RESET = 4'd4;
    localparam logic [3:0]  GUARD_AFTER_ENABLE = 4'd15;

    // threshold read: the slice answers two cycles after reg_valid, one spare cycle
    localparam logic [1:0]  THRESHOLD_WAIT_CYCLES = 2'd3;

    typedef enum logic [2:0] {
        IDLE,
        EXECUTE,
        THRESHOLD_WAIT,
        FORM,
        REPLY
    } state_t;

    state_t state_q;

    // REQUEST CAPTURE
    logic        accept;
    logic        is_write_q;
    logic        is_read_q;
    logic        is_id_q;
    logic        is_control_q;
    logic        is_shift_q;
    logic        is_time_q;
    logic        is_status_q;
    logic        is_drop_q;
    logic        is_threshold_q;
    logic        shift_in_range_q;
    logic [7:0]  tag_q;
    logic [15:0] address_q;
    logic [31:0] wdata_q;

    logic [15:0] request_address;
    logic [31:0] request_wdata;

    assign request_address = cfg_data[47:32];
    assign request_wdata = cfg_data[31:0];
    assign accept = cfg_valid & cfg_ready;

    // The capture registers follow cfg_data for as long as the decoder is idle, so the
    // late cfg_valid and cfg_ready stay off their wide enable. The address is decoded
    // on the way in to keep the execute cycle shallow.
    always_ff @(posedge clk) begin
        if (state_q == IDLE) begin
            is_write_q <= cfg_data[63:56] == OPCODE_WRITE;
            is_read_q <= cfg_data[63:56] == OPCODE_READ;
            is_id_q <= request_address == 16'h0000;
            is_control_q <= request_address == 16'h0001;
            is_shift_q <= request_address == 16'h0002;
            is_time_q <= request_address == 16'h0003;
            is_status_q <= request_address == 16'h0004;
            is_drop_q <= request_address[15:3] == 13'h0002;
            is_threshold_q <= request_address[15:6] == 10'h004;
            shift_in_range_q <= request_wdata >= 32'd9 && request_wdata <= 32'd13;
            tag_q <= cfg_data[55:48];
            address_q <= request_address;
            wdata_q <= request_wdata;
        end
    end

    // ERROR CHECKS
    logic       execute;
    logic       known_address;
    logic [2:0] error_reason;
    logic       commit;
    logic       write_commit;

    assign execute = state_q == EXECUTE;
    assign known_address = is_id_q | is_control_q | is_shift_q | is_time_q | is_status_q
                         | is_drop_q | is_threshold_q;

    always_comb begin
        if (!is_write_q && !is_read_q) begin
            error_reason = 3'd1;
        end else if (!known_address) begin
            error_reason = 3'd2;
        end else if (is_write_q && is_id_q) begin
            error_reason = 3'd3;
        end else if (is_write_q && (is_time_q || is_shift_q) && engine_enable) begin
            error_reason = 3'd4;
        end else if (is_write_q && is_shift_q && !shift_in_range_q) begin
            error_reason = 3'd5;
        end else if (is_write_q && is_control_q && wdata_q[0] && bist_claim) begin
            error_reason = 3'd6;
        end else begin
            error_reason = 3'd0;
        end
    end

    assign commit = execute & (error_reason == 3'd0);
    assign write_commit = commit & is_write_q;

    // GLOBAL REGISTERS
    logic             enable_rise;
    logic [3:0]       guard_q;
    logic             clearing_q;
    logic [PORTS-1:0] overrun_pulse_q;
    logic [PORTS-1:0] overrun_q;
    logic [PORTS-1:0] overrun_clear;

    assign enable_rise = write_commit & is_control_q & wdata_q[0] & ~engine_enable;
    assign time_load = write_commit & is_time_q;
    assign time_value = wdata_q;
    assign overrun_clear = (write_commit & is_status_q) ? wdata_q[15:8] : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            engine_enable <= 1'b0;
            period_shift <= PERIOD_SHIFT_RESET;
        end else if (write_commit) begin
            if (is_control_q) begin
                engine_enable <= wdata_q[0];
            end
            if (is_shift_q) begin
                period_shift <= wdata_q[3:0];
            end
        end
    end

    // A write of the STATUS bits wins over an overrun reported in the same cycle. The
    // slices' bits take the later reset, which outlasts the slices' own.
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            clearing_q <= 1'b0;
            overrun_pulse_q <= '0;
            overrun_q <= '0;
        end else begin
            clearing_q <= |slice_clearing;
            overrun_pulse_q <= slice_overrun;
            overrun_q <= (overrun_q | overrun_pulse_q) & ~overrun_clear;
        end
    end

    // The guard keeps cfg_ready low until the slices show their initial clear on
    // res_clearing, which reaches clearing_q several cycles after the enable write.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            guard_q <= GUARD_AFTER_RESET;
        end else if (enable_rise) begin
            guard_q <= GUARD_AFTER_ENABLE;
        end else if (guard_q != 4'd0) begin
            guard_q <= guard_q - 4'd1;
        end
    end

    // DROP COUNTERS
    // A clear wins over a drop counted in the same cycle.
    logic [31:0] drop_count_q [PORTS];

    for (genvar p = 0; p < PORTS; p++) begin : g_drop
        logic clear;

        assign clear = write_commit & is_drop_q & (address_q[2:0] == 3'(p));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                drop_count_q[p] <= '0;
            end else if (clear) begin
                drop_count_q[p] <= '0;
            end else if (record_drop[p] && drop_count_q[p] != 32'hFFFF_FFFF) begin
                drop_count_q[p] <= drop_count_q[p] + 32'd1;
            end
        end
    end

    // READ DATA
    logic [31:0] read_data;
    logic [15:0] status_value;

    assign status_value = {overrun_q, 5'b0, bist_active, clearing_q, engine_enable};

    assign read_data = ({32{is_id_q}} & ID_VALUE)
                     | ({32{is_control_q}} & {31'b0, engine_enable})
                     | ({32{is_shift_q}} & {28'b0, period_shift})
                     | ({32{is_time_q}} & now)
                     | ({32{is_status_q}} & {16'b0, status_value})
                     | ({32{is_drop_q}} & drop_count_q[address_q[2:0]]);

    // THRESHOLD BUS
    logic threshold_access;

    assign threshold_access = commit & is_threshold_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reg_valid <= '0;
            reg_write <= 1'b0;
            reg_queue <= '0;
            reg_wdata <= '0;
        end else begin
            for (int p = 0; p < PORTS; p++) begin
                reg_valid[p] <= threshold_access & (address_q[5:3] == 3'(p));
            end
            if (threshold_access) begin
                reg_write <= is_write_q;
                reg_queue <= address_q[2:0];
                reg_wdata <= wdata_q[6:0];
            end
        end
    end

    logic [6:0] threshold_read;

    assign threshold_read = reg_rdata[address_q[5:3]*7 +: 7];

    // SEQUENCE AND REPLY
    // The reply is formed a cycle after the checks, to keep the error priority off the
    // 64-bit reply register.
    logic [1:0]  wait_q;
    logic [2:0]  error_reason_q;
    logic [31:0] read_data_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
            wait_q <= '0;
            error_reason_q <= '0;
            read_data_q <= '0;
            reply_valid <= 1'b0;
            reply_data <= '0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (accept) begin
                        state_q <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    error_reason_q <= error_reason;
                    read_data_q <= read_data;
                    if (commit && is_threshold_q && is_read_q) begin
                        state_q <= THRESHOLD_WAIT;
                        wait_q <= THRESHOLD_WAIT_CYCLES;
                    end else begin
                        state_q <= FORM;
                    end
                end
                THRESHOLD_WAIT: begin
                    if (wait_q == 2'd0) begin
                        state_q <= FORM;
                        read_data_q <= {25'b0, threshold_read};
                    end else begin
                        wait_q <= wait_q - 2'd1;
                    end
                end
                FORM: begin
                    state_q <= REPLY;
                    reply_valid <= 1'b1;
                    if (error_reason_q != 3'd0) begin
                        reply_data <= {CODE_ERROR, tag_q, address_q, 29'b0, error_reason_q};
                    end else if (is_write_q) begin
                        reply_data <= {CODE_WRITE_DONE, tag_q, address_q, 32'b0};
                    end else begin
                        reply_data <= {CODE_READ_DATA, tag_q, address_q, read_data_q};
                    end
                end
                // The reply stays valid until its beat is taken at the port, and the
                // serializer keeps track of having sent it.
                REPLY: begin
                    if (reply_taken) begin
                        state_q <= IDLE;
                        reply_valid <= 1'b0;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // READY
    // The reset term clears cfg_ready without waiting for an edge, so no beat is
    // accepted on the first edge of a reset.
    assign cfg_ready = (state_q == IDLE) & (guard_q == 4'd0) & ~clearing_q & port_rst_n;

endmodule
