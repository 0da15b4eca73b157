// IEEE 1149.1 test access port with the memory BIST control and status registers.
module jtag_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        bist_select,
    output logic        bist_run,
    input  logic        bist_done,
    input  logic        bist_active,
    input  logic [63:0] bist_fail
);

    localparam logic [31:0] IDCODE_VALUE = 32'h1B7A_1DEB;
    localparam logic [3:0]  IDCODE = 4'b0001;
    localparam logic [3:0]  BIST_CTRL = 4'b1000;
    localparam logic [3:0]  BIST_STATUS = 4'b1001;
    localparam int          STATUS_BITS = 67;

    // controller states, Test-Logic-Reset at 0 for the asynchronous clear
    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
    localparam logic [3:0] CAPTURE_DR       = 4'd3;
    localparam logic [3:0] SHIFT_DR         = 4'd4;
    localparam logic [3:0] EXIT1_DR         = 4'd5;
    localparam logic [3:0] PAUSE_DR         = 4'd6;
    localparam logic [3:0] EXIT2_DR         = 4'd7;
    localparam logic [3:0] UPDATE_DR        = 4'd8;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
    localparam logic [3:0] CAPTURE_IR       = 4'd10;
    localparam logic [3:0] SHIFT_IR         = 4'd11;
    localparam logic [3:0] EXIT1_IR         = 4'd12;
    localparam logic [3:0] PAUSE_IR         = 4'd13;
    localparam logic [3:0] EXIT2_IR         = 4'd14;
    localparam logic [3:0] UPDATE_IR        = 4'd15;

    logic       clear_n;
    logic [3:0] state;
    logic [3:0] state_next;

    // Scan test holds the asynchronous clear off.
    assign clear_n = trst_n | test_mode;

    // CONTROLLER
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    async_clear_flop #(
        .WIDTH (4)
    ) u_state (
        .clk     (tck),
        .clear_n (clear_n),
        .d       (state_next),
        .scan_in (4'b0),
        .scan_en (scan_en),
        .q       (state)
    );

    // INSTRUCTION REGISTER
    // The instruction is stored as its XOR with IDCODE, so that the asynchronous
    // clear selects IDCODE.
    logic [3:0] ir_shift_q;
    logic [3:0] instruction_stored;
    logic [3:0] instruction_stored_next;
    logic [3:0] instruction;

    always_ff @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            ir_shift_q <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift_q <= {tdi, ir_shift_q[3:1]};
        end
    end

    always_comb begin
        if (state == TEST_LOGIC_RESET) begin
            instruction_stored_next = 4'b0000;
        end else if (state == UPDATE_IR) begin
            instruction_stored_next = ir_shift_q ^ IDCODE;
        end else begin
            instruction_stored_next = instruction_stored;
        end
    end

    async_clear_flop #(
        .WIDTH (4)
    ) u_instruction (
        .clk     (tck),
        .clear_n (clear_n),
        .d       (instruction_stored_next),
        .scan_in (4'b0),
        .scan_en (scan_en),
        .q       (instruction_stored)
    );

    assign instruction = instruction_stored ^ IDCODE;

    // BIST STATUS SOURCES
    // Only done is synchronized. The fail bits and active are static once done is
    // set, and the status is read only after that.
    logic done_sync;

    sync_2ff u_done_sync (
        .clk (tck),
        .d   (bist_done),
        .q   (done_sync)
    );

    // DATA REGISTERS
    logic [STATUS_BITS-1:0] dr_shift_q;
    logic [1:0]             bist_control;
    logic [1:0]             bist_control_next;
    logic                   select_idcode;
    logic                   select_control;
    logic                   select_status;
    logic                   select_bypass;

    assign select_idcode = instruction == IDCODE;
    assign select_control = instruction == BIST_CTRL;
    assign select_status = instruction == BIST_STATUS;
    assign select_bypass = ~select_idcode & ~select_control & ~select_status;

    // Serial data enters at the top bit of the selected register.
    always_ff @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            dr_shift_q <= '0;
            if (select_idcode) begin
                dr_shift_q[31:0] <= IDCODE_VALUE;
            end
            if (select_control) begin
                dr_shift_q[1:0] <= bist_control;
            end
            if (select_status) begin
                dr_shift_q <= {bist_fail, bist_active, |bist_fail, done_sync};
            end
        end else if (state == SHIFT_DR) begin
            dr_shift_q <= {tdi, dr_shift_q[STATUS_BITS-1:1]};
            if (select_idcode) begin
                dr_shift_q[31] <= tdi;
            end
            if (select_control) begin
                dr_shift_q[1] <= tdi;
            end
            if (select_bypass) begin
                dr_shift_q[0] <= tdi;
            end
        end
    end

    // The edge that enters Test-Logic-Reset clears the control, so it is clear in that
    // state whether trst_n or tms brought the controller there.
    always_comb begin
        if (state_next == TEST_LOGIC_RESET) begin
            bist_control_next = 2'b00;
        end else if (state == UPDATE_DR && select_control) begin
            bist_control_next = dr_shift_q[1:0];
        end else begin
            bist_control_next = bist_control;
        end
    end

    async_clear_flop #(
        .WIDTH (2)
    ) u_bist_control (
        .clk     (tck),
        .clear_n (clear_n),
        .d       (bist_control_next),
        .scan_in (2'b0),
        .scan_en (scan_en),
        .q       (bist_control)
    );

    assign bist_select = bist_control[0];
    assign bist_run = bist_control[1];

    // TDO
    // Launched on the falling edge of tck and cleared with the controller.
    logic tck_n;
    logic tdo_next;

    assign tck_n = ~tck;

    always_comb begin
        if (state == SHIFT_IR) begin
            tdo_next = ir_shift_q[0];
        end else if (state == SHIFT_DR) begin
            tdo_next = dr_shift_q[0];
        end else begin
            tdo_next = 1'b0;
        end
    end

    async_clear_flop u_tdo (
        .clk     (tck_n),
        .clear_n (clear_n),
        .d       (tdo_next),
        .scan_in (1'b0),
        .scan_en (scan_en),
        .q       (tdo)
    );

endmodule
