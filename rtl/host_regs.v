// ---------------------------------------------------------------
// host_regs.v    Register map, shadows, commits and counters
// ---------------------------------------------------------------

module host_regs #(
    parameter [31:0] VERSION = 32'h0001_0000
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [15:0]  bus_address,
    input  wire [31:0]  bus_wdata,
    input  wire         bus_write,
    input  wire         bus_read,
    output reg  [31:0]  bus_rdata,
    output reg          bus_done,
    output reg          bus_error,

    input  wire         frame_start,
    input  wire [29:0]  frame_number,
    input  wire         pll_lock,
    input  wire         phase_cal_fail,
    output reg  [4:0]   reset_request,
    input  wire [4:0]   reset_active,
    output reg          pll_restart,

    input  wire [1:0]   port_up,
    output reg  [13:0]  port_ctrl_a,
    output reg  [13:0]  port_ctrl_b,
    input  wire [15:0]  port_status_a,
    input  wire [15:0]  port_status_b,
    input  wire [31:0]  port_phase_a,
    input  wire [31:0]  port_phase_b,
    input  wire [31:0]  port_errors_a,
    input  wire [31:0]  port_errors_b,
    input  wire [1:0]   evt_overrange,
    input  wire [1:0]   evt_slip,
    input  wire [1:0]   evt_lost,

    output reg  [191:0] tuner_ftw,
    output wire [5:0]   tuner_ftw_load,
    output wire [23:0]  tcount,

    output reg          commit_strobe,
    output reg  [4:0]   commit_channel,
    output reg  [63:0]  commit_entry,
    output reg          commit_sequence,
    output reg  [5:0]   commit_tag,
    input  wire         commit_accept,
    input  wire         commit_refuse,
    input  wire [5:0]   commit_answer_tag,
    input  wire [23:0]  commit_pending,
    input  wire [95:0]  ccount,

    output reg          stat_strobe,
    output reg  [4:0]   stat_channel,
    output reg  [1:0]   stat_select,
    output reg          stat_tag,
    input  wire         stat_done,
    input  wire         stat_error,
    input  wire [31:0]  stat_data,
    input  wire         stat_answer_tag,
    input  wire         engines_ready,
    input  wire [15:0]  tag_errors,

    output reg          train_request,
    input  wire         link_training,
    input  wire [31:0]  link_misses,

    input  wire         capture_running,
    input  wire         capture_done,
    output reg  [15:0]  cap_bus_address,
    output reg  [31:0]  cap_bus_wdata,
    output reg          cap_bus_write,
    output reg          cap_bus_read,
    output reg          cap_bus_stop,
    input  wire [31:0]  cap_bus_rdata,
    input  wire         cap_bus_done,
    input  wire         cap_bus_error,

    output reg          report_read,
    output reg          report_write,
    output wire [7:0]   report_address,
    output wire [31:0]  report_wdata,
    input  wire [31:0]  report_rdata,
    input  wire         report_done,
    input  wire         report_error,
    input  wire         report_publish,

    output reg          irq
);

    localparam [31:0] ID_VALUE = 32'h4257_4348;

    // reset_active bits
    localparam ENGINE  = 0;
    localparam LINK    = 1;
    localparam PORT_A  = 2;
    localparam PORT_B  = 3;
    localparam CAPTURE = 4;

    // replies later than this complete with error
    localparam [5:0] REPLY_TIMEOUT = 6'd32;

    localparam [2:0] BUS_IDLE   = 3'd0;
    localparam [2:0] BUS_DECODE = 3'd1;
    localparam [2:0] BUS_SHADOW = 3'd2;
    localparam [2:0] BUS_STAT   = 3'd3;
    localparam [2:0] BUS_CAP    = 3'd4;
    localparam [2:0] BUS_LOOKUP = 3'd5;
    localparam [2:0] BUS_SELECT = 3'd6;
    localparam [2:0] BUS_REPORT = 3'd7;

    localparam [2:0] ACT_ERROR        = 3'd0;
    localparam [2:0] ACT_LOCAL        = 3'd1;
    localparam [2:0] ACT_CAP          = 3'd2;
    localparam [2:0] ACT_COMMIT       = 3'd3;
    localparam [2:0] ACT_SHADOW_READ  = 3'd4;
    localparam [2:0] ACT_SHADOW_WRITE = 3'd5;
    localparam [2:0] ACT_STAT         = 3'd6;
    localparam [2:0] ACT_NONE         = 3'd7;

    localparam [1:0] SEND_IDLE  = 2'd0;
    localparam [1:0] SEND_READ  = 2'd1;
    localparam [1:0] SEND_OFFER = 2'd2;
    localparam [1:0] SEND_WAIT  = 2'd3;

    integer k;
    integer u;

    // ===========================================================
    // Access decode
    // ===========================================================

    reg  [2:0]  bus_state;
    reg  [2:0]  action;
    reg  [5:0]  tuner_write;
    reg         tuner_commit_now;
    reg  [15:0] address;
    reg  [31:0] wdata;
    reg         writing;

    wire        port_index = address[6];
    wire [2:0]  tuner      = address[6:4];
    wire [4:0]  channel    = address[8:4];
    wire        port_reset = port_index ? reset_active[PORT_B] : reset_active[PORT_A];

    // address decode, registered as the request is latched
    reg in_global;
    reg in_port;
    reg in_chans;
    reg in_link;
    reg in_cap;
    reg is_tuner_commit;
    reg is_chan_commit;

    always @(posedge clk)
        if (bus_state == BUS_IDLE) begin
            in_global       <= (bus_address[15:3] == 13'd0);
            in_port         <= (bus_address[15:7] == 9'h002);
            in_chans        <= (bus_address[15:9] == 7'h02);
            in_link         <= (bus_address[15:2] == 14'h0200);
            in_cap          <= (bus_address[15:8] == 8'h09);
            is_tuner_commit <= (bus_address == 16'h02F0);
            is_chan_commit  <= (bus_address == 16'h05F0);
        end

    // channel and link groups split further, to keep the lookup short
    reg link_guarded;
    reg chan_entry;
    reg chan_engine;

    always @(posedge clk)
        if (bus_state == BUS_IDLE) begin
            link_guarded <= (bus_address[15:2] == 14'h0200) && (bus_address[1:0] != 2'd1);
            chan_entry   <= (bus_address[15:9] == 7'h02) && (bus_address[8:4] < 5'd24) && (bus_address[3:1] == 3'd0);
            chan_engine  <= (bus_address[15:9] == 7'h02) && (bus_address[8:4] < 5'd24) &&
                            (bus_address[3:0] >= 4'd2) && (bus_address[3:0] <= 4'd4);
        end

    // report registers, answered by the report unit
    reg in_report;

    always @(posedge clk)
        if (bus_state == BUS_IDLE)
            in_report <= (bus_address[15:8] == 8'h0A);

    assign report_address = address[7:0];
    assign report_wdata   = wdata;

    // ===========================================================
    // Counters and interrupt
    // ===========================================================

    reg [31:0] overrange_count [0:1];
    reg [31:0] slip_count      [0:1];
    reg [31:0] lost_count      [0:1];
    reg [31:0] misses_last;
    reg [4:0]  irq_status;
    reg [4:0]  irq_enable;

    // capture done is a level until the next start, so it raises its bit once
    reg        capture_done_last;
    wire       miss_event = (link_misses != misses_last) && !reset_active[LINK];
    wire       done_event = capture_done && !capture_done_last;
    wire [4:0] irq_events = {report_publish, miss_event, done_event, evt_lost[1], evt_lost[0]};

    always @(posedge clk)
        if (rst) begin
            for (k = 0; k < 2; k = k + 1) begin
                overrange_count[k] <= 32'd0;
                slip_count[k]      <= 32'd0;
                lost_count[k]      <= 32'd0;
            end
            misses_last       <= 32'd0;
            capture_done_last <= 1'b0;
            irq               <= 1'b0;
        end else begin
            for (k = 0; k < 2; k = k + 1) begin
                if (evt_overrange[k])
                    overrange_count[k] <= overrange_count[k] + 32'd1;
                if (evt_slip[k])
                    slip_count[k] <= slip_count[k] + 32'd1;
                if (evt_lost[k])
                    lost_count[k] <= lost_count[k] + 32'd1;
            end
            misses_last       <= link_misses;
            capture_done_last <= capture_done;
            irq               <= |(irq_status & irq_enable);
        end

    // ===========================================================
    // Tuner commits
    // ===========================================================

    reg [31:0] tuner_shadow  [0:5];
    reg [5:0]  tuner_pending;
    reg [3:0]  tuner_count   [0:5];

    wire [5:0] tuner_in_reset = {{3{reset_active[PORT_B]}}, {3{reset_active[PORT_A]}}};

    assign tuner_ftw_load = {6{frame_start}} & tuner_pending & ~tuner_in_reset;

    genvar t;
    generate
        for (t = 0; t < 6; t = t + 1) begin : tuner_counts
            assign tcount[4*t +: 4] = tuner_count[t];
        end
    endgenerate

    // ===========================================================
    // Channel shadow and hand-off stores
    // ===========================================================

    reg [31:0] shadow_ftw    [0:31];
    reg [21:0] shadow_config [0:31];
    reg [53:0] handoff       [0:31];
    reg [31:0] shadow_ftw_q;
    reg [21:0] shadow_config_q;
    reg [53:0] handoff_q;

    reg        shadow_write_ftw;
    reg        shadow_write_config;
    reg        copy_active;
    reg [4:0]  copy_index;
    reg        copy_take;
    reg [4:0]  copy_target;
    reg [23:0] copy_mask;
    reg [23:0] copy_bit;
    reg [23:0] queued;
    reg [1:0]  send_state;
    reg [4:0]  send_channel;

    wire [4:0]  shadow_raddr = copy_active ? copy_index : channel;
    wire [21:0] config_bits  = {wdata[21:16], 6'd0, wdata[9:8], 2'd0, wdata[5:4], 1'b0, wdata[2:0]};

    // The shadows are LUT RAM, which configuration loads with zeros. A
    // core reset leaves them alone.
    integer entry;

    initial
        for (entry = 0; entry < 32; entry = entry + 1) begin
            shadow_ftw[entry]    = 32'd0;
            shadow_config[entry] = 22'd0;
        end

    always @(posedge clk) begin
        if (shadow_write_ftw)
            shadow_ftw[channel] <= wdata;
        if (shadow_write_config)
            shadow_config[channel] <= config_bits;
        shadow_ftw_q    <= shadow_ftw[shadow_raddr];
        shadow_config_q <= shadow_config[shadow_raddr];
    end

    always @(posedge clk) begin
        if (copy_take)
            handoff[copy_target] <= {shadow_config_q, shadow_ftw_q};
        handoff_q <= handoff[send_channel];
    end

    // Each copy steps its channel's sequence bit, which goes out with the
    // offer, so the context manager can tell a repeated offer from a new
    // entry.
    reg [23:0] entry_sequence;

    always @(posedge clk)
        if (rst)
            entry_sequence <= 24'd0;
        else
            entry_sequence <= entry_sequence ^ ((copy_active && copy_mask[0]) ? copy_bit : 24'd0);

    // ===========================================================
    // Commit sender
    // ===========================================================

    function [4:0] lowest;
        input [23:0] bits;
        integer i;
        begin
            lowest = 5'd0;
            for (i = 23; i >= 0; i = i - 1)
                if (bits[i])
                    lowest = i[4:0];
        end
    endfunction

    // A refused entry stays queued and is offered again once the engine
    // is out of reset and the channel has no commit pending. An offer left
    // unanswered is dropped only when a held engine reset needs the bus.
    // The engine reset is checked only when the candidate is taken, to
    // keep it out of the priority encoder.
    wire [23:0] offerable   = queued & ~commit_pending;
    wire        engine_free = !reset_active[ENGINE];
    wire        send_open = (send_state == SEND_OFFER) || (send_state == SEND_WAIT);
    reg         reset_engine_hold;

    // An answer counts only under the tag of the open offer. A late answer
    // belongs to an offer withdrawn after 32 clocks, and offers take at
    // least four clocks each, so its tag comes round again no sooner than
    // 280 clocks after that offer opened. The answer is registered on its
    // way in, and the tag is compared in the next clock, when it can no
    // longer be the tag of the offer before.
    reg         answer_accept;
    reg         answer_refuse;
    reg  [5:0]  answer_tag;

    always @(posedge clk) begin
        answer_accept <= commit_accept && !rst;
        answer_refuse <= commit_refuse && !rst;
        answer_tag    <= commit_answer_tag;
    end

    wire        offer_answered = (send_state == SEND_WAIT) && (answer_accept || answer_refuse) &&
                                 (answer_tag == commit_tag);

    // send_wait runs only while an engine reset is held and an offer is
    // open, from 1 in the clock after the RESET write or in the first
    // clock of a later offer. A count from the offer alone can be past
    // REPLY_TIMEOUT when the write arrives and then has to wrap.
    reg  [5:0]  send_wait;

    always @(posedge clk)
        send_wait <= (reset_engine_hold && send_open) ? send_wait + 6'd1 : 6'd1;

    // The candidate is picked two clocks ahead, first in each group of
    // eight channels, and checked again before it is offered.
    reg  [4:0]  group_lowest [0:2];
    reg  [2:0]  group_any;
    reg  [4:0]  candidate;
    reg         candidate_valid;
    reg         offer_live;
    integer     group;

    always @(posedge clk) begin
        for (group = 0; group < 3; group = group + 1) begin
            group_lowest[group] <= lowest({16'd0, offerable[8*group +: 8]});
            group_any[group]    <= offerable[8*group +: 8] != 8'd0;
        end
        candidate       <= group_any[0] ? {2'd0, group_lowest[0][2:0]} :
                           group_any[1] ? {2'd1, group_lowest[1][2:0]} : {2'd2, group_lowest[2][2:0]};
        candidate_valid <= group_any != 3'd0;
        offer_live      <= offerable[send_channel];
    end

    always @(posedge clk)
        if (rst) begin
            send_state      <= SEND_IDLE;
            send_channel    <= 5'd0;
            commit_strobe   <= 1'b0;
            commit_channel  <= 5'd0;
            commit_entry    <= 64'd0;
            commit_sequence <= 1'b0;
            commit_tag      <= 6'd0;
        end else begin
            commit_strobe <= 1'b0;
            case (send_state)
                SEND_IDLE:
                    if (candidate_valid && engine_free) begin
                        send_channel <= candidate;
                        send_state   <= SEND_READ;
                    end
                SEND_READ:
                    send_state <= SEND_OFFER;
                SEND_OFFER:
                    if (offer_live) begin
                        commit_strobe   <= 1'b1;
                        commit_channel  <= send_channel;
                        commit_entry    <= {10'd0, handoff_q};
                        commit_sequence <= entry_sequence[send_channel];
                        commit_tag      <= commit_tag + 6'd1;
                        send_state      <= SEND_WAIT;
                    end else begin
                        send_state <= SEND_IDLE;
                    end
                default: begin
                    if (offer_answered || reset_active[ENGINE] ||
                        (reset_engine_hold && send_wait == REPLY_TIMEOUT))
                        send_state <= SEND_IDLE;
                end
            endcase
        end

    // ===========================================================
    // Read values
    // ===========================================================

    reg [31:0] local_data;
    reg        local_hit;

    wire [15:0] port_status = port_index ? port_status_b : port_status_a;
    wire [31:0] port_phase  = port_index ? port_phase_b  : port_phase_a;
    wire [31:0] port_errors = port_index ? port_errors_b : port_errors_a;
    wire [13:0] port_ctrl   = port_index ? port_ctrl_b   : port_ctrl_a;

    // either port's latency not guaranteed
    wire        latency_unsure = port_status_a[7] | port_status_b[7];

    wire [31:0] status_value = {18'd0, reset_active, 1'b0, latency_unsure, phase_cal_fail, capture_running, link_training,
                                engines_ready, port_up[1], port_up[0], pll_lock};


    // group selects, taken from the request as it is latched
    reg select_global;
    reg select_port;
    reg select_tuner;
    reg select_link;
    reg select_tags;

    wire [15:0] request_address = bus_address;

    always @(posedge clk)
        if (bus_state == BUS_IDLE) begin
            select_global <= (request_address[15:3] == 13'd0) && (request_address[2:0] != 3'd7);
            select_port   <= (request_address[15:7] == 9'h002) && (request_address[5:3] == 3'd0) &&
                             (request_address[2:0] != 3'd7);
            select_tuner  <= (request_address == 16'h02F0) ||
                             ((request_address[15:8] == 8'h02) && (request_address[7:4] < 4'd6) &&
                              (request_address[3:1] == 3'd0));
            select_link   <= (request_address[15:2] == 14'h0200) && (request_address[1:0] != 2'd3);
            select_tags   <= (request_address == 16'h05F1);
        end

    reg [31:0] global_value;
    reg [31:0] port_value;
    reg [31:0] tuner_value;
    reg [31:0] link_value;

    // the tuner is picked in BUS_LOOKUP and its value chosen in BUS_SELECT
    reg [31:0] tuner_shadow_q;
    reg [3:0]  tuner_count_q;

    always @(posedge clk) begin
        tuner_shadow_q <= tuner_shadow[tuner];
        tuner_count_q  <= tuner_count[tuner];
    end

    always @(*) begin
        case (address[2:0])
            3'd0:    global_value = ID_VALUE;
            3'd1:    global_value = VERSION;
            3'd3:    global_value = status_value;
            3'd4:    global_value = {2'b00, frame_number};
            3'd5:    global_value = {27'd0, irq_status};
            3'd6:    global_value = {27'd0, irq_enable};
            default: global_value = 32'd0;
        endcase

        case (address[2:0])
            3'd0:    port_value = {18'd0, port_ctrl};
            3'd1:    port_value = {16'd0, port_status};
            3'd2:    port_value = port_phase;
            3'd3:    port_value = overrange_count[port_index];
            3'd4:    port_value = slip_count[port_index];
            3'd5:    port_value = lost_count[port_index];
            3'd6:    port_value = port_errors;
            default: port_value = 32'd0;
        endcase

        if (is_tuner_commit)
            tuner_value = 32'd0;
        else if (address[0])
            tuner_value = {28'd0, tuner_count_q};
        else
            tuner_value = tuner_shadow_q;

        case (address[1:0])
            2'd1:    link_value = {30'd0, reset_active[LINK], link_training};
            2'd2:    link_value = link_misses;
            default: link_value = 32'd0;
        endcase

    end

    // Group values are looked up in BUS_LOOKUP and combined in
    // BUS_SELECT, so a read is decoded two clocks after the request.
    reg [31:0] global_q;
    reg [31:0] port_q;
    reg [31:0] link_q;
    reg [15:0] tags_q;
    reg [31:0] local_q;

    always @(posedge clk) begin
        global_q <= global_value;
        port_q   <= port_value;
        link_q   <= link_value;
        tags_q   <= tag_errors;
        local_q  <= local_data;
    end

    always @(*) begin
        local_data = ({32{select_global}} & global_q) | ({32{select_port}} & port_q) |
                     ({32{select_tuner}}  & tuner_value) | ({32{select_link}} & link_q) |
                     {16'd0, {16{select_tags}} & tags_q};
        local_hit  = select_global | select_port | select_tuner | select_link | select_tags;
    end

    // ===========================================================
    // Bus
    // ===========================================================

    reg [5:0] wait_count;

    // engine accesses are refused from the reset request to the release
    wire      engine_closed = reset_active[ENGINE] || reset_engine_hold;

    // The context manager answers every status strobe by the 26th clock,
    // with error if the engine is late, so a status read never waits for
    // the bus time-out. The toggle tag still drops any answer that is not
    // for the read in BUS_STAT.
    wire      stat_answered = stat_done && (stat_answer_tag == stat_tag);

    wire [5:0]  tuner_mask   = wdata[5:0];
    wire [23:0] commit_mask  = wdata[23:0];
    wire [23:0] blocked      = queued | commit_pending;
    wire [23:0] accept_clear = (offer_answered && answer_accept) ? (24'd1 << send_channel) : 24'd0;
    wire [23:0] copy_set     = (copy_active && copy_mask[0]) ? copy_bit : 24'd0;
    reg  [3:0]  chan_count;
    reg         chan_pending;
    reg         commit_conflict;
    reg  [23:0] commit_free;
    wire [31:0] chan_status  = {18'd0, stat_data[5:0], 3'd0, chan_pending, chan_count};

    // looked up in two steps, a row of eight channels first
    reg  [31:0] count_row;
    reg  [7:0]  pending_row;

    always @(posedge clk) begin
        count_row       <= ccount[32*channel[4:3] +: 32];
        pending_row     <= blocked[8*channel[4:3] +: 8];
        chan_count      <= count_row[4*channel[2:0] +: 4];
        chan_pending    <= pending_row[channel[2:0]];
        commit_conflict <= |(commit_mask & blocked);
        commit_free     <= commit_mask & ~blocked;
    end

    always @(posedge clk)
        if (rst) begin
            bus_state           <= BUS_IDLE;
            action              <= ACT_ERROR;
            tuner_write         <= 6'd0;
            tuner_commit_now    <= 1'b0;
            address             <= 16'd0;
            wdata               <= 32'd0;
            writing             <= 1'b0;
            bus_rdata           <= 32'd0;
            bus_done            <= 1'b0;
            bus_error           <= 1'b0;
            reset_request       <= 5'd0;
            pll_restart         <= 1'b0;
            reset_engine_hold   <= 1'b0;
            port_ctrl_a         <= 14'd0;
            port_ctrl_b         <= 14'd0;
            irq_status          <= 5'd0;
            irq_enable          <= 5'd0;
            tuner_pending       <= 6'd0;
            tuner_ftw           <= 192'd0;
            train_request       <= 1'b0;
            stat_strobe         <= 1'b0;
            stat_channel        <= 5'd0;
            stat_select         <= 2'd0;
            stat_tag            <= 1'b0;
            cap_bus_address     <= 16'd0;
            cap_bus_wdata       <= 32'd0;
            cap_bus_write       <= 1'b0;
            cap_bus_read        <= 1'b0;
            cap_bus_stop        <= 1'b0;
            report_read         <= 1'b0;
            report_write        <= 1'b0;
            shadow_write_ftw    <= 1'b0;
            shadow_write_config <= 1'b0;
            copy_active         <= 1'b0;
            copy_index          <= 5'd0;
            copy_take           <= 1'b0;
            copy_target         <= 5'd0;
            copy_mask           <= 24'd0;
            copy_bit            <= 24'd0;
            queued              <= 24'd0;
            wait_count          <= 6'd0;
            for (u = 0; u < 6; u = u + 1) begin
                tuner_shadow[u] <= 32'd0;
                tuner_count[u]  <= 4'd0;
            end
        end else begin
            bus_done            <= 1'b0;
            bus_error           <= 1'b0;
            reset_request       <= 5'd0;
            pll_restart         <= 1'b0;
            train_request       <= 1'b0;
            stat_strobe         <= 1'b0;
            cap_bus_write       <= 1'b0;
            cap_bus_read        <= 1'b0;
            cap_bus_stop        <= 1'b0;
            report_read         <= 1'b0;
            report_write        <= 1'b0;
            shadow_write_ftw    <= 1'b0;
            shadow_write_config <= 1'b0;
            copy_take           <= 1'b0;
            tuner_write         <= 6'd0;
            tuner_commit_now    <= 1'b0;

            // events and frame-boundary loads
            irq_status <= irq_status | irq_events;
            for (u = 0; u < 6; u = u + 1)
                if (tuner_ftw_load[u]) begin
                    tuner_pending[u] <= 1'b0;
                    tuner_count[u]   <= tuner_count[u] + 4'd1;
                end

            // Tuner writes and commits are decoded in BUS_LOOKUP, and their
            // one-clock strobes fall in the clock of BUS_DECODE.
            for (u = 0; u < 6; u = u + 1) begin
                if (tuner_write[u])
                    tuner_shadow[u] <= wdata;
                if (tuner_commit_now && tuner_mask[u]) begin
                    tuner_pending[u]      <= 1'b1;
                    tuner_ftw[32*u +: 32] <= tuner_shadow[u];
                end
            end
            queued <= (queued & ~accept_clear) | copy_set;

            // commit copy, shadow read in one clock and hand-off write in the next
            if (copy_active) begin
                copy_index  <= copy_index + 5'd1;
                copy_target <= copy_index;
                copy_mask <= copy_mask >> 1;
                copy_bit  <= copy_bit << 1;
                copy_take <= copy_mask[0];
                if (copy_index == 5'd23)
                    copy_active <= 1'b0;
            end

            // An engine reset waits until every accepted commit has been
            // applied. A request written while one is held joins it. A
            // request written from the clock in which the held one goes
            // out waits for that reset's reloads, so that it gets a reset
            // and reloads of its own. reset_request is checked because
            // reset_active rises only a clock after it.
            if (reset_engine_hold && !send_open && !copy_active && blocked == 24'd0 &&
                    !reset_request[ENGINE] && !reset_active[ENGINE] && engines_ready) begin
                reset_request[ENGINE] <= 1'b1;
                reset_engine_hold     <= 1'b0;
            end

            case (bus_state)
                BUS_IDLE:
                    if (bus_write || bus_read) begin
                        address   <= bus_address;
                        wdata     <= bus_wdata;
                        writing   <= bus_write;
                        bus_state <= BUS_LOOKUP;
                    end

                // channel accesses wait for a running commit copy
                BUS_LOOKUP:
                    if (in_report) begin
                        bus_state    <= BUS_REPORT;
                        report_read  <= !writing;
                        report_write <= writing;
                    end else if (!(in_chans && copy_active)) begin
                        bus_state   <= writing ? BUS_DECODE : BUS_SELECT;
                        tuner_write <= (writing && select_tuner && !is_tuner_commit && !address[0]) ?
                                       (6'd1 << tuner) : 6'd0;
                        tuner_commit_now <= writing && is_tuner_commit;
                        if (in_port && port_reset)
                            action <= ACT_ERROR;
                        else if (link_guarded && reset_active[LINK])
                            action <= ACT_ERROR;
                        else if (in_cap)
                            action <= reset_active[CAPTURE] ? ACT_ERROR : ACT_CAP;
                        else if (is_chan_commit)
                            action <= !writing ? ACT_NONE : engine_closed ? ACT_ERROR : ACT_COMMIT;
                        else if (chan_entry)
                            action <= writing ? ACT_SHADOW_WRITE : ACT_SHADOW_READ;
                        else if (chan_engine)
                            action <= engine_closed ? ACT_ERROR : writing ? ACT_NONE : ACT_STAT;
                        else
                            action <= local_hit ? ACT_LOCAL : ACT_ERROR;
                    end

                BUS_DECODE: begin
                    bus_state <= BUS_IDLE;
                    bus_done  <= 1'b1;
                    bus_rdata <= 32'd0;
                    if (action == ACT_ERROR) begin
                        bus_error <= 1'b1;
                    end else if (action == ACT_CAP) begin
                        bus_done        <= 1'b0;
                        bus_state       <= BUS_CAP;
                        wait_count      <= 6'd0;
                        cap_bus_address <= address;
                        cap_bus_wdata   <= wdata;
                        cap_bus_write   <= writing;
                        cap_bus_read    <= !writing;
                        // The capture start waits on this decode, which is
                        // taken here with the strobe to keep it off that path.
                        cap_bus_stop    <= writing && address[7:0] == 8'h01 && wdata[1];
                    end else if (action == ACT_COMMIT) begin
                        // Refusals are known at once, so the error is reported before the
                        // copy ends. The copy takes the mask from the same clock as the
                        // error, because a reload can mark channels pending in between.
                        bus_error   <= commit_conflict;
                        copy_active <= 1'b1;
                        copy_index  <= 5'd0;
                        copy_bit    <= 24'd1;
                        copy_mask   <= commit_free;
                    end else if (action == ACT_SHADOW_WRITE) begin
                        shadow_write_ftw    <= !address[0];
                        shadow_write_config <= address[0];
                    end else if (action == ACT_SHADOW_READ) begin
                        bus_done  <= 1'b0;
                        bus_state <= BUS_SHADOW;
                    end else if (action == ACT_STAT) begin
                        bus_done     <= 1'b0;
                        bus_state    <= BUS_STAT;
                        wait_count   <= 6'd0;
                        stat_strobe  <= 1'b1;
                        stat_tag     <= ~stat_tag;
                        stat_channel <= channel;
                        stat_select  <= (address[3:0] == 4'd2) ? 2'd1 :
                                        (address[3:0] == 4'd3) ? 2'd2 : 2'd0;
                    end else if (action == ACT_LOCAL) begin
                        bus_rdata <= writing ? 32'd0 : local_q;
                        if (writing) begin
                            if (in_global && address[2:0] == 3'd2) begin
                                reset_request[4:1] <= wdata[5:2];
                                pll_restart        <= wdata[0];
                                reset_engine_hold  <= reset_engine_hold | wdata[1];
                            end
                            if (in_global && address[2:0] == 3'd5)
                                irq_status <= (irq_status & ~wdata[4:0]) | irq_events;
                            if (in_global && address[2:0] == 3'd6)
                                irq_enable <= wdata[4:0];
                            if (in_port && address[5:0] == 6'd0) begin
                                if (port_index)
                                    port_ctrl_b <= wdata[13:0];
                                else
                                    port_ctrl_a <= wdata[13:0];
                            end
                            if (in_link && address[1:0] == 2'd0)
                                train_request <= wdata[0];
                        end
                    end
                end

                BUS_SELECT:
                    bus_state <= BUS_DECODE;

                BUS_SHADOW: begin
                    bus_done  <= 1'b1;
                    bus_rdata <= address[0] ? {10'd0, shadow_config_q} : shadow_ftw_q;
                    bus_state <= BUS_IDLE;
                end

                BUS_STAT: begin
                    wait_count <= wait_count + 6'd1;
                    if (stat_answered) begin
                        bus_done  <= 1'b1;
                        bus_error <= stat_error;
                        bus_rdata <= stat_error ? 32'd0 :
                                     (stat_select == 2'd1) ? chan_status : stat_data;
                        bus_state <= BUS_IDLE;
                    end else if (wait_count == REPLY_TIMEOUT) begin
                        bus_done  <= 1'b1;
                        bus_error <= 1'b1;
                        bus_state <= BUS_IDLE;
                    end
                end

                BUS_CAP: begin
                    wait_count <= wait_count + 6'd1;
                    if (cap_bus_done) begin
                        bus_done  <= 1'b1;
                        bus_error <= cap_bus_error;
                        bus_rdata <= cap_bus_error ? 32'd0 : cap_bus_rdata;
                        bus_state <= BUS_IDLE;
                    end else if (wait_count == REPLY_TIMEOUT) begin
                        bus_done  <= 1'b1;
                        bus_error <= 1'b1;
                        bus_state <= BUS_IDLE;
                    end
                end

                BUS_REPORT:
                    if (report_done) begin
                        bus_done  <= 1'b1;
                        bus_error <= report_error;
                        bus_rdata <= report_rdata;
                        bus_state <= BUS_IDLE;
                    end

                default:
                    bus_state <= BUS_IDLE;
            endcase
        end

endmodule
