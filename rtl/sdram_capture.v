// ---------------------------------------------------------------
// sdram_capture.v    Two-stream tuner capture into SDR SDRAM
// ---------------------------------------------------------------

module sdram_capture #(
    parameter INIT_WAIT    = 12500,
    parameter READ_LATENCY = 7,
    parameter DQ_DELAY     = 0
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        frame_start,
    input  wire [29:0] frame_number,

    input  wire        tuner_strobe,
    input  wire [31:0] tuner_index,
    input  wire [95:0] tuner_i,
    input  wire [95:0] tuner_q,

    input  wire [15:0] bus_address,
    input  wire [31:0] bus_wdata,
    input  wire        bus_write,
    input  wire        bus_read,
    input  wire        bus_stop,
    output reg  [31:0] bus_rdata,
    output reg         bus_done,
    output reg         bus_error,

    output wire        capture_running,
    output wire        capture_done,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_dqm,
    input  wire [15:0] dq_in,
    output wire [15:0] dq_out,
    output wire [15:0] dq_tristate
);

    // ===========================================================
    // SDRAM timing in core clocks (8 ns)
    // ===========================================================

    localparam T_RCD   = 3;
    localparam T_RAS   = 6;
    localparam T_RP    = 3;
    localparam T_WR    = 2;
    localparam T_RFC   = 9;
    localparam T_MRD   = 2;
    localparam REFRESH = 940;

    // A WRITE waits 12 clocks after a READ. The burst of 8 at CAS latency 3
    // holds DQ to the tenth edge after the READ, and one idle clock lets the
    // SDRAM drivers turn off before the write data is driven.
    localparam READ_TO_WRITE = 12;

    // A capture reset can cut a refresh or an open row short, so the
    // restart idles for tRFC and tRAS before its precharge.
    localparam RESTART_WAIT = 14'd12;

    // command {ras_n, cas_n, we_n}
    localparam CMD_NOP       = 3'b111;
    localparam CMD_ACTIVE    = 3'b011;
    localparam CMD_READ      = 3'b101;
    localparam CMD_WRITE     = 3'b100;
    localparam CMD_PRECHARGE = 3'b010;
    localparam CMD_REFRESH   = 3'b001;
    localparam CMD_MODE      = 3'b000;

    // burst of 8, sequential, CAS latency 3
    localparam MODE_WORD = 13'b000_0_00_011_0_011;

    // ===========================================================
    // Forwarded clock
    // ===========================================================

    // The inverted core clock puts the SDRAM edge mid-cycle, which centres
    // every command and write word.
    ODDRX1F sdram_clock (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (sdram_clk)
    );

    // ===========================================================
    // Registers
    // ===========================================================

    reg  [2:0]  first_tuner;
    reg  [2:0]  second_tuner;
    reg  [2:0]  first_stream;
    reg  [2:0]  second_stream;
    reg         ready;
    reg         armed;
    reg         triggered;
    reg         running;
    reg         full;
    reg         stopped;
    reg         overflow;
    reg         draining;
    reg         stop_seen;
    reg         full_seen;
    reg  [29:0] start_frame;
    reg  [24:0] words_written;
    reg  [23:0] read_address;
    reg  [23:0] fetch_address;
    reg         fetch_advance;
    reg         read_request;
    reg         read_busy;
    reg         read_done;
    reg  [15:0] read_data_low;
    reg  [15:0] read_data_high;

    // Offsets 0x80 to 0xFF read the pairs after the read-back address
    // without moving it, so a burst read that fetches ahead loses nothing.
    wire       access       = bus_write | bus_read;
    wire [7:0] offset       = bus_address[7:0];
    wire       read_window  = offset == 8'h06 || offset[7];
    wire       stop_command = bus_stop;

    // A stop in the start clock cancels the trigger instead, and a CAP_CTRL
    // write in that clock is taken after the start, so neither is lost.
    wire       capture_start = frame_start && triggered && ready && !stop_command;

    assign capture_running = running;
    assign capture_done    = full | stopped;

    // bus answers stay alive in reset so that no access hangs
    always @(posedge clk) begin
        bus_done  <= 1'b0;
        bus_error <= 1'b0;
        if (rst) begin
            if (access) begin
                bus_done  <= 1'b1;
                bus_error <= 1'b1;
                bus_rdata <= 32'd0;
            end
        end else if (read_busy && read_done) begin
            bus_done  <= 1'b1;
            bus_rdata <= {read_data_high, read_data_low};
        end else if (access) begin
            bus_done  <= 1'b1;
            bus_rdata <= 32'd0;
            case (offset)
                8'h00: bus_rdata <= {23'd0, armed, 1'b0, second_tuner, 1'b0, first_tuner};
                8'h01: ;
                8'h02: bus_rdata <= {26'd0, ready, overflow, stopped, full, running, armed};
                8'h03: bus_rdata <= {2'd0, start_frame};
                8'h04: bus_rdata <= {7'd0, words_written};
                8'h05: bus_rdata <= {8'd0, read_address};
                default: bus_error <= !read_window;
            endcase
            if (read_window && bus_read) begin
                bus_done <= 1'b0;
                if (running || triggered || !ready)
                    {bus_done, bus_error} <= 2'b11;
            end
        end
    end

    // host controls
    always @(posedge clk) begin
        read_request <= 1'b0;
        if (rst) begin
            first_tuner  <= 3'd0;
            second_tuner <= 3'd1;
            armed        <= 1'b0;
            triggered    <= 1'b0;
            read_address  <= 24'd0;
            fetch_address <= 24'd0;
            fetch_advance <= 1'b0;
            read_busy     <= 1'b0;
        end else begin
            if (capture_start)
                armed <= 1'b0;
            if (bus_write && offset == 8'h00) begin
                first_tuner  <= bus_wdata[2:0];
                second_tuner <= bus_wdata[6:4];
                armed        <= bus_wdata[8];
            end
            if (bus_write && offset == 8'h01 && bus_wdata[0] && armed && !running && !draining)
                triggered <= 1'b1;
            if (stop_command && triggered)
                triggered <= 1'b0;
            if (bus_write && offset == 8'h05)
                read_address <= {bus_wdata[23:1], 1'b0};
            if (bus_read && read_window && !running && !triggered && ready) begin
                read_request  <= 1'b1;
                read_busy     <= 1'b1;
                fetch_address <= read_address + (offset[7] ? {16'd0, offset[6:0], 1'b0} : 24'd0);
                fetch_advance <= !offset[7];
            end
            if (read_busy && read_done) begin
                read_busy <= 1'b0;
                if (fetch_advance)
                    read_address <= read_address + 24'd2;
            end
            if (capture_start)
                triggered <= 1'b0;
        end
    end

    // ===========================================================
    // Capture stream
    // ===========================================================

    reg  [63:0] fifo_memory [0:511];
    reg  [8:0]  fifo_write;
    reg  [8:0]  fifo_read;
    reg  [63:0] fifo_data;
    // The fill is taken modulo the 512 entries, which it never reaches,
    // because a difference one bit wider reads 512 too high once the write
    // pointer has wrapped and the read pointer has not.
    wire [8:0]  fifo_fill   = fifo_write - fifo_read;

    // The tuner outputs are taken through a register first, and the index
    // is compared on its way into that register, because the compare from
    // the top-level counter was a critical path. start_frame is stable
    // from the trigger until long after the first index of its frame.
    reg         streaming;
    reg         sample_strobe;
    reg         first_index;
    reg  [63:0] sample_data;
    wire        fifo_push   = running && sample_strobe && (streaming || first_index);

    always @(posedge clk) begin
        sample_strobe <= tuner_strobe && !rst;
        first_index   <= (tuner_index == {start_frame[27:0], 4'd0});
        sample_data   <= {tuner_q[16*second_stream +: 16], tuner_i[16*second_stream +: 16],
                          tuner_q[16*first_stream +: 16], tuner_i[16*first_stream +: 16]};
    end
    wire        memory_full = words_written[24];

    // Every FIFO entry has been written and its last word has passed the
    // pad stage. Cleared while running, because the clock that ends a
    // capture can still push one entry.
    reg  [2:0]  settle;
    wire        drained = settle[2];

    always @(posedge clk) begin
        if (rst) begin
            running     <= 1'b0;
            full        <= 1'b0;
            stopped     <= 1'b0;
            overflow    <= 1'b0;
            draining    <= 1'b0;
            stop_seen   <= 1'b0;
            full_seen   <= 1'b0;
            start_frame   <= 30'd0;
            first_stream  <= 3'd0;
            second_stream <= 3'd1;
            fifo_write    <= 9'd0;
            streaming     <= 1'b0;
        end else begin
            if (fifo_push)
                streaming <= 1'b1;
            if (capture_start) begin
                running     <= 1'b1;
                full        <= 1'b0;
                stopped     <= 1'b0;
                overflow    <= 1'b0;
                stop_seen   <= 1'b0;
                full_seen   <= 1'b0;
                start_frame   <= frame_number;
                first_stream  <= first_tuner;
                second_stream <= second_tuner;
                fifo_write    <= 9'd0;
                streaming     <= 1'b0;
            end else begin
                // done only once the FIFO has drained into the SDRAM
                if (stop_command && running) begin
                    running   <= 1'b0;
                    draining  <= 1'b1;
                    stop_seen <= 1'b1;
                end
                if (running && memory_full) begin
                    running   <= 1'b0;
                    draining  <= 1'b1;
                    full_seen <= 1'b1;
                end
                if (draining && drained) begin
                    draining <= 1'b0;
                    stopped  <= stop_seen;
                    full     <= full_seen;
                end
                if (fifo_push) begin
                    if (fifo_fill == 9'd511)
                        overflow <= 1'b1;
                    else
                        fifo_write <= fifo_write + 9'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (fifo_push)
            fifo_memory[fifo_write] <= sample_data;
        fifo_data <= fifo_memory[fifo_read];
    end

    // ===========================================================
    // Read data capture
    // ===========================================================

    // The input register of the I/O cell takes each word on the core edge
    // six clocks after the controller issues the read command, five after
    // the command leaves its output register. It stays on the core clock,
    // because an I/O cell has one clock for its input, output and
    // tristate registers. A fabric register would add the pad-to-fabric
    // route to the setup path.
    wire [15:0] dq_delayed;
    wire [15:0] dq_captured;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : dq_delay
            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (DQ_DELAY)
            ) delay (
                .A (dq_in[bit_index]),
                .Z (dq_delayed[bit_index])
            );

            IFS1P3BX capture (
                .D    (dq_delayed[bit_index]),
                .SP   (1'b1),
                .SCLK (clk),
                .PD   (1'b0),
                .Q    (dq_captured[bit_index])
            );
        end
    endgenerate

    // ===========================================================
    // Controller
    // ===========================================================

    localparam S_INIT      = 4'd0;
    localparam S_INIT_PRE  = 4'd1;
    localparam S_INIT_REF  = 4'd2;
    localparam S_INIT_MODE = 4'd3;
    localparam S_IDLE      = 4'd4;
    localparam S_REFRESH   = 4'd5;
    localparam S_ACTIVATE  = 4'd6;
    localparam S_WRITE     = 4'd7;
    localparam S_READ      = 4'd8;
    localparam S_PRECHARGE = 4'd9;
    localparam S_WAIT      = 4'd10;

    // power-up wait done, kept across capture resets by its configuration value
    /* verilator lint_off PROCASSINIT */
    reg         initialized = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [13:0] wait_count;
    reg  [10:0] refresh_count;
    reg         refresh_due;
    reg  [1:0]  init_refreshes;
    reg         row_open;
    reg  [12:0] open_row;
    reg  [1:0]  open_bank;
    reg  [3:0]  burst_word;
    reg         half_burst;
    reg  [1:0]  recovery;
    reg  [2:0]  ras_count;
    reg  [47:0] burst_shift;
    reg         reading;
    reg  [7:0]  read_pipe;
    reg  [3:0]  turnaround;

    // Pin values one clock ahead of the I/O registers. They power up in
    // their reset state, because the I/O registers copy them on the first
    // core edge, before the capture reset has acted on them.
    /* verilator lint_off PROCASSINIT */
    reg         early_cke   = 1'b0;
    reg         early_cs_n  = 1'b1;
    reg         early_ras_n = 1'b1;
    reg         early_cas_n = 1'b1;
    reg         early_we_n  = 1'b1;
    reg  [1:0]  early_ba    = 2'd0;
    reg  [12:0] early_a     = 13'd0;
    reg  [1:0]  early_dqm   = 2'b11;
    reg  [15:0] early_dq    = 16'd0;
    reg         early_dq_oe = 1'b0;
    /* verilator lint_on PROCASSINIT */

    wire [23:0] write_address = words_written[23:0];
    reg         last_entry;
    reg         write_ready;
    wire        can_close     = burst_word == 4'd0 && recovery == 2'd0 && ras_count == 3'd0;
    wire [23:0] target        = reading ? fetch_address : write_address;
    wire [12:0] target_row    = target[23:11];
    wire [1:0]  target_bank   = target[10:9];

    // The row compares are registered, and the idle state decides only in
    // its second clock, when they reflect every address and row change.
    reg         hit_read;
    reg         hit_write;
    reg         idle_last;
    wire        row_hit       = reading ? hit_read : hit_write;

    always @(posedge clk) begin
        hit_read  <= row_open && open_row == fetch_address[23:11] && open_bank == fetch_address[10:9];
        hit_write <= row_open && open_row == write_address[23:11] && open_bank == write_address[10:9];
        idle_last <= (state == S_IDLE);
    end
    wire        read_active   = read_pipe != 8'd0;
    wire        read_pending  = reading || read_request;

    // FIFO decisions registered, because the fill subtraction is long
    always @(posedge clk) begin
        if (rst || running)
            settle <= 3'd0;
        else
            settle <= {settle[1:0], (fifo_fill == 9'd0 || memory_full) && burst_word == 4'd0 && state != S_WRITE};
        last_entry  <= !running && !triggered && fifo_fill == 9'd1 && state != S_WRITE;
        write_ready <= (fifo_fill >= 9'd2 || (!running && !triggered && fifo_fill == 9'd1))
                       && !memory_full && state != S_WRITE;
    end

    always @(posedge clk) begin
        {early_ras_n, early_cas_n, early_we_n} <= CMD_NOP;
        read_done <= 1'b0;
        read_pipe <= {read_pipe[6:0], 1'b0};

        if (rst) begin
            state          <= S_INIT;
            next_state     <= S_INIT;
            wait_count     <= initialized ? RESTART_WAIT : INIT_WAIT;
            early_cke      <= initialized;
            ready          <= 1'b0;
            early_cs_n     <= 1'b1;
            early_ba       <= 2'd0;
            early_a        <= 13'd0;
            early_dqm      <= 2'b11;
            early_dq_oe    <= 1'b0;
            early_dq       <= 16'd0;
            refresh_count  <= REFRESH;
            refresh_due    <= 1'b0;
            init_refreshes <= 2'd0;
            row_open       <= 1'b0;
            open_row       <= 13'd0;
            open_bank      <= 2'd0;
            fifo_read      <= 9'd0;
            words_written  <= 25'd0;
            burst_word     <= 4'd0;
            half_burst     <= 1'b0;
            recovery       <= 2'd0;
            ras_count      <= 3'd0;
            burst_shift    <= 48'd0;
            reading        <= 1'b0;
            read_pipe      <= 8'd0;
            turnaround     <= 4'd0;
            read_data_low  <= 16'd0;
            read_data_high <= 16'd0;
        end else begin
            early_cs_n <= 1'b0;

            // refresh timer
            if (refresh_count == 11'd0) begin
                refresh_count <= REFRESH;
                refresh_due   <= 1'b1;
            end else begin
                refresh_count <= refresh_count - 11'd1;
            end

            if (capture_start) begin
                fifo_read     <= 9'd0;
                words_written <= 25'd0;
            end
            if (read_request)
                reading <= 1'b1;

            // write data, second entry taken from the FIFO mid-burst
            if (recovery != 2'd0)
                recovery <= recovery - 2'd1;
            if (ras_count != 3'd0)
                ras_count <= ras_count - 3'd1;
            if (turnaround != 4'd0)
                turnaround <= turnaround - 4'd1;
            if (burst_word == 4'd1)
                recovery <= T_WR;
            if (burst_word != 4'd0) begin
                burst_word <= burst_word - 4'd1;
                if (burst_word == 4'd4 && half_burst) begin
                    early_dqm   <= 2'b11;
                end else if (burst_word == 4'd4) begin
                    early_dq    <= fifo_data[15:0];
                    burst_shift <= fifo_data[63:16];
                    fifo_read   <= fifo_read + 9'd1;
                end else begin
                    early_dq    <= burst_shift[15:0];
                    burst_shift <= {16'd0, burst_shift[47:16]};
                end
            end else if (state != S_WRITE) begin
                early_dq_oe <= 1'b0;
                early_dqm   <= 2'b00;
            end

            // read data
            if (read_pipe[READ_LATENCY - 1])
                read_data_low <= dq_captured;
            if (read_pipe[READ_LATENCY]) begin
                read_data_high <= dq_captured;
                read_done      <= 1'b1;
            end

            case (state)
                S_INIT: begin
                    early_cke <= 1'b1;
                    if (wait_count == 14'd0)
                        state <= S_INIT_PRE;
                    else
                        wait_count <= wait_count - 14'd1;
                end
                S_INIT_PRE: begin
                    {early_ras_n, early_cas_n, early_we_n} <= CMD_PRECHARGE;
                    early_a[10] <= 1'b1;
                    wait_count  <= T_RP - 1;
                    next_state  <= S_INIT_REF;
                    state       <= S_WAIT;
                end
                S_INIT_REF: begin
                    {early_ras_n, early_cas_n, early_we_n} <= CMD_REFRESH;
                    init_refreshes <= init_refreshes + 2'd1;
                    wait_count     <= T_RFC - 1;
                    next_state     <= init_refreshes == 2'd1 ? S_INIT_MODE : S_INIT_REF;
                    state          <= S_WAIT;
                end
                S_INIT_MODE: begin
                    {early_ras_n, early_cas_n, early_we_n} <= CMD_MODE;
                    early_ba    <= 2'd0;
                    early_a     <= MODE_WORD;
                    early_dqm   <= 2'b00;
                    refresh_due <= 1'b0;
                    ready       <= 1'b1;
                    initialized <= 1'b1;
                    wait_count  <= T_MRD - 1;
                    next_state  <= S_IDLE;
                    state       <= S_WAIT;
                end
                S_IDLE: begin
                    // A read goes ahead of a due refresh, because its answer
                    // must reach the host port within 32 clocks, and the
                    // refresh period leaves room for one read in front. The
                    // clock in which the read request is seen decides nothing.
                    if (burst_word > 4'd1 || read_active || !idle_last || read_request) begin
                        state <= S_IDLE;
                    end else if (refresh_due && !read_pending) begin
                        if (!row_open)
                            state <= S_REFRESH;
                        else if (can_close)
                            state <= S_PRECHARGE;
                    end else if (reading || write_ready) begin
                        // A write burst waits out the read turnaround. A read
                        // needs no such wait, because a write burst holds the
                        // idle state until its last word.
                        if (row_hit && reading)
                            state <= S_READ;
                        else if (row_hit)
                            state <= turnaround == 4'd0 ? S_WRITE : S_IDLE;
                        else if (!row_open)
                            state <= S_ACTIVATE;
                        else if (can_close)
                            state <= S_PRECHARGE;
                    end
                end
                S_PRECHARGE: begin
                    {early_ras_n, early_cas_n, early_we_n} <= CMD_PRECHARGE;
                    early_a[10] <= 1'b1;
                    row_open    <= 1'b0;
                    wait_count  <= T_RP - 1;
                    next_state  <= (refresh_due && !read_pending) ? S_REFRESH : S_ACTIVATE;
                    state       <= S_WAIT;
                end
                S_REFRESH: begin
                    {early_ras_n, early_cas_n, early_we_n} <= CMD_REFRESH;
                    refresh_due <= 1'b0;
                    wait_count  <= T_RFC - 1;
                    next_state  <= S_IDLE;
                    state       <= S_WAIT;
                end
                S_ACTIVATE: begin
                    {early_ras_n, early_cas_n, early_we_n} <= CMD_ACTIVE;
                    early_ba   <= target_bank;
                    early_a    <= target_row;
                    row_open   <= 1'b1;
                    ras_count  <= T_RAS - 1;
                    open_row   <= target_row;
                    open_bank  <= target_bank;
                    wait_count <= T_RCD - 2;
                    next_state <= S_IDLE;
                    state      <= S_WAIT;
                end
                S_WRITE: begin
                    {early_ras_n, early_cas_n, early_we_n} <= CMD_WRITE;
                    early_ba      <= open_bank;
                    early_a       <= {4'd0, write_address[8:0]};
                    early_dq_oe   <= 1'b1;
                    early_dq      <= fifo_data[15:0];
                    burst_shift   <= fifo_data[63:16];
                    burst_word    <= 4'd7;
                    half_burst    <= last_entry;
                    fifo_read     <= fifo_read + 9'd1;
                    words_written <= words_written + (last_entry ? 25'd4 : 25'd8);
                    // one clock short of the burst, because the idle state
                    // decides only in its second clock
                    wait_count    <= 14'd4;
                    next_state    <= S_IDLE;
                    state         <= S_WAIT;
                end
                S_READ: begin
                    {early_ras_n, early_cas_n, early_we_n} <= CMD_READ;
                    early_ba   <= open_bank;
                    early_a    <= {4'd0, fetch_address[8:0]};
                    read_pipe  <= 8'd1;
                    turnaround <= READ_TO_WRITE - 2;
                    reading    <= 1'b0;
                    wait_count <= 14'd0;
                    next_state <= S_IDLE;
                    state      <= S_WAIT;
                end
                S_WAIT: begin
                    if (wait_count == 14'd0)
                        state <= next_state;
                    else
                        wait_count <= wait_count - 14'd1;
                end
                default: state <= S_IDLE;
            endcase
        end
    end

    // ===========================================================
    // Output registers
    // ===========================================================

    // Every SDRAM pin leaves a register of its I/O cell, which adds one
    // clock to each command and write word. A fabric register in front
    // of the pad would add 1 to 5 ns of routing to the command setup.
    wire [20:0] command_early = {early_cs_n, early_ras_n, early_cas_n, early_we_n,
                                 early_ba, early_a, early_dqm};
    wire [20:0] command_pins;

    // Pad stage, a plain copy that lets the command logic stay away from
    // the die edge. It adds one more clock to every pin alike, which
    // READ_LATENCY includes. Power-up values as the early registers.
    /* verilator lint_off PROCASSINIT */
    reg  [20:0] pad_command = {4'b1111, 15'd0, 2'b11};
    reg         pad_cke     = 1'b0;
    reg  [15:0] pad_dq      = 16'd0;
    reg         pad_float   = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        pad_command <= command_early;
        pad_cke     <= early_cke;
        pad_dq      <= early_dq;
        pad_float   <= !early_dq_oe;
    end

    assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
            sdram_ba, sdram_a, sdram_dqm} = command_pins;

    // CKE takes the clearing register, so it is low from configuration
    // to the first core edge. Every other pin starts high.
    OFS1P3DX cke_register (
        .D    (pad_cke),
        .SP   (1'b1),
        .SCLK (clk),
        .CD   (1'b0),
        .Q    (sdram_cke)
    );

    generate
        for (bit_index = 0; bit_index < 21; bit_index = bit_index + 1) begin : command_register
            OFS1P3BX launch (
                .D    (pad_command[bit_index]),
                .SP   (1'b1),
                .SCLK (clk),
                .PD   (1'b0),
                .Q    (command_pins[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : dq_register
            OFS1P3BX launch (
                .D    (pad_dq[bit_index]),
                .SP   (1'b1),
                .SCLK (clk),
                .PD   (1'b0),
                .Q    (dq_out[bit_index])
            );

            // One tristate register per pin, because the packer places a
            // register in the I/O cell only if it drives that one buffer's
            // T input directly. High at configuration, so the pin floats.
            OFS1P3BX float (
                .D    (pad_float),
                .SP   (1'b1),
                .SCLK (clk),
                .PD   (1'b0),
                .Q    (dq_tristate[bit_index])
            );
        end
    endgenerate

endmodule
