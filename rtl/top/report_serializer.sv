// Report stream serializer for culprit records and configuration replies.
module report_serializer
    import gyrolite_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   port_rst_n,
    input  logic                   reply_valid,
    input  logic [63:0]            reply_data,
    output logic                   reply_taken,
    input  logic                   record_valid,
    input  logic [RECORD_BITS-1:0] record_data,
    output logic                   record_take,
    output logic                   rpt_valid,
    input  logic                   rpt_ready,
    output logic [63:0]            rpt_data,
    output logic                   rpt_last
);

    logic        beat_valid_q;  // port register
    logic [63:0] beat_data_q;
    logic        beat_last_q;
    logic        beat_reply_q;
    logic        skid_valid_q;  // holds the beat offered while the port was stalled
    logic [63:0] skid_data_q;
    logic        skid_last_q;
    logic        skid_reply_q;
    logic        low_pending_q; // second beat of a record still to send
    logic [63:0] low_data_q;

    // BEAT OFFER
    // The offer and the pops behind it depend on flops only. An empty skid register
    // stands in for rpt_ready, which keeps the late west-edge input off the merge.
    logic        reply_staged;
    logic        reply_waiting;
    logic        reply_overtake;
    logic        offer_low;
    logic        offer_reply;
    logic        offer_record;
    logic        offer_valid;
    logic        offer_last;
    logic [63:0] offer_data;
    logic        issue;

    assign reply_staged = (beat_valid_q & beat_reply_q) | (skid_valid_q & skid_reply_q);
    assign reply_waiting = reply_valid & ~reply_staged;

    // A record whose first beat is still in the skid register has not reached the
    // stream, so a waiting reply goes to the port ahead of it. The reply then leaves at
    // the record boundary as it would without the skid register.
    assign reply_overtake = reply_waiting & skid_valid_q & ~skid_last_q;

    assign offer_low = low_pending_q & ~reply_overtake;
    assign offer_reply = reply_waiting & (~low_pending_q | reply_overtake);
    assign offer_record = ~low_pending_q & ~reply_waiting & record_valid;
    assign offer_valid = offer_low | offer_reply | offer_record;
    assign offer_last = offer_low | offer_reply;

    always_comb begin
        if (offer_low) begin
            offer_data = low_data_q;
        end else if (offer_reply) begin
            offer_data = reply_data;
        end else begin
            offer_data = record_data[127:64];
        end
    end

    assign issue = ~skid_valid_q & offer_valid;
    assign record_take = ~skid_valid_q & offer_record;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_pending_q <= 1'b0;
        end else if (issue && offer_record) begin
            low_pending_q <= 1'b1;
        end else if (issue && offer_low) begin
            low_pending_q <= 1'b0;
        end
    end

    // The low half follows the record input until it is pending.
    always_ff @(posedge clk) begin
        if (!low_pending_q) begin
            low_data_q <= record_data[63:0];
        end
    end

    // SKID REGISTER
    // An empty skid register follows the offer, so only its valid bit sees rpt_ready.
    logic beat_load;
    logic from_skid;

    assign beat_load = ~beat_valid_q | rpt_ready;
    assign from_skid = skid_valid_q & ~reply_overtake;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_valid_q <= 1'b0;
        end else if (beat_load) begin
            skid_valid_q <= skid_valid_q & reply_overtake;
        end else if (!skid_valid_q) begin
            skid_valid_q <= offer_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid_q) begin
            skid_data_q <= offer_data;
            skid_last_q <= offer_last;
            skid_reply_q <= offer_reply;
        end
    end

    // PORT REGISTER
    // rpt_ready only enables this register, and every input of its multiplexer
    // comes from a flop.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
        end else if (beat_load) begin
            beat_valid_q <= skid_valid_q | offer_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (beat_load) begin
            if (from_skid) begin
                beat_data_q <= skid_data_q;
                beat_last_q <= skid_last_q;
                beat_reply_q <= skid_reply_q;
            end else begin
                beat_data_q <= offer_data;
                beat_last_q <= offer_last;
                beat_reply_q <= offer_reply;
            end
        end
    end

    // A reply counts as taken only at the port, which keeps the decoder from accepting
    // a new request while the old reply is still in the skid or port register.
    assign reply_taken = rpt_valid & rpt_ready & beat_reply_q;

    // PORT GATING
    // The reset clears rpt_valid without waiting for an edge, so no beat can be taken
    // on the first edge of a reset. Data and last follow rpt_valid.
    assign rpt_valid = beat_valid_q & port_rst_n;
    assign rpt_data = beat_data_q & {64{rpt_valid}};
    assign rpt_last = beat_last_q & rpt_valid;

endmodule
