// ============================================================================
// rx_drain.v
// Core side of the receiver: drain, loss marks, tallies
// ============================================================================

module rx_drain (
    input  wire        clk,
    input  wire [2:0]  rst,
    input  wire [2:0]  brst,

    input  wire        fifo_valid,
    output wire        fifo_ready,
    input  wire [43:0] fifo_data,
    input  wire        fifo_corrected,
    input  wire        fifo_uncorrectable,
    input  wire        fifo_up,
    output wire        fifo_hold,
    output wire        rx_hold,

    input  wire [2:0]  presence_async,
    input  wire [2:0]  rx_down_async,
    input  wire [11:0] bad_gray,
    input  wire [11:0] resync_gray,
    input  wire [11:0] reset_gray,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [5:0]  out_kind,
    output wire [19:0] out_time,
    output wire [8:0]  out_x,
    output wire [7:0]  out_y,
    output wire        out_pol,
    output wire [1:0]  out_check,

    output wire        joined,
    output wire        cnt_bad_word,
    output wire        cnt_drop_resync,
    output wire        cnt_lost,
    output wire        cnt_drop_token,
    output wire [31:0] drop_reset_count,

    output wire        err_valid,
    output wire [7:0]  err_ram,
    output wire [15:0] err_addr,
    output wire [1:0]  err_type
);
`include "token.vh"

    localparam [1:0] RUN = 2'd0, DRAIN = 2'd1, MARK = 2'd2, HOLD = 2'd3;

    wire reset;
    tmr_vote3 u_reset (.in(rst), .out(reset));

    // ------------------------------------------------------------------------
    // Clock presence and rx reset state
    // ------------------------------------------------------------------------
    wire presence, presence_last, rx_down;
    sync_level_copies u_presence (.clk(clk), .rst(rst), .d(presence_async), .q(presence));
    sync_level_copies u_rx_down  (.clk(clk), .rst(rst), .d(rx_down_async),  .q(rx_down));
    tmr_reg #(.W(1)) u_presence_last (.clk(clk), .rst(rst), .en(1'b1), .d(presence), .q(presence_last));

    wire [6:0] quiet;
    wire       clock_lost = quiet[6];
    wire [6:0] quiet_n    = (presence != presence_last) ? 7'd0 : clock_lost ? quiet : quiet + 7'd1;
    tmr_reg #(.W(7)) u_quiet (.clk(clk), .rst(rst), .en(1'b1), .d(quiet_n), .q(quiet));

    // ------------------------------------------------------------------------
    // Capture and output stages
    // ------------------------------------------------------------------------
    // The FIFO word arrives late, after the EBR and the decoder, so it only
    // lands in the capture register. An uncorrectable word is dropped on its
    // way to the output register. The receiver writes the kind code, and the
    // check bits and a mark's copy of its time are formed from the decoded
    // word as it is captured. Every unit behind checks them before it acts.
    wire [1:0]  state;
    wire [3:0]  timer;
    wire        captured, held;
    wire        is_joined;
    wire [19:0] last_time;
    wire [8:0]  read_address;

    reg  [45:0] capture_data, hold_data;
    reg         capture_corrected, capture_double;
    reg  [8:0]  capture_address;

    // The check bits of the FIFO word and the check of the held token
    // (token_check and token_good) are built from parity groups of at most
    // four bits, each kept as a net of its own, with the mark decision last.
    // Synthesis otherwise chains the parities behind the kind decode and the
    // output queue read.
    (* keep *) wire       fifo_mark    = kind_mark(fifo_data[43:38]);
    (* keep *) wire [4:0] copy_groups  = {^fifo_data[37:36], ^fifo_data[35:32], ^fifo_data[31:28],
                                          ^fifo_data[27:24], ^fifo_data[23:20]};
    (* keep *) wire [4:0] place_groups = {^fifo_data[17:16], ^fifo_data[15:12], ^fifo_data[11:8],
                                          ^fifo_data[7:4],   ^fifo_data[3:0]};

    wire [5:0]  fifo_kind   = token_kind(fifo_data[43:38]);
    wire [17:0] fifo_place  = fifo_mark ? mark_copy(fifo_data[37:18]) : fifo_data[17:0];
    wire        copy_parity = ^copy_groups;
    wire [1:0]  fifo_check  = {copy_parity ^ fifo_data[19] ^ fifo_data[18],
                               fifo_mark ? copy_parity : ^place_groups};
    wire [17:0] lost_copy   = mark_copy(last_time);

    (* keep *) wire       hold_mark   = kind_mark(hold_data[45:40]);
    (* keep *) wire       hold_plain  = hold_data[45:40] == KIND_EVENT || hold_data[45:40] == KIND_TIME;
    (* keep *) wire [4:0] hold_times  = {^hold_data[39:36], ^hold_data[35:32], ^hold_data[31:28],
                                         ^hold_data[27:24], ^hold_data[23:20]};
    (* keep *) wire [4:0] hold_places = {^hold_data[19:16], ^hold_data[15:12], ^hold_data[11:8],
                                         ^hold_data[7:4],   ^hold_data[3:2]};

    wire hold_time_ok  = ^hold_times == hold_data[1];
    wire hold_place_ok = ^hold_places == hold_data[0];
    wire hold_good     = hold_mark ? (hold_time_ok || hold_place_ok) : (hold_plain && hold_time_ok && hold_place_ok);

    wire discard = held && !hold_good;
    assign cnt_drop_token = discard;

    // A held token that fails its check is dropped at once, but its stage
    // counts as free only from the next cycle. This keeps the check off the
    // FIFO read, at the cost of one cycle per dropped token.
    wire accept  = (state == RUN) || (state == DRAIN);
    wire free    = !held || out_ready;
    wire advance = captured && (capture_double || free);
    assign fifo_ready = accept && (!captured || advance);
    wire pop     = fifo_valid && fifo_ready;

    wire load_lost = (state == MARK) && free && !captured;
    wire load      = advance && !capture_double;
    wire deliver   = held && hold_good && out_ready;

    tmr_reg #(.W(1)) u_captured (.clk(clk), .rst(rst), .en(1'b1), .d(pop || (captured && !advance)), .q(captured));
    tmr_reg #(.W(1)) u_held (.clk(clk), .rst(rst), .en(1'b1), .d(load || load_lost || (held && hold_good && !out_ready)), .q(held));

    always @(posedge clk or posedge reset)
        if (reset) begin
            capture_data      <= 46'd0;
            capture_corrected <= 1'b0;
            capture_double    <= 1'b0;
            capture_address   <= 9'd0;
        end else if (pop) begin
            capture_data      <= {fifo_kind, fifo_data[37:18], fifo_place, fifo_check};
            capture_corrected <= fifo_corrected;
            capture_double    <= fifo_uncorrectable;
            capture_address   <= read_address;
        end

    always @(posedge clk or posedge reset)
        if (reset)
            hold_data <= 46'd0;
        else if (load_lost)
            hold_data <= {KIND_LOST, last_time, lost_copy, token_check(last_time, lost_copy[17:9], lost_copy[8:1], lost_copy[0])};
        else if (load)
            hold_data <= capture_data;

    assign out_valid = held && hold_good;
    assign out_kind  = token_kind(hold_data[45:40]);
    assign out_time  = token_time(hold_data[45:40], hold_data[1:0], hold_data[39:20],
                                  hold_data[19:11], hold_data[10:3], hold_data[2]);
    assign out_x     = hold_data[19:11];
    assign out_y     = hold_data[10:3];
    assign out_pol   = hold_data[2];
    assign out_check = hold_data[1:0];

    wire join_out = deliver && out_kind == KIND_JOIN;
    wire lost_out = deliver && out_kind == KIND_LOST;

    tmr_reg #(.W(1)) u_joined (.clk(clk), .rst(rst), .en(join_out || lost_out), .d(join_out), .q(is_joined));
    tmr_reg #(.W(20)) u_last_time (.clk(clk), .rst(rst), .en(deliver), .d(out_time), .q(last_time));

    assign joined   = is_joined;
    assign cnt_lost = lost_out;

    // ------------------------------------------------------------------------
    // Loss sequence
    // ------------------------------------------------------------------------
    // Any loss runs to completion: drain what the FIFO holds, mark LOST if
    // joined, then hold the FIFO in reset until the rx domain is back. The
    // settle time covers the pointer synchronizers after the writer stops.
    reg  [1:0] state_n;
    reg  [3:0] timer_n;
    wire       settled = timer[3];

    always @* begin
        state_n = state;
        timer_n = settled ? timer : timer + 4'd1;
        case (state)
            RUN:
                if (clock_lost || rx_down) begin
                    state_n = DRAIN;
                    timer_n = 4'd0;
                end
            DRAIN:
                if (settled && !fifo_valid && !captured && !held) begin
                    state_n = is_joined ? MARK : HOLD;
                    timer_n = 4'd0;
                end
            MARK:
                if (load_lost) begin
                    state_n = HOLD;
                    timer_n = 4'd0;
                end
            default:
                if (settled && !clock_lost && !rx_down)
                    state_n = RUN;
        endcase
    end

    tmr_reg #(.W(2)) u_state (.clk(clk), .rst(rst), .en(1'b1), .d(state_n), .q(state));
    tmr_reg #(.W(4)) u_timer (.clk(clk), .rst(rst), .en(1'b1), .d(timer_n), .q(timer));

    // Both holds leave flops directly, because they drive asynchronous resets.
    tmr_reg #(.W(1)) u_fifo_hold (.clk(clk), .rst(rst), .en(1'b1), .d(state_n == HOLD), .q(fifo_hold));
    tmr_reg #(.W(1)) u_rx_hold (.clk(clk), .rst(rst), .en(1'b1), .d(state_n == HOLD && clock_lost), .q(rx_hold));

    // ------------------------------------------------------------------------
    // RAM error reports
    // ------------------------------------------------------------------------
    tmr_reg #(.W(9)) u_read_address (.clk(clk), .rst(rst), .en(pop || !fifo_up),
                                     .d(fifo_up ? read_address + 9'd1 : 9'd0), .q(read_address));

    wire report_n = advance && (capture_corrected || capture_double);
    tmr_reg #(.W(1)) u_report (.clk(clk), .rst(rst), .en(1'b1), .d(report_n), .q(err_valid));

    reg [8:0] report_address;
    reg       report_double;
    always @(posedge clk or posedge reset)
        if (reset) begin
            report_address <= 9'd0;
            report_double  <= 1'b0;
        end else if (report_n) begin
            report_address <= capture_address;
            report_double  <= capture_double;
        end

    // The decoder does not say which of the two blocks held the error, so
    // every report names the first.
    assign err_ram  = 8'd60;
    assign err_addr = {7'd0, report_address};
    assign err_type = report_double ? 2'd2 : 2'd1;

    // ------------------------------------------------------------------------
    // Tallies from the rx domain
    // ------------------------------------------------------------------------
    // The tallies start counting once the core has seen three beats and the
    // receiver runs. A head clock that is absent through the board reset
    // leaves the tally registers unsettled until its first edges, and the
    // receiver counts nothing before its own reset ends, which comes later.
    wire [1:0] beats;
    wire       live;
    wire       beat_seen = presence != presence_last;
    tmr_reg #(.W(2)) u_beats (.clk(clk), .rst(brst), .en(beat_seen && beats != 2'd3),
                              .d(beats + 2'd1), .q(beats));
    tmr_reg #(.W(1)) u_live (.clk(clk), .rst(brst), .en(state == RUN && beats == 2'd3),
                             .d(1'b1), .q(live));

    wire bad_pulse, resync_pulse, reset_pulse;
    rx_tally_pulse u_bad    (.clk(clk), .rst(brst), .arm(live), .gray_async(bad_gray),    .pulse(bad_pulse));
    rx_tally_pulse u_resync (.clk(clk), .rst(brst), .arm(live), .gray_async(resync_gray), .pulse(resync_pulse));
    rx_tally_pulse u_lossr  (.clk(clk), .rst(brst), .arm(live), .gray_async(reset_gray),  .pulse(reset_pulse));

    assign cnt_bad_word    = bad_pulse && !reset;
    assign cnt_drop_resync = resync_pulse && !reset;

    tmr_reg #(.W(32)) u_drop_reset (.clk(clk), .rst(brst), .en(reset_pulse),
                                    .d(drop_reset_count + 32'd1), .q(drop_reset_count));
endmodule
