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
    output wire         seq_en,
    output wire [7:0]   seq,
    input  wire [15:0]  telem_period,
    input  wire [31:0]  err_lost,
    output wire [4:0]   err_lost_add,

    // error reports: 9 unit sources, then host RAM events
    input  wire [8:0]   err_valid,
    input  wire [71:0]  err_ram,
    input  wire [143:0] err_addr,
    input  wire [17:0]  err_type,
    input  wire [9:0]   host_err,
    input  wire [4:0]   host_err_slot,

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
    wire [6:0]  us_prescale;
    wire [31:0] now_us;
    wire        us_tick = (us_prescale == 7'd89);
    tmr_reg #(.W(7))  u_us_prescale (.clk(clk), .rst(rst), .en(1'b1), .d(us_tick ? 7'd0 : us_prescale + 1'b1), .q(us_prescale));
    tmr_reg #(.W(32)) u_now         (.clk(clk), .rst(rst), .en(us_tick), .d(now_us + 1'b1), .q(now_us));

    wire [9:0]  period_prescale;
    wire [15:0] period_count;
    wire        status_due;
    wire        period_tick = (period_prescale == 10'd1023);
    wire        period_end  = period_tick && (telem_period != 16'd0) && (period_count + 1'b1 >= telem_period);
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
    // restarts after any status word.
    wire cmd_is_read = (cmd_op == 2'd2);
    wire [2:0] addr_held;
    assign cmd_fire    = held && (!cmd_is_read || (!read_pending && !status_busy && addr_held[2]));
    wire   addr_steady = held && cmd_is_read && !status_busy && !cmd_fire;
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
    // Error slots
    // ------------------------------------------------------------------------
    // One slot per source holds a report until the queue takes it. The last
    // slot is shared by the host RAM events, taken in fixed priority.
    localparam SLOTS = 10;

    wire        queue_corrected, queue_uncorrectable;
    // Host RAM events are registered to keep the FIFO decoders off the slot
    // logic. Only the counter RAM reports an address, its slot.
    reg  [9:0]  host_event;
    reg  [4:0]  host_slot;
    always @(posedge clk or posedge reset)
        if (reset) begin
            host_event <= 10'd0;
            host_slot  <= 5'd0;
        end else begin
            host_event <= host_err | {4'b0000, queue_uncorrectable, queue_corrected, 4'b0000};
            host_slot  <= host_err_slot;
        end

    reg  [3:0]  host_index;
    reg  [3:0]  host_count;
    integer e;
    always @(*) begin
        host_index = 4'd0;
        host_count = 4'd0;
        for (e = 9; e >= 0; e = e - 1)
            if (host_event[e]) begin
                host_index = e[3:0];
                host_count = host_count + 1'b1;
            end
    end
    wire [7:0]  host_ram  = 8'd144 + {5'd0, host_index[3:1]};
    wire [1:0]  host_type = host_index[0] ? 2'd2 : 2'd1;
    wire [15:0] host_addr = (host_index[3:1] == 3'd4) ? {11'd0, host_slot} : 16'd0;

    wire [SLOTS-1:0]    report = {|host_event, err_valid};
    wire [SLOTS-1:0]    slot_valid;
    wire [SLOTS-1:0]    drain;
    wire                queue_ready;
    reg  [28*SLOTS-1:0] slot_data;

    integer u;
    always @(posedge clk)
        for (u = 0; u < SLOTS; u = u + 1)
            if (report[u] && (!slot_valid[u] || drain[u]))
                slot_data[28*u +: 28] <= (u == SLOTS - 1) ? {2'd2, host_ram, host_addr, host_type} :
                                         {(u == 8) ? 2'd2 : {1'b0, u[0]}, err_ram[8*u +: 8],
                                          err_addr[16*u +: 16], err_type[2*u +: 2]};

    // Lowest valid slot drains first, into a write register ahead of the
    // queue, so the queue's encoder and full flag are apart from the slots.
    // The queue's room is registered from its level a cycle after that is
    // itself registered. The level can only have grown by the two writes in
    // flight, so the write register is known to empty whenever queue_room
    // is set.
    wire             queue_write, queue_room;
    wire [9:0]       queue_level, queue_level_seen;
    reg  [27:0]      queue_in;
    wire             write_free = !queue_write || queue_room;
    assign drain = write_free ? (slot_valid & ~(slot_valid - 1'b1)) : {SLOTS{1'b0}};
    wire [SLOTS-1:0] lost      = report & slot_valid & ~drain;
    wire [SLOTS-1:0] slot_next = (slot_valid & ~drain) | report;
    tmr_reg #(.W(SLOTS)) u_slot_valid  (.clk(clk), .rst(rst), .en(1'b1), .d(slot_next), .q(slot_valid));
    tmr_reg              u_queue_write (.clk(clk), .rst(rst), .en(1'b1), .d((|drain) || !write_free), .q(queue_write));
    tmr_reg #(.W(10))    u_queue_seen  (.clk(clk), .rst(rst), .en(1'b1), .d(queue_level), .q(queue_level_seen));
    tmr_reg              u_queue_room  (.clk(clk), .rst(rst), .en(1'b1),
                                        .d(queue_ready && queue_level_seen <= 10'd509), .q(queue_room));

    // drain is one-hot, so the slot is picked by an OR of masked slots
    reg [27:0] drained;
    integer q;
    always @(*) begin
        drained = 28'd0;
        for (q = 0; q < SLOTS; q = q + 1)
            drained = drained | (slot_data[28*q +: 28] & {28{drain[q]}});
    end
    always @(posedge clk)
        if (|drain)
            queue_in <= drained;

    integer l;

    // The losses are summed a cycle after they are seen and reach ERR_LOST
    // two cycles late, to keep the slot logic off the counter's carry chain.
    reg [SLOTS-1:0] lost_seen;
    reg [3:0]       host_seen;
    reg [4:0]       lost_count;
    reg [4:0]       lost_total;
    always @(*) begin
        lost_total = (host_seen == 4'd0) ? 5'd0 : {1'b0, host_seen} - 5'd1;
        for (l = 0; l < SLOTS; l = l + 1)
            lost_total = lost_total + {4'd0, lost_seen[l]};
    end
    always @(posedge clk or posedge reset)
        if (reset) begin
            lost_seen  <= {SLOTS{1'b0}};
            host_seen  <= 4'd0;
            lost_count <= 5'd0;
        end else begin
            lost_seen  <= lost;
            host_seen  <= host_count;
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
        .r_corrected(queue_corrected), .r_uncorrectable(queue_uncorrectable), .r_up(queue_r_up)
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
    wire       phase_last  = (phase == PHASE_HEADER) ? (count == 8'd11) :
                             (phase == PHASE_BODY)   ? (count == body_length - 1'b1) :
                             (count == 8'd3);

    // round robin after the last kind sent
    wire [2:0] want   = {read_pending, queue_valid, status_due};
    wire [1:0] second = (last_kind == 2'd2) ? 2'd0 : last_kind + 1'b1;
    wire [1:0] third  = (second == 2'd2)    ? 2'd0 : second + 1'b1;
    wire [1:0] pick   = want[second] ? second : want[third] ? third : last_kind;
    wire       start  = idle && (|want);

    assign status_start = start && (pick == KIND_STATUS);

    wire [1:0] phase_next = start                  ? PHASE_HEADER :
                            (byte_take && phase_last) ? ((phase == PHASE_CRC) ? PHASE_IDLE : phase + 1'b1) :
                            phase;
    wire [7:0] count_next = (byte_take && phase_last) ? 8'd0 : byte_take ? count + 1'b1 : count;
    wire       packet_end = byte_take && phase_last && (phase == PHASE_CRC);

    tmr_reg #(.W(2))  u_phase     (.clk(clk), .rst(rst), .en(1'b1), .d(phase_next), .q(phase));
    tmr_reg #(.W(8))  u_count     (.clk(clk), .rst(rst), .en(1'b1), .d(count_next), .q(count));
    tmr_reg #(.W(2))  u_kind      (.clk(clk), .rst(rst), .en(start), .d(pick),       .q(kind));
    tmr_reg #(.W(2))  u_last_kind (.clk(clk), .rst(rst), .en(start), .d(pick),       .q(last_kind));
    tmr_reg #(.W(16)) u_lost      (.clk(clk), .rst(rst), .en(start), .d(err_lost[15:0]), .q(lost_stamp));
    tmr_reg #(.W(28)) u_entry     (.clk(clk), .rst(rst), .en(start), .d(queue_out),      .q(entry));

    // The error entry is popped the cycle after its packet starts, once it
    // is held in entry, so no byte logic reaches the queue's read side.
    tmr_reg           u_queue_pop (.clk(clk), .rst(rst), .en(1'b1), .d(start && (pick == KIND_ERROR)), .q(queue_pop));
    assign read_done = packet_end && (kind == KIND_READ);

    // sequence numbers per kind
    wire [7:0] seq_status = numbers[7:0];
    wire [7:0] seq_error  = numbers[15:8];
    wire [7:0] seq_read   = numbers[23:16];
    wire [7:0]  seq_status_step = seq_status + 1'b1;
    wire [7:0]  seq_error_step  = seq_error + 1'b1;
    wire [7:0]  seq_read_step   = seq_read + 1'b1;
    wire [23:0] numbers_next = {(packet_end && kind == KIND_READ)   ? seq_read_step   : seq_read,
                                (packet_end && kind == KIND_ERROR)  ? seq_error_step  : seq_error,
                                (packet_end && kind == KIND_STATUS) ? seq_status_step : seq_status};
    tmr_reg #(.W(24)) u_sequence (.clk(clk), .rst(rst), .en(1'b1), .d(numbers_next), .q(numbers));

    // status word prefetch, address one word ahead of the load
    wire [5:0] word_index = (phase == PHASE_HEADER) ? 6'd0 : count[7:2] + 1'b1;
    reg  [15:0] word_addr;
    always @(*) begin
        case (word_index)
            6'd0:    word_addr = 16'h0004;
            6'd11:   word_addr = 16'h0118;
            6'd26:   word_addr = 16'h0218;
            default: word_addr = (word_index < 6'd11) ? {8'h00, 6'd2 + word_index, 2'b00} :
                                 (word_index < 6'd26) ? {8'h01, 6'd4 + word_index, 2'b00} :
                                                        {8'h02, 6'd53 + word_index, 2'b00};
        endcase
    end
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
    wire at_header_end = (phase == PHASE_HEADER) && (count == 8'd11);
    wire at_word_end   = (kind == KIND_STATUS) && (at_header_end || (phase == PHASE_BODY && count[1:0] == 2'd3));
    wire [95:0] after_byte = at_word_end   ? {rd_data, 64'd0} :
                             at_header_end ? {short_body, 32'd0} : {shift[87:0], 8'd0};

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
    tmr_reg #(.W(10)) u_pkt_seen (.clk(clk), .rst(rst), .en(1'b1), .d(pkt_level), .q(pkt_level_seen));
    tmr_reg           u_pkt_room (.clk(clk), .rst(rst), .en(1'b1), .d(pkt_ready && pkt_level_seen <= 10'd509), .q(pkt_room));

    wire byte_valid      = !idle && !(phase == PHASE_CRC && crc_take);
    wire packet_end_byte = (phase == PHASE_CRC) && (count == 8'd3);
    wire completes       = (fill == 3'd6) || packet_end_byte;
    wire out_free        = !out_valid || pkt_room;
    assign byte_take = byte_valid && (!completes || out_free);

    wire [55:0] pack_with = pack | ({out_byte, 48'd0} >> (8 * fill));
    wire        push      = byte_take && completes;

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

    wire unused = &{1'b0, queue_level, queue_w_up, queue_r_up, err_lost[31:16]};
endmodule
