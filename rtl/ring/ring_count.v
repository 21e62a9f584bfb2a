// ============================================================================
// ring_count.v
// Ring event counters and status crossing to core
// ============================================================================

module ring_count (
    input  wire         clk,
    input  wire [2:0]   rst,
    input  wire [2:0]   brst,

    input  wire         accept_valid,
    input  wire         accept_head,
    input  wire [15:0]  accept_events,
    input  wire         discard_valid,
    input  wire         discard_head,
    input  wire [15:0]  discard_events,
    input  wire         commit_valid,
    input  wire         commit_head,
    input  wire [15:0]  commit_events,
    input  wire         push_valid,
    input  wire         push_head,
    input  wire [15:0]  push_events,
    input  wire         flush,

    input  wire [1:0]   sec_add,
    input  wire [1:0]   ded_add,

    input  wire [18:0]  level,
    input  wire         trained,
    input  wire         full,
    input  wire         train_failed,
    input  wire         link_down,

    input  wire         core_clk,
    input  wire [2:0]   core_rst,
    input  wire         link_sec,
    input  wire         link_ded,
    output reg  [31:0]  st_level,
    output reg  [31:0]  st_sec,
    output reg  [31:0]  st_ded,
    output reg  [31:0]  st_lost_a,
    output reg  [31:0]  st_lost_b,
    output reg  [31:0]  st_pushed_a,
    output reg  [31:0]  st_pushed_b,
    output reg          st_trained,
    output reg          st_full,
    output reg          st_train_failed,
    output reg          st_link_quiet
);
    // ------------------------------------------------------------------------
    // Held, lost and pushed events per head (board reset only)
    // ------------------------------------------------------------------------
    // The domain reset is sampled as a level here, on purpose.
    wire domain_reset_seen;
    sync_level_copies u_domain_seen (.clk(clk), .rst(brst), .d(rst), .q(domain_reset_seen));

    // Events are registered before they are summed, so no sum follows the
    // controller's decisions in the same cycle.
    wire        e_accept, e_discard, e_commit, e_push, e_flush;
    wire [3:0]  e_head;
    wire [15:0] e_accept_events, e_discard_events, e_commit_events, e_push_events;
    tmr_reg #(.W(9)) u_event_flags (.clk(clk), .rst(brst), .en(1'b1),
        .d({accept_valid, discard_valid, commit_valid, push_valid, flush,
            accept_head, discard_head, commit_head, push_head}),
        .q({e_accept, e_discard, e_commit, e_push, e_flush, e_head}));
    tmr_reg #(.W(64)) u_event_counts (.clk(clk), .rst(brst), .en(1'b1),
        .d({accept_events, discard_events, commit_events, push_events}),
        .q({e_accept_events, e_discard_events, e_commit_events, e_push_events}));

    // three operands through a carry-save stage into one carry chain
    function [31:0] carry_save_sum;
        input [31:0] a, b, c;
        reg   [31:0] s;
        reg   [30:0] carry;
        begin
            s     = a ^ b ^ c;
            carry = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
            carry_save_sum = s + {carry, 1'b0};
        end
    endfunction

    // The clear terms are registered with the operands below, so a domain
    // reset or a flush meets the same events as before, one cycle later.
    wire in_clear, ring_clear;
    tmr_reg #(.W(2)) u_clear (.clk(clk), .rst(brst), .en(1'b1),
        .d({domain_reset_seen, domain_reset_seen || e_flush}), .q({in_clear, ring_clear}));

    wire [17:0] in_ev     [0:1];
    wire [31:0] ring_ev   [0:1];
    wire [31:0] lost      [0:1];
    wire [31:0] pushed    [0:1];

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_head
            // Each head's operands are selected and registered, and accepted
            // less discarded is formed there, so every sum below is one
            // carry chain after one level of logic.
            wire [15:0] add_accept  = (e_accept  && e_head[3] == h) ? e_accept_events  : 16'd0;
            wire [15:0] sub_discard = (e_discard && e_head[2] == h) ? e_discard_events : 16'd0;
            wire [15:0] sub_commit  = (e_commit  && e_head[1] == h) ? e_commit_events  : 16'd0;
            wire [15:0] sub_push    = (e_push    && e_head[0] == h) ? e_push_events    : 16'd0;

            wire [17:0] net_in;
            wire [15:0] commit_ev, discard_ev, push_ev;
            tmr_reg #(.W(66)) u_operands (.clk(clk), .rst(brst), .en(1'b1),
                .d({{2'd0, add_accept} - {2'd0, sub_discard}, sub_commit, sub_discard, sub_push}),
                .q({net_in, commit_ev, discard_ev, push_ev}));

            // a domain reset loses everything held, a flush loses the ring part
            wire [17:0] in_base   = in_clear ? 18'd0 : in_ev[h];
            wire [31:0] ring_base = ring_clear ? 32'd0 : ring_ev[h];
            wire [17:0] in_loss   = in_clear ? in_ev[h] : 18'd0;
            wire [31:0] ring_loss = ring_clear ? ring_ev[h] : 32'd0;

            // base - commit + net and base + commit - push, each through a
            // carry-save stage, with the two's complement ones in the carry
            wire [17:0] commit_neg = ~{2'd0, commit_ev};
            wire [31:0] push_neg   = ~{16'd0, push_ev};
            wire [31:0] commit_pos = {16'd0, commit_ev};
            wire [17:0] in_sum     = in_base ^ commit_neg ^ net_in;
            wire [16:0] in_carry   = (in_base[16:0] & commit_neg[16:0]) | (in_base[16:0] & net_in[16:0])
                                   | (commit_neg[16:0] & net_in[16:0]);
            wire [31:0] ring_sum   = ring_base ^ commit_pos ^ push_neg;
            wire [30:0] ring_carry = (ring_base[30:0] & commit_pos[30:0]) | (ring_base[30:0] & push_neg[30:0])
                                   | (commit_pos[30:0] & push_neg[30:0]);

            tmr_reg #(.W(18)) u_in_ev   (.clk(clk), .rst(brst), .en(1'b1),
                                         .d(in_sum + {in_carry, 1'b1}), .q(in_ev[h]));
            tmr_reg #(.W(32)) u_ring_ev (.clk(clk), .rst(brst), .en(1'b1),
                                         .d(ring_sum + {ring_carry, 1'b1}), .q(ring_ev[h]));

            // The losses of a cycle are registered in two parts, the ring
            // part without an add, and summed into the count a cycle later,
            // so the lost count lags by one cycle.
            wire [18:0] loss_in;
            wire [31:0] loss_ring;
            tmr_reg #(.W(19)) u_loss_in   (.clk(clk), .rst(brst), .en(1'b1),
                                           .d({1'b0, in_loss} + {3'd0, discard_ev}), .q(loss_in));
            tmr_reg #(.W(32)) u_loss_ring (.clk(clk), .rst(brst), .en(1'b1), .d(ring_loss), .q(loss_ring));
            tmr_reg #(.W(32)) u_lost      (.clk(clk), .rst(brst), .en(1'b1),
                                           .d(carry_save_sum(lost[h], {13'd0, loss_in}, loss_ring)), .q(lost[h]));
            tmr_reg #(.W(32)) u_pushed  (.clk(clk), .rst(brst), .en(1'b1), .d(pushed[h] + {16'd0, push_ev}), .q(pushed[h]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // RAM error counts (domain reset)
    // ------------------------------------------------------------------------
    wire [31:0] sec, ded;
    tmr_reg #(.W(32)) u_sec (.clk(clk), .rst(rst), .en(|sec_add), .d(sec + {30'd0, sec_add}), .q(sec));
    tmr_reg #(.W(32)) u_ded (.clk(clk), .rst(rst), .en(|ded_add), .d(ded + {30'd0, ded_add}), .q(ded));

    // ------------------------------------------------------------------------
    // Status snapshot handshake
    // ------------------------------------------------------------------------
    // The snapshot is held while a request is open, so the core side copies a
    // stable word. An upset in either copy lasts until the next snapshot.
    wire       snap_req, snap_ack_sync, snap_ack;
    wire [2:0] snap_req_copies, snap_ack_copies;
    wire       snap_take = (snap_ack_sync == snap_req);
    tmr_reg_copies u_snap_req (.clk(clk), .rst(brst), .en(snap_take), .d(~snap_req), .q(snap_req),
                               .copies(snap_req_copies));
    sync_level_copies u_snap_ack_sync (.clk(clk), .rst(brst), .d(snap_ack_copies), .q(snap_ack_sync));

    reg [18:0] snap_level;
    reg [31:0] snap_sec, snap_ded;
    reg [31:0] snap_lost_a, snap_lost_b, snap_pushed_a, snap_pushed_b;
    reg [3:0]  snap_flags;
    always @(posedge clk)
        if (snap_take) begin
            snap_level    <= level;
            snap_sec      <= sec;
            snap_ded      <= ded;
            snap_lost_a   <= lost[0];
            snap_lost_b   <= lost[1];
            snap_pushed_a <= pushed[0];
            snap_pushed_b <= pushed[1];
            snap_flags    <= {trained, full, train_failed, !trained || link_down};
        end

    wire snap_req_sync;
    wire snap_copy = (snap_req_sync != snap_ack);
    sync_level_copies u_snap_req_sync (.clk(core_clk), .rst(core_rst), .d(snap_req_copies), .q(snap_req_sync));
    tmr_reg_copies u_snap_ack (.clk(core_clk), .rst(core_rst), .en(snap_copy), .d(~snap_ack), .q(snap_ack),
                               .copies(snap_ack_copies));

    wire core_reset;
    tmr_vote3 u_core_reset (.in(core_rst), .out(core_reset));

    // link FIFO errors, counted in the core and added at each copy
    wire [31:0] link_sec_count, link_ded_count;
    tmr_reg #(.W(32)) u_link_sec (.clk(core_clk), .rst(core_rst), .en(link_sec),
                                  .d(link_sec_count + 32'd1), .q(link_sec_count));
    tmr_reg #(.W(32)) u_link_ded (.clk(core_clk), .rst(core_rst), .en(link_ded),
                                  .d(link_ded_count + 32'd1), .q(link_ded_count));

    always @(posedge core_clk or posedge core_reset)
        if (core_reset) begin
            st_level        <= 32'd0;
            st_sec          <= 32'd0;
            st_ded          <= 32'd0;
            st_lost_a       <= 32'd0;
            st_lost_b       <= 32'd0;
            st_pushed_a     <= 32'd0;
            st_pushed_b     <= 32'd0;
            st_trained      <= 1'b0;
            st_full         <= 1'b0;
            st_train_failed <= 1'b0;
            st_link_quiet   <= 1'b0;
        end else if (snap_copy) begin
            st_level        <= {13'd0, snap_level};
            st_sec          <= snap_sec + link_sec_count;
            st_ded          <= snap_ded + link_ded_count;
            st_lost_a       <= snap_lost_a;
            st_lost_b       <= snap_lost_b;
            st_pushed_a     <= snap_pushed_a;
            st_pushed_b     <= snap_pushed_b;
            {st_trained, st_full, st_train_failed, st_link_quiet} <= snap_flags;
        end
endmodule
