// ============================================================================
// host_telem.v
// Command execution, error queue and telemetry packet generator
// ============================================================================

module host_telem (
    input  wire         clk,
    input  wire [2:0]   rst,

    // uplink commands
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [57:0]  cmd_data,

    // register file access
    output wire         wr_en,
    output wire [15:0]  wr_addr,
    output wire [31:0]  wr_data,
    output wire [15:0]  rd_addr,
    input  wire [31:0]  rd_data,
    input  wire         rd_hit,
    input  wire [1:0]   rd_err,
    input  wire [4:0]   rd_err_slot,
    output wire         seq_en,
    output wire [7:0]   seq,
    input  wire [15:0]  telem_period,
    input  wire [31:0]  err_lost,
    output wire [4:0]   err_lost_add,
    output reg  [31:0]  loss_value,

    // error reports: 9 unit sources, then the host's own RAMs
    input  wire [8:0]   err_valid,
    input  wire [71:0]  err_ram,
    input  wire [143:0] err_addr,
    input  wire [17:0]  err_type,
    output reg  [1:0]   err_ready,
    output reg          err_high,
    input  wire         cmd_corrected,
    input  wire         cmd_uncorrectable,
    input  wire [3:0]   cmd_addr_read,
    input  wire [1:0]   count_err,
    input  wire [4:0]   count_err_slot,
    input  wire         link_err_valid,
    output wire         link_err_ready,
    input  wire [7:0]   link_err_ram,
    input  wire [15:0]  link_err_addr,
    input  wire [1:0]   link_err_type,

    // packet words toward the link
    output wire         pkt_valid,
    input  wire         pkt_ready,
    input  wire [9:0]   pkt_level,
    output wire [60:0]  pkt_data
);
    localparam [1:0] KIND_STATUS = 2'd0;
    localparam [1:0] KIND_ERROR  = 2'd1;
    localparam [1:0] KIND_READ   = 2'd2;

    localparam [1:0] PHASE_IDLE   = 2'd0;
    localparam [1:0] PHASE_HEADER = 2'd1;
    localparam [1:0] PHASE_BODY   = 2'd2;
    localparam [1:0] PHASE_CRC    = 2'd3;

    localparam [7:0] STATUS_LENGTH = 8'd164;

    wire reset;
    tmr_vote3 u_vote (.in(rst), .out(reset));

    // ------------------------------------------------------------------------
    // Time base and telemetry period
    // ------------------------------------------------------------------------
    // Each tick is registered from the count a cycle before it. The period
    // compare is registered too. The count it reads moves only at a period
    // tick, so only a TELEM_PERIOD write that lands in the tick's own cycle
    // is seen one period later.
    wire [6:0]  us_prescale;
    wire [31:0] now_us;
    wire        us_tick;
    tmr_reg #(.W(7))  u_us_prescale (.clk(clk), .rst(rst), .en(1'b1), .d(us_tick ? 7'd0 : us_prescale + 1'b1), .q(us_prescale));
    tmr_reg           u_us_tick     (.clk(clk), .rst(rst), .en(1'b1), .d(!us_tick && us_prescale == 7'd88), .q(us_tick));
    tmr_reg #(.W(32)) u_now         (.clk(clk), .rst(rst), .en(us_tick), .d(now_us + 1'b1), .q(now_us));

    wire [9:0]  period_prescale;
    wire [15:0] period_count;
    wire        status_due;
    wire        period_tick, period_reached;
    wire        period_end  = period_tick && period_reached;
    tmr_reg           u_period_tick     (.clk(clk), .rst(rst), .en(1'b1), .d(period_prescale == 10'd1022), .q(period_tick));
    tmr_reg           u_period_reached  (.clk(clk), .rst(rst), .en(1'b1),
                                         .d((telem_period != 16'd0) && (period_count + 1'b1 >= telem_period)), .q(period_reached));
    wire        status_start;
    tmr_reg #(.W(10)) u_period_prescale (.clk(clk), .rst(rst), .en(1'b1), .d(period_prescale + 1'b1), .q(period_prescale));
    tmr_reg #(.W(16)) u_period_count    (.clk(clk), .rst(rst), .en(period_tick),
                                         .d(period_end ? 16'd0 : period_count + 1'b1), .q(period_count));
    tmr_reg           u_status_due      (.clk(clk), .rst(rst), .en(1'b1),
                                         .d(period_end || (status_due && !status_start)), .q(status_due));

    // ------------------------------------------------------------------------
    // Command execution
    // ------------------------------------------------------------------------
    // A command is taken from the FIFO into a holding register and executed
    // from there, so the FIFO output never reaches the register file.
    wire        held;
    reg  [57:0] command;
    wire        cmd_fire;
    assign cmd_ready = !held;
    tmr_reg u_held (.clk(clk), .rst(rst), .en(1'b1), .d((cmd_valid && !held) || (held && !cmd_fire)), .q(held));
    always @(posedge clk or posedge reset)
        if (reset)
            command <= 58'd0;
        else if (cmd_valid && !held)
            command <= cmd_data;

    wire [7:0]  cmd_seq   = command[57:50];
    wire [1:0]  cmd_op    = command[49:48];
    wire [15:0] cmd_addr  = command[47:32];
    wire [31:0] cmd_wdata = command[31:0];

    wire [1:0] phase, kind;
    wire       read_pending;
    wire       status_busy = (phase != PHASE_IDLE) && (kind == KIND_STATUS);
    wire       read_done;

    // A read waits three cycles with its address on the read port, because
    // the address, the first mux level and the data are registered. The wait
    // restarts after any status word. The port's address follows status_busy
    // a cycle late, so the wait is judged from a registered copy of it.
    wire cmd_is_read = (cmd_op == 2'd2);
    wire [2:0] addr_held;
    wire       status_seen;
    tmr_reg u_status_seen (.clk(clk), .rst(rst), .en(1'b1), .d(status_busy), .q(status_seen));
    assign cmd_fire    = held && (!cmd_is_read || (!read_pending && !status_seen && addr_held[2]));
    wire   addr_steady = held && cmd_is_read && !status_seen && !cmd_fire;
    tmr_reg #(.W(3)) u_addr_held (.clk(clk), .rst(rst), .en(1'b1),
                                  .d({addr_held[1:0] & {2{addr_steady}}, addr_steady}), .q(addr_held));

    assign wr_en   = cmd_fire && (cmd_op == 2'd1);
    assign wr_addr = cmd_addr;
    assign wr_data = cmd_wdata;
    assign seq_en  = cmd_fire;
    assign seq     = cmd_seq;

    wire [56:0] response;
    tmr_reg           u_read_pending (.clk(clk), .rst(rst), .en(1'b1),
                                      .d((cmd_fire && cmd_is_read) || (read_pending && !read_done)), .q(read_pending));
    tmr_reg #(.W(57), .INIT(57'd0)) u_response     (.clk(clk), .rst(rst), .en(cmd_fire && cmd_is_read),
                                      .d({cmd_seq, !rd_hit, cmd_addr, rd_data}), .q(response));

    // ------------------------------------------------------------------------
    // Error intake
    // ------------------------------------------------------------------------
    // Each source has an intake of 8 reports ahead of the queue. Reports of
    // type 0 and 3 stand for reports lost upstream and are only counted. A
    // corrected report is refused once its intake holds 4 or the queue is
    // above its high-water mark, so uncorrectable reports keep the room.
    localparam SOURCES = 14;
    localparam [9:0] HIGH_WATER = 10'd256;

    wire       queue_corrected, queue_uncorrectable;
    wire [8:0] queue_read_addr;

    // host RAM events, registered to keep the decoders off the intake. The
    // counter RAM's read port reports the errors of each read that is taken
    // (port_take, a read response or a status word loaded for sending), with
    // an intake of its own beside the pass's.
    wire       port_take;
    reg        cmd_event, count_event, queue_event, port_event;
    reg [1:0]  cmd_type, count_type, queue_type, port_type;
    reg [3:0]  cmd_where;
    reg [4:0]  count_where, port_where;
    reg [8:0]  queue_where;
    always @(posedge clk or posedge reset)
        if (reset) begin
            cmd_event   <= 1'b0;
            count_event <= 1'b0;
            queue_event <= 1'b0;
            port_event  <= 1'b0;
        end else begin
            cmd_event   <= cmd_corrected || cmd_uncorrectable;
            count_event <= |count_err;
            queue_event <= queue_corrected || queue_uncorrectable;
            port_event  <= port_take && (|rd_err);
        end
    always @(posedge clk) begin
        cmd_type    <= cmd_uncorrectable ? 2'd2 : 2'd1;
        count_type  <= count_err[1] ? 2'd2 : 2'd1;
        queue_type  <= queue_uncorrectable ? 2'd2 : 2'd1;
        port_type   <= rd_err[1] ? 2'd2 : 2'd1;
        cmd_where   <= cmd_addr_read;
        count_where <= count_err_slot;
        queue_where <= queue_read_addr;
        port_where  <= rd_err_slot;
    end

    // record: head, RAM, address, type
    wire [SOURCES-1:0]    arrive;
    wire [28*SOURCES-1:0] record;
    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : g_unit_source
            assign arrive[g] = err_valid[g];
            assign record[28*g +: 28] = {(g == 8) ? 2'd2 : {1'b0, g[0]}, err_ram[8*g +: 8],
                                         err_addr[16*g +: 16], err_type[2*g +: 2]};
        end
    endgenerate
    assign arrive[9]  = cmd_event;
    assign arrive[10] = queue_event;
    assign arrive[11] = count_event;
    assign arrive[12] = link_err_valid && link_err_ready;
    assign arrive[13] = port_event;
    assign record[28*9  +: 28] = {2'd2, 8'd147, 12'd0, cmd_where, cmd_type};
    assign record[28*10 +: 28] = {2'd2, 8'd146, 7'd0, queue_where, queue_type};
    assign record[28*11 +: 28] = {2'd2, 8'd148, 11'd0, count_where, count_type};
    assign record[28*12 +: 28] = {2'd2, link_err_ram, link_err_addr, link_err_type};
    assign record[28*13 +: 28] = {2'd2, 8'd148, 11'd0, port_where, port_type};

    wire                  queue_write, queue_room, queue_ready;
    wire [9:0]            queue_level, queue_level_seen;
    wire                  write_free = !queue_write || queue_room;
    wire [SOURCES-1:0]    waiting, drain, lost, lost_double;
    wire [28*SOURCES-1:0] front;
    wire [4*SOURCES-1:0]  filled;
    wire [16*SOURCES-1:0] loss_counts;
    wire [25*SOURCES-1:0] loss_firsts;

    // Fixed priority, lowest source first, found in groups of four. The
    // first waiting source of each group and the first group with one are
    // found side by side.
    localparam GROUPS = (SOURCES + 3) / 4;

    wire [4*GROUPS-1:0] padded = {{(4*GROUPS - SOURCES){1'b0}}, waiting};
    wire [4*GROUPS-1:0] group_first, first_waiting;
    wire [GROUPS-1:0]   group_any, group_pick;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            wire [3:0] w = padded[4*g +: 4];
            assign group_any[g]          = |w;
            assign group_first[4*g +: 4] = {w[3] && w[2:0] == 3'd0, w[2] && w[1:0] == 2'd0, w[1] && !w[0], w[0]};
            if (g == 0) begin : g_lowest
                assign group_pick[g] = group_any[g];
            end else begin : g_higher
                assign group_pick[g] = group_any[g] && group_any[g-1:0] == {g{1'b0}};
            end
        end
        for (g = 0; g < 4*GROUPS; g = g + 1) begin : g_first
            assign first_waiting[g] = group_first[g] && group_pick[g/4];
        end
    endgenerate
    assign drain = write_free ? first_waiting[SOURCES-1:0] : {SOURCES{1'b0}};

    // The fill of each intake and whether it holds a report are kept in
    // registers of their own beside the pointers, so the store decision and
    // the drain start from flip-flops.
    generate
        for (g = 0; g < SOURCES; g = g + 1) begin : g_intake
            wire [1:0] report_type = record[28*g +: 2];
            wire [2:0] head, tail;
            wire [3:0] count;
            wire       refused = (report_type == 2'd1) && (count[3] || count[2] || err_high);
            wire       store   = arrive[g] && !count[3] && !refused && (report_type == 2'd1 || report_type == 2'd2);
            assign lost[g] = arrive[g] && !store;

            // only a full intake refuses an uncorrectable report, so its loss
            // is known without the store decision
            assign lost_double[g] = arrive[g] && report_type[1] && (report_type[0] || count[3]);
            assign filled[4*g +: 4] = count;

            tmr_reg #(.W(3)) u_tail    (.clk(clk), .rst(rst), .en(store),    .d(tail + 3'd1), .q(tail));
            tmr_reg #(.W(3)) u_head    (.clk(clk), .rst(rst), .en(drain[g]), .d(head + 3'd1), .q(head));
            tmr_reg #(.W(4)) u_count   (.clk(clk), .rst(rst), .en(store != drain[g]),
                                        .d(store ? count + 4'd1 : count - 4'd1), .q(count));
            tmr_reg          u_waiting (.clk(clk), .rst(rst), .en(1'b1),
                                        .d(store || (waiting[g] && !(drain[g] && count == 4'd1))), .q(waiting[g]));

            (* ram_style = "distributed" *) reg [27:0] slots [0:7];
            always @(posedge clk)
                if (store)
                    slots[tail] <= record[28*g +: 28];
            assign front[28*g +: 28] = slots[head];

            // first lost uncorrectable report and the count of them
            wire [15:0] losses;
            wire [24:0] first;
            tmr_reg #(.W(16)) u_losses (.clk(clk), .rst(rst), .en(lost_double[g] && !(&losses)),
                                        .d(losses + 16'd1), .q(losses));
            tmr_reg #(.W(25)) u_first  (.clk(clk), .rst(rst), .en(lost_double[g] && !first[24]),
                                        .d({1'b1, record[28*g + 2 +: 24]}), .q(first));
            assign loss_counts[16*g +: 16] = losses;
            assign loss_firsts[25*g +: 25] = first;
        end
    endgenerate

    assign link_err_ready = !filled[4*12 + 3];

    // The filters (sources 2 and 3) hold their reports while their intake
    // holds more than two. Up to five reports are in flight between this
    // flag and the intake, so the intake of 8 never overflows.
    integer r;
    always @(posedge clk or posedge reset)
        if (reset) begin
            err_ready <= 2'd0;
            err_high  <= 1'b0;
        end else begin
            for (r = 0; r < 2; r = r + 1)
                err_ready[r] <= (filled[4*(r + 2) +: 4] <= 4'd2);
            err_high <= queue_level_seen >= HIGH_WATER;
        end

    // loss registers, read at 0x0300 + 8 * source
    integer m;
    always @(posedge clk) begin
        loss_value <= 32'd0;
        for (m = 0; m < SOURCES; m = m + 1)
            if (rd_addr[6:3] == m[3:0])
                loss_value <= rd_addr[2] ? {16'd0, loss_counts[16*m +: 16]}
                                         : {loss_firsts[25*m + 24], 7'd0, loss_firsts[25*m +: 24]};
    end

    // The queue's room is registered from its level a cycle after that is
    // itself registered. The level can only have grown by the two writes in
    // flight, so the write register is known to empty whenever queue_room
    // is set.
    reg  [27:0] queue_in;
    tmr_reg              u_queue_write (.clk(clk), .rst(rst), .en(1'b1), .d((|waiting) || !write_free), .q(queue_write));
    tmr_reg #(.W(10))    u_queue_seen  (.clk(clk), .rst(rst), .en(1'b1), .d(queue_level), .q(queue_level_seen));
    tmr_reg              u_queue_room  (.clk(clk), .rst(rst), .en(1'b1),
                                        .d(queue_ready && queue_level_seen <= 10'd509), .q(queue_room));

    // The pick is one-hot, so the report is an OR of masked fronts, taken
    // within each group and then between the groups.
    reg [27:0] group_report [0:GROUPS-1];
    reg [27:0] drained;
    integer q, j;
    always @(*) begin
        drained = 28'd0;
        for (q = 0; q < GROUPS; q = q + 1) begin
            group_report[q] = 28'd0;
            for (j = 4 * q; j < 4 * q + 4 && j < SOURCES; j = j + 1)
                group_report[q] = group_report[q] | (front[28*j +: 28] & {28{group_first[j]}});
            drained = drained | (group_report[q] & {28{group_pick[q]}});
        end
    end
    always @(posedge clk)
        if (write_free)
            queue_in <= drained;

    // The losses are summed a cycle after they are seen and reach ERR_LOST
    // two cycles late, to keep the intake off the counter's carry chain.
    integer l;
    reg [SOURCES-1:0] lost_seen;
    reg [4:0]         lost_count;
    reg [4:0]         lost_total;
    always @(*) begin
        lost_total = 5'd0;
        for (l = 0; l < SOURCES; l = l + 1)
            lost_total = lost_total + {4'd0, lost_seen[l]};
    end
    always @(posedge clk or posedge reset)
        if (reset) begin
            lost_seen  <= {SOURCES{1'b0}};
            lost_count <= 5'd0;
        end else begin
            lost_seen  <= lost;
            lost_count <= lost_total;
        end
    assign err_lost_add = lost_count;

    wire        queue_valid, queue_pop;
    wire [27:0] queue_out;
    wire        queue_w_up, queue_r_up;
    afifo #(.W(28), .AW(9)) u_queue (
        .wclk(clk), .wrst(rst), .w_valid(queue_write && queue_room), .w_ready(queue_ready), .w_data(queue_in),
        .w_level(queue_level), .w_up(queue_w_up),
        .rclk(clk), .rrst(rst), .r_valid(queue_valid), .r_ready(queue_pop), .r_data(queue_out),
        .r_corrected(queue_corrected), .r_uncorrectable(queue_uncorrectable), .r_addr(queue_read_addr),
        .r_up(queue_r_up)
    );

    // ------------------------------------------------------------------------
    // Packet generator
    // ------------------------------------------------------------------------
    wire [1:0]  last_kind;
    wire [7:0]  count;
    wire [31:0] crc;
    wire [15:0] lost_stamp;
    wire [27:0] entry;
    wire [23:0] numbers;
    wire        byte_take;

    wire [7:0] body_length = (kind == KIND_STATUS) ? STATUS_LENGTH : 8'd8;
    wire       idle        = (phase == PHASE_IDLE);

    // The last byte of a phase is flagged a byte ahead, from the count and
    // the phase alone, so the byte handshake does not wait for a compare.
    wire       phase_last;
    wire       before_last = (phase == PHASE_HEADER) ? (count == 8'd10) :
                             (phase == PHASE_BODY)   ? (count == body_length - 8'd2) :
                             (count == 8'd2);

    // The error queue's output is seen a cycle late. It empties only by the
    // pop in the second cycle of an error packet, so it cannot start a
    // packet for an entry that has gone.
    wire queue_waiting;
    tmr_reg u_queue_waiting (.clk(clk), .rst(rst), .en(1'b1), .d(queue_valid), .q(queue_waiting));

    // round robin after the last kind sent
    wire [2:0] want   = {read_pending, queue_waiting, status_due};
    wire [1:0] second = (last_kind == 2'd2) ? 2'd0 : last_kind + 1'b1;
    wire [1:0] third  = (second == 2'd2)    ? 2'd0 : second + 1'b1;
    wire [1:0] pick   = want[second] ? second : want[third] ? third : last_kind;
    wire       ended;
    wire       start  = idle && (|want) && !ended;

    assign status_start = start && (pick == KIND_STATUS);

    wire [1:0] phase_next = start                  ? PHASE_HEADER :
                            (byte_take && phase_last) ? ((phase == PHASE_CRC) ? PHASE_IDLE : phase + 1'b1) :
                            phase;
    wire [7:0] count_next = (byte_take && phase_last) ? 8'd0 : byte_take ? count + 1'b1 : count;
    wire       packet_end = byte_take && phase_last && (phase == PHASE_CRC);

    tmr_reg #(.W(2))  u_phase     (.clk(clk), .rst(rst), .en(1'b1), .d(phase_next), .q(phase));
    tmr_reg #(.W(8))  u_count     (.clk(clk), .rst(rst), .en(1'b1), .d(count_next), .q(count));
    tmr_reg           u_last      (.clk(clk), .rst(rst), .en(byte_take), .d(!phase_last && before_last), .q(phase_last));
    tmr_reg #(.W(2))  u_kind      (.clk(clk), .rst(rst), .en(start), .d(pick),       .q(kind));
    tmr_reg #(.W(2))  u_last_kind (.clk(clk), .rst(rst), .en(start), .d(pick),       .q(last_kind));
    tmr_reg #(.W(16)) u_lost      (.clk(clk), .rst(rst), .en(start), .d(err_lost[15:0]), .q(lost_stamp));
    tmr_reg #(.W(28)) u_entry     (.clk(clk), .rst(rst), .en(start), .d(queue_out),      .q(entry));

    // The end of a packet is acted on a cycle later, when the read request
    // is cleared and the sequence number of its kind steps. No packet starts
    // in that cycle, so the next header sees the stepped number.
    tmr_reg           u_ended     (.clk(clk), .rst(rst), .en(1'b1), .d(packet_end), .q(ended));

    // The error entry is popped the cycle after its packet starts, once it
    // is held in entry, so no byte logic reaches the queue's read side.
    tmr_reg           u_queue_pop (.clk(clk), .rst(rst), .en(1'b1), .d(start && (pick == KIND_ERROR)), .q(queue_pop));
    assign read_done = ended && (kind == KIND_READ);

    // sequence numbers per kind
    wire [7:0] seq_status = numbers[7:0];
    wire [7:0] seq_error  = numbers[15:8];
    wire [7:0] seq_read   = numbers[23:16];
    wire [7:0]  seq_status_step = seq_status + 1'b1;
    wire [7:0]  seq_error_step  = seq_error + 1'b1;
    wire [7:0]  seq_read_step   = seq_read + 1'b1;
    wire [23:0] numbers_next = {(ended && kind == KIND_READ)   ? seq_read_step   : seq_read,
                                (ended && kind == KIND_ERROR)  ? seq_error_step  : seq_error,
                                (ended && kind == KIND_STATUS) ? seq_status_step : seq_status};
    tmr_reg #(.W(24)) u_sequence (.clk(clk), .rst(rst), .en(1'b1), .d(numbers_next), .q(numbers));

    // Status word prefetch, address one word ahead of the load. The address
    // steps with the words instead of being formed from the byte count, so
    // no adder lies between the count and the read port. It is a page and a
    // word offset, and jumps between the register blocks of the status body.
    // The word after it is kept ready beside it, so a step only selects it.
    function [7:0] word_step;
        input [7:0] word;
        begin
            case (word)
                {2'd0, 6'd1}:  word_step = {2'd0, 6'd3};
                {2'd0, 6'd12}: word_step = {2'd1, 6'd6};
                {2'd1, 6'd6}:  word_step = {2'd1, 6'd16};
                {2'd1, 6'd29}: word_step = {2'd2, 6'd6};
                {2'd2, 6'd6}:  word_step = {2'd2, 6'd16};
                default:       word_step = {word[7:6], word[5:0] + 6'd1};
            endcase
        end
    endfunction

    localparam [7:0] FIRST_WORD  = {2'd0, 6'd1};
    localparam [7:0] SECOND_WORD = {2'd0, 6'd3};

    wire [1:0] word_page;
    wire [5:0] word_offset;
    wire [7:0] word_ahead, word_after;
    wire       word_advance = byte_take && ((phase == PHASE_HEADER) ? phase_last :
                                            (phase == PHASE_BODY && count[1:0] == 2'd3));
    tmr_reg #(.W(8), .INIT(FIRST_WORD))  u_word       (.clk(clk), .rst(rst), .en(start || word_advance),
                                                       .d(start ? FIRST_WORD : word_ahead), .q({word_page, word_offset}));
    tmr_reg #(.W(8), .INIT(SECOND_WORD)) u_word_ahead (.clk(clk), .rst(rst), .en(start || word_advance),
                                                       .d(start ? SECOND_WORD : word_after), .q(word_ahead));

    // The step after word_ahead is formed in the cycle after each change of
    // it. Advances are at least four bytes apart, so it is always in place.
    tmr_reg #(.W(8), .INIT(8'd0))        u_word_after (.clk(clk), .rst(rst), .en(1'b1),
                                                       .d(word_step(word_ahead)), .q(word_after));
    wire [15:0] word_addr = {6'd0, word_page, word_offset, 2'b00};

    reg [15:0] address;
    always @(posedge clk)
        address <= status_busy ? word_addr : cmd_addr;
    assign rd_addr = address;

    // Header and body bytes leave from the top of one shift register. It is
    // loaded with the header at the start, with each status word as that is
    // due, and with the short body at the end of the header, so no byte is
    // picked by the byte count.
    wire [7:0]  pick_code   = (pick == KIND_STATUS) ? 8'h20 : (pick == KIND_ERROR) ? 8'h30 : 8'h40;
    wire [7:0]  pick_seq    = (pick == KIND_STATUS) ? seq_status : (pick == KIND_ERROR) ? seq_error : seq_read;
    wire [7:0]  pick_length = (pick == KIND_STATUS) ? STATUS_LENGTH : 8'd8;
    wire [95:0] header      = {pick_code, pick_seq, 8'd0, pick_length, 32'd0, now_us};

    wire [63:0] error_body = {6'd0, entry[27:26], entry[25:18], entry[17:2],
                              6'd0, entry[1:0], 8'd0, lost_stamp};
    wire [63:0] read_body  = {response[56:49], 7'd0, response[48], response[47:0]};
    wire [63:0] short_body = (kind == KIND_ERROR) ? error_body : read_body;

    // the value after a byte is formed ahead of the late byte_take
    reg  [95:0] shift;
    wire at_header_end = (phase == PHASE_HEADER) && phase_last;
    wire at_word_end   = (kind == KIND_STATUS) && (at_header_end || (phase == PHASE_BODY && count[1:0] == 2'd3));
    wire [95:0] after_byte = at_word_end   ? {rd_data, 64'd0} :
                             at_header_end ? {short_body, 32'd0} : {shift[87:0], 8'd0};

    // A read is taken when its response is latched, or when a status word is
    // loaded to be sent. The load at the body's last byte fetches a word that
    // is never sent, so it is no read.
    assign port_take = (cmd_fire && cmd_is_read) ||
                       (byte_take && at_word_end && !(phase == PHASE_BODY && phase_last));

    always @(posedge clk)
        if (start)
            shift <= header;
        else if (byte_take)
            shift <= after_byte;

    wire [7:0] out_byte = (phase == PHASE_CRC) ? ~crc[31 - 8 * count[1:0] -: 8] : shift[95:88];

    // CRC-32, reflected, one byte per cycle
    function [31:0] crc32_byte;
        input [31:0] value;
        input [7:0]  data;
        integer b;
        begin
            crc32_byte = value;
            for (b = 0; b < 8; b = b + 1)
                crc32_byte = (crc32_byte >> 1) ^ ((crc32_byte[0] ^ data[b]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    // The CRC takes each byte a cycle after it is sent, so the first CRC
    // byte waits one cycle for the last body byte.
    reg  [7:0]  crc_byte;
    reg         crc_take;
    always @(posedge clk or posedge reset)
        if (reset) begin
            crc_byte <= 8'd0;
            crc_take <= 1'b0;
        end else begin
            crc_byte <= out_byte;
            crc_take <= byte_take && (phase != PHASE_CRC);
        end

    wire [31:0] crc_next = start ? 32'hFFFFFFFF : crc_take ? crc32_byte(crc, crc_byte) : crc;
    tmr_reg #(.W(32)) u_crc (.clk(clk), .rst(rst), .en(1'b1), .d(crc_next), .q(crc));

    // ------------------------------------------------------------------------
    // Word packer
    // ------------------------------------------------------------------------
    wire [2:0]  fill;
    wire        first;
    wire        out_valid;
    reg  [55:0] pack;
    reg  [60:0] out_word;

    // The FIFO's room is registered from its level, as for the error queue.
    wire       pkt_room;
    wire [9:0] pkt_level_seen;
    wire       pkt_room_next = pkt_ready && pkt_level_seen <= 10'd509;
    tmr_reg #(.W(10)) u_pkt_seen (.clk(clk), .rst(rst), .en(1'b1), .d(pkt_level), .q(pkt_level_seen));
    tmr_reg           u_pkt_room (.clk(clk), .rst(rst), .en(1'b1), .d(pkt_room_next), .q(pkt_room));

    // Whether a byte is offered, whether it completes a word and whether the
    // output word is free are kept in registers of their own, each formed
    // for both outcomes of this cycle's byte_take, so the handshake is one
    // LUT behind them.
    wire byte_valid, completes, out_free;
    assign byte_take = byte_valid && (!completes || out_free);

    wire [55:0] pack_with = pack | ({out_byte, 48'd0} >> (8 * fill));
    wire        push      = byte_take && completes;

    wire valid_if_take     = (phase == PHASE_HEADER) || !phase_last;
    wire completes_if_take = (!completes && fill == 3'd5) || (phase == PHASE_CRC && !phase_last && before_last);
    tmr_reg                u_byte_valid (.clk(clk), .rst(rst), .en(1'b1), .d(byte_take ? valid_if_take : (start || !idle)), .q(byte_valid));
    tmr_reg                u_completes  (.clk(clk), .rst(rst), .en(1'b1), .d(byte_take ? completes_if_take : completes),  .q(completes));
    tmr_reg #(.INIT(1'b1)) u_out_free   (.clk(clk), .rst(rst), .en(1'b1), .d((out_free && !push) || pkt_room_next),       .q(out_free));

    tmr_reg #(.W(3)) u_fill      (.clk(clk), .rst(rst), .en(byte_take), .d(push ? 3'd0 : fill + 1'b1), .q(fill));
    tmr_reg #(.INIT(1)) u_first  (.clk(clk), .rst(rst), .en(push), .d(packet_end), .q(first));
    tmr_reg          u_out_valid (.clk(clk), .rst(rst), .en(1'b1), .d(push || (out_valid && !pkt_room)), .q(out_valid));

    always @(posedge clk or posedge reset)
        if (reset) begin
            pack     <= 56'd0;
            out_word <= 61'd0;
        end else begin
            if (byte_take)
                pack <= push ? 56'd0 : pack_with;
            if (push)
                out_word <= {first, packet_end, fill, pack_with};
        end

    assign pkt_valid = out_valid && pkt_room && !reset;
    assign pkt_data  = out_word;

`ifndef SYNTHESIS
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (rst == 3'b000 && word_advance && word_after != word_step(word_ahead))
            $error("%m: status word step not in place");

    always @(posedge clk)
        if (rst == 3'b000 && (us_tick != (us_prescale == 7'd89) || period_tick != (period_prescale == 10'd1023)))
            $error("%m: tick flag differs from its count");

    always @(posedge clk)
        if (rst == 3'b000 && (byte_valid != (!idle && !(phase == PHASE_CRC && crc_take)) ||
                              completes  != (fill == 3'd6 || (phase == PHASE_CRC && phase_last)) ||
                              out_free   != (!out_valid || pkt_room)))
            $error("%m: byte handshake flag differs from its terms");
    /* verilator lint_on SYNCASYNCNET */
`endif

    wire unused = &{1'b0, queue_w_up, queue_r_up, err_lost[31:16], first_waiting[4*GROUPS-1:SOURCES]};
endmodule
