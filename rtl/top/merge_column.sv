// One column of the record merge: two port FIFOs and the stage towards the west end.
module merge_column
    import gyrolite_pkg::*;
#(
    parameter int COLUMN = 0
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic [1:0]                     slice_valid,
    input  logic [2*SLICE_RECORD_BITS-1:0] slice_data,
    input  logic                           upstream_valid,
    input  logic [RECORD_BITS-1:0]         upstream_data,
    input  logic [3:0]                     upstream_busy, // ports east of the column with records waiting
    output logic                           upstream_take,
    output logic                           out_valid,
    output logic [RECORD_BITS-1:0]         out_data,
    output logic [3:0]                     out_busy,
    input  logic                           out_take,
    output logic [1:0]                     drop
);

    localparam logic [2:0] FIRST_PORT = 3'(2 * COLUMN);

    logic [1:0]                   fifo_drop;
    logic [1:0]                   fifo_pop;
    logic [1:0]                   fifo_nonempty;
    logic [SLICE_RECORD_BITS-1:0] fifo_head [2];

    logic       own_request;
    logic       slot_free;
    logic       contest;
    logic       grant_upstream;
    logic       grant_own;
    logic       own_pick;
    logic       last_pick_q;
    logic [3:0] own_busy;
    logic [3:0] upstream_weight;
    logic [3:0] balance_q;       // two's complement, -5 to 2

    // PORT FIFOS
    for (genvar i = 0; i < 2; i++) begin : g_fifo
        record_fifo u_fifo (
            .clk       (clk),
            .rst_n     (rst_n),
            .push      (slice_valid[i]),
            .push_data (slice_data[i*SLICE_RECORD_BITS +: SLICE_RECORD_BITS]),
            .drop      (fifo_drop[i]),
            .pop       (fifo_pop[i]),
            .nonempty  (fifo_nonempty[i]),
            .head_data (fifo_head[i])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drop <= '0;
        end else begin
            drop <= fifo_drop;
        end
    end

    // BUSY PORTS
    assign own_busy = 4'(fifo_nonempty[0]) + 4'(fifo_nonempty[1]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_busy <= '0;
        end else begin
            out_busy <= own_busy + upstream_busy;
        end
    end

    // ARBITRATION
    // The output stage refills only when it was empty at the start of the cycle, so
    // no ready path runs along the spine. One record every two cycles still keeps
    // the two-beat serializer busy.
    // When both sides compete, an upstream grant adds the own busy count to the
    // balance and an own grant takes the upstream count from it, so the two sides are
    // granted in the ratio of their busy ports. A record waiting east of a column
    // whose FIFOs have just emptied weighs as one port, so it is never starved.
    assign own_request = |fifo_nonempty;
    assign slot_free = ~out_valid;
    assign contest = own_request & upstream_valid;
    assign grant_upstream = slot_free & upstream_valid & (~own_request | balance_q[3] | (balance_q == 4'd0));
    assign grant_own = slot_free & own_request & ~grant_upstream;
    assign own_pick = fifo_nonempty[1] & (~fifo_nonempty[0] | ~last_pick_q);
    assign fifo_pop[0] = grant_own & ~own_pick;
    assign fifo_pop[1] = grant_own & own_pick;
    assign upstream_take = grant_upstream;
    assign upstream_weight = (upstream_busy == 4'd0) ? 4'd1 : upstream_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            balance_q <= '0;
            last_pick_q <= 1'b0;
        end else begin
            if (grant_own) begin
                last_pick_q <= own_pick;
            end
            if (contest && grant_upstream) begin
                balance_q <= balance_q + own_busy;
            end else if (contest && grant_own) begin
                balance_q <= balance_q - upstream_weight;
            end
        end
    end

    // OUTPUT STAGE
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (grant_upstream || grant_own) begin
            out_valid <= 1'b1;
        end else if (out_take) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_upstream) begin
            out_data <= upstream_data;
        end else if (grant_own) begin
            out_data <= {FIRST_PORT[2:1], own_pick, fifo_head[own_pick]};
        end
    end

endmodule
