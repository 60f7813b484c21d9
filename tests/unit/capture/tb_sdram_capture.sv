// ---------------------------------------------------------------
// tb_sdram_capture.sv    Capture unit testbench with SDRAM model
// ---------------------------------------------------------------
`timescale 1ps/1ps

module tb_sdram_capture;
    import tb_pkg::*;

    parameter INIT_WAIT    = 12500;
    parameter READ_LATENCY = 7;
    parameter DQ_DELAY     = 0;
    parameter TUNER_DELAY  = 55;

    // Board and I/O figures, typical values of the interface budget. The
    // DQ_DELAY steps are added by the DELAYG model inside the unit.
    localparam OUTPUT_DELAY = 2750 + 500;
    localparam INPUT_DELAY  = 500 + 900;

    localparam CLOCK_PERIOD = 8000;

    // register word addresses
    localparam [15:0] CAP_CTRL        = 16'h0900;
    localparam [15:0] CAP_COMMAND     = 16'h0901;
    localparam [15:0] CAP_STATUS      = 16'h0902;
    localparam [15:0] CAP_START_FRAME = 16'h0903;
    localparam [15:0] CAP_WORDS       = 16'h0904;
    localparam [15:0] CAP_READ_ADDR   = 16'h0905;
    localparam [15:0] CAP_READ_DATA   = 16'h0906;

    // A capture access not answered within 32 core clocks completes with
    // error in the host port (Interface, section 5.7).
    localparam BUS_LIMIT = 32;

    // Longest delay from the stop to done with a full FIFO (Interface,
    // section 5.6)
    localparam DRAIN_LIMIT = 2200;

    // ===========================================================
    // Clock, time base and tuner streams
    // ===========================================================

    reg clk = 1'b0;
    always #(CLOCK_PERIOD / 2) clk = ~clk;

    reg         rst_core    = 1'b1;
    reg         rst_capture = 1'b0;
    wire        rst         = rst_core | rst_capture;

    reg  [31:0] timebase     = 32'd0;
    reg         frame_start  = 1'b0;
    reg  [29:0] frame_number = 30'd0;
    reg         tuner_strobe = 1'b0;
    reg  [31:0] tuner_index  = 32'd0;
    reg  [95:0] tuner_i      = 96'd0;
    reg  [95:0] tuner_q      = 96'd0;

    // I and Q of tuner t at index k, unique inside 4096 indices
    function automatic [15:0] sample_word(input integer tuner, input integer k, input integer quadrature);
        sample_word = {k[11:0], tuner[2:0], quadrature[0]};
    endfunction

    always @(posedge clk) begin
        integer t;
        integer k;
        frame_start  <= 1'b0;
        tuner_strobe <= 1'b0;
        if (rst_core) begin
            timebase <= 32'd0;
        end else begin
            timebase <= timebase + 32'd1;

            // frame_start and frame_number belong to the same clock
            if (timebase[6:0] == 7'd0) begin
                frame_start  <= 1'b1;
                frame_number <= timebase[31:7];
            end

            // output k at T = 8k + 7 + TUNER_DELAY, held until the next one
            if (timebase >= 7 + TUNER_DELAY && (timebase - 7 - TUNER_DELAY) % 8 == 0) begin
                k = (timebase - 7 - TUNER_DELAY) / 8;
                tuner_strobe <= 1'b1;
                tuner_index  <= k;
                for (t = 0; t < 6; t = t + 1) begin
                    tuner_i[16*t +: 16] <= sample_word(t, k, 0);
                    tuner_q[16*t +: 16] <= sample_word(t, k, 1);
                end
            end
        end
    end

    // ===========================================================
    // Unit and SDRAM
    // ===========================================================

    reg  [15:0] bus_address = 16'd0;
    reg  [31:0] bus_wdata   = 32'd0;
    reg         bus_write   = 1'b0;
    reg         bus_read    = 1'b0;
    // stop decode that host_regs registers with the strobe
    wire        bus_stop    = bus_write && bus_address[7:0] == 8'h01 && bus_wdata[1];
    wire [31:0] bus_rdata;
    wire        bus_done;
    wire        bus_error;
    wire        capture_running;
    wire        capture_done;

    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_dqm;
    wire [15:0] dq_out;
    wire [15:0] dq_tristate;

    // board paths as transport delays, so that short unknown gaps survive
    reg         pin_clk   = 1'b0;
    reg         pin_cke   = 1'b0;
    reg         pin_cs_n  = 1'b1;
    reg  [2:0]  pin_command = 3'b111;
    reg  [1:0]  pin_ba    = 2'd0;
    reg  [12:0] pin_a     = 13'd0;
    reg  [1:0]  pin_dqm   = 2'b11;
    reg  [15:0] pin_dq_drive = 16'hzzzz;
    reg  [15:0] dq_in     = 16'hzzzz;
    wire [15:0] sdram_dq;

    sdram_capture #(
        .INIT_WAIT    (INIT_WAIT),
        .READ_LATENCY (READ_LATENCY),
        .DQ_DELAY     (DQ_DELAY)
    ) dut (
        .clk             (clk),
        .rst             (rst),
        .frame_start     (frame_start),
        .frame_number    (frame_number),
        .tuner_strobe    (tuner_strobe),
        .tuner_index     (tuner_index),
        .tuner_i         (tuner_i),
        .tuner_q         (tuner_q),
        .bus_address     (bus_address),
        .bus_wdata       (bus_wdata),
        .bus_write       (bus_write),
        .bus_read        (bus_read),
        .bus_stop        (bus_stop),
        .bus_rdata       (bus_rdata),
        .bus_done        (bus_done),
        .bus_error       (bus_error),
        .capture_running (capture_running),
        .capture_done    (capture_done),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .dq_in           (dq_in),
        .dq_out          (dq_out),
        .dq_tristate     (dq_tristate)
    );

    always @(sdram_clk)
        pin_clk <= #(OUTPUT_DELAY) sdram_clk;
    always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or sdram_dqm) begin
        pin_cke     <= #(OUTPUT_DELAY) sdram_cke;
        pin_cs_n    <= #(OUTPUT_DELAY) sdram_cs_n;
        pin_command <= #(OUTPUT_DELAY) {sdram_ras_n, sdram_cas_n, sdram_we_n};
        pin_ba      <= #(OUTPUT_DELAY) sdram_ba;
        pin_a       <= #(OUTPUT_DELAY) sdram_a;
        pin_dqm     <= #(OUTPUT_DELAY) sdram_dqm;
    end
    function automatic [15:0] pad_drive(input [15:0] data, input [15:0] tristate);
        integer b;
        for (b = 0; b < 16; b = b + 1)
            pad_drive[b] = tristate[b] ? 1'bz : data[b];
    endfunction

    always @(dq_out or dq_tristate)
        pin_dq_drive <= #(OUTPUT_DELAY) pad_drive(dq_out, dq_tristate);
    assign sdram_dq = pin_dq_drive;
    always @(sdram_dq)
        dq_in <= #(INPUT_DELAY) sdram_dq;

    sdram_model sdram (
        .clk   (pin_clk),
        .cke   (pin_cke),
        .cs_n  (pin_cs_n),
        .ras_n (pin_command[2]),
        .cas_n (pin_command[1]),
        .we_n  (pin_command[0]),
        .ba    (pin_ba),
        .a     (pin_a),
        .dqm   (pin_dqm),
        .dq    (sdram_dq)
    );

    // ===========================================================
    // Monitors
    // ===========================================================

    // Bus strobes and answers are sampled on the falling edge, where
    // both sides are settled.
    integer requests_open    = 0;
    integer stray_dones      = 0;
    integer dq_contention    = 0;
    integer activates        = 0;
    integer refreshes        = 0;
    integer write_commands   = 0;
    integer read_commands    = 0;
    integer mode_commands    = 0;

    always @(negedge clk) begin
        if (bus_done) begin
            if (requests_open == 0)
                stray_dones = stray_dones + 1;
            else
                requests_open = requests_open - 1;
        end
        if (bus_read || bus_write)
            requests_open = requests_open + 1;
    end

    // The model has no check of two drivers on DQ.
    always @(posedge pin_clk) begin
        if (pin_dq_drive !== 16'hzzzz && sdram.dq_drive)
            dq_contention = dq_contention + 1;
        if (!pin_cs_n) begin
            case (pin_command)
                3'b011: activates      = activates + 1;
                3'b001: refreshes      = refreshes + 1;
                3'b100: write_commands = write_commands + 1;
                3'b101: read_commands  = read_commands + 1;
                3'b000: mode_commands  = mode_commands + 1;
                default: ;
            endcase
        end
    end

    // Overlaps of the two DQ drivers at any time, not only at the edges,
    // and the closest WRITE after a READ at the SDRAM pins
    integer dq_overlaps       = 0;
    reg     both_driving      = 1'b0;
    integer read_write_gap    = 1000;
    time    last_read_command = 0;
    time    last_write_command = 0;

    always @(pin_dq_drive or sdram.dq_drive)
        if (pin_dq_drive !== 16'hzzzz && sdram.dq_drive) begin
            if (!both_driving)
                dq_overlaps = dq_overlaps + 1;
            both_driving = 1'b1;
        end else begin
            both_driving = 1'b0;
        end

    always @(posedge pin_clk)
        if (!pin_cs_n && pin_command == 3'b101)
            last_read_command = $time;
        else if (!pin_cs_n && pin_command == 3'b100) begin
            last_write_command = $time;
            if (last_read_command != 0 && ($time - last_read_command) / CLOCK_PERIOD < read_write_gap)
                read_write_gap = ($time - last_read_command) / CLOCK_PERIOD;
        end

    // stop strobes, done edges and capture starts
    time    stop_strobe_time = 0;
    time    done_time        = 0;
    integer capture_starts   = 0;

    always @(posedge clk)
        if (bus_write && bus_address == CAP_COMMAND && bus_wdata[1])
            stop_strobe_time = $time;

    always @(posedge capture_done)
        done_time = $time;

    always @(posedge capture_running)
        capture_starts = capture_starts + 1;

    // Delay of the unit's DELAYG on DQ bit 0, against its DQ_DELAY steps.
    // Changes closer together than the delay are in flight at once, so
    // their times are queued. The model's power-up value at time 0 has
    // no input change.
    time    dq_changes [$];
    integer dq_delay_edges = 0;
    integer dq_delay_wrong = 0;

    always @(dq_in[0])
        dq_changes.push_back($time);

    always @(dut.dq_delayed[0])
        if ($time > 0) begin
            dq_delay_edges = dq_delay_edges + 1;
            if (dq_changes.size() == 0 || $time - dq_changes.pop_front() != 25 * DQ_DELAY)
                dq_delay_wrong = dq_delay_wrong + 1;
        end

    // longest refresh interval in core clocks, from the mode register set
    time    last_refresh_time    = 0;
    integer refresh_interval_max = 0;

    always @(posedge pin_clk) begin
        if (!pin_cs_n && pin_command == 3'b000)
            last_refresh_time = 0;
        if (!pin_cs_n && pin_command == 3'b001) begin
            if (last_refresh_time != 0 && ($time - last_refresh_time) / CLOCK_PERIOD > refresh_interval_max)
                refresh_interval_max = ($time - last_refresh_time) / CLOCK_PERIOD;
            last_refresh_time = $time;
        end
    end

    // Writes in command order, kept to compare the stored words with
    // the stream independently of the read-back path.
    integer write_bank   [0:65535];
    integer write_row    [0:65535];
    integer write_column [0:65535];
    integer write_index  = 0;
    integer open_row     [0:3];

    always @(posedge pin_clk) begin
        if (!pin_cs_n && pin_command == 3'b011)
            open_row[pin_ba] = pin_a;
        if (!pin_cs_n && pin_command == 3'b100 && write_index < 65536) begin
            write_bank[write_index]   = pin_ba;
            write_row[write_index]    = open_row[pin_ba];
            write_column[write_index] = pin_a[8:0];
            write_index = write_index + 1;
        end
    end

    // ===========================================================
    // Test bookkeeping
    // ===========================================================

    integer tests_passed = 0;
    integer tests_failed = 0;
    integer test_errors  = 0;
    string  test_name    = "";
    reg     wrong_expectation = 1'b0;

    task automatic test_begin(input string name);
        test_name   = name;
        test_errors = 0;
    endtask

    task automatic check(input bit condition, input string text);
        if (!condition) begin
            test_errors = test_errors + 1;
            if (test_errors <= 12)
                error($sformatf("%s: %s", test_name, text));
        end
    endtask

    task automatic test_end();
        if (test_errors == 0) begin
            tests_passed = tests_passed + 1;
            $display("%-22s pass", test_name);
        end else begin
            tests_failed = tests_failed + 1;
            $display("%-22s FAIL  %0d errors", test_name, test_errors);
        end
    endtask

    // ===========================================================
    // Bus access
    // ===========================================================

    reg  [31:0] last_rdata;
    reg         last_error;
    integer     last_latency;
    integer     data_latency_max = 0;

    // Strobe for one clock, then wait for bus_done. A late answer is
    // still awaited up to max_wait clocks so that its latency is known.
    integer issue_frame;

    task automatic bus_access(input bit write, input [15:0] address, input [31:0] data,
                              input integer max_wait = 200, input integer align = -1);
        integer clocks;
        @(posedge clk);
        while (align >= 0 && timebase[6:0] != align[6:0])
            @(posedge clk);
        issue_frame = timebase[31:7];
        bus_address <= address;
        bus_wdata   <= data;
        bus_write   <= write;
        bus_read    <= !write;
        @(posedge clk);
        bus_write <= 1'b0;
        bus_read  <= 1'b0;
        last_latency = -1;
        last_error   = 1'b0;
        last_rdata   = 32'hxxxx_xxxx;
        for (clocks = 1; clocks <= max_wait && last_latency < 0; clocks = clocks + 1) begin
            @(negedge clk);
            if (bus_done) begin
                last_latency = clocks;
                last_error   = bus_error;
                last_rdata   = bus_rdata;
            end
            if (last_latency < 0)
                @(posedge clk);
        end
        if ((address == CAP_READ_DATA || address[15:7] == 9'h013) && last_latency > data_latency_max)
            data_latency_max = last_latency;
        check(last_latency > 0, $sformatf("%s %h: no bus_done in %0d clocks", write ? "write" : "read", address, max_wait));
        check(last_latency <= BUS_LIMIT,
              $sformatf("%s %h: bus_done after %0d clocks", write ? "write" : "read", address, last_latency));
    endtask

    task automatic bus_write_word(input [15:0] address, input [31:0] data, input bit expect_error = 1'b0);
        bus_access(1'b1, address, data);
        check(last_error === expect_error, $sformatf("write %h: bus_error %b", address, last_error));
    endtask

    task automatic bus_read_word(input [15:0] address, output [31:0] data, input bit expect_error = 1'b0);
        bus_access(1'b0, address, 32'd0);
        check(last_error === expect_error, $sformatf("read %h: bus_error %b", address, last_error));
        data = last_rdata;
    endtask

    task automatic expect_register(input [15:0] address, input [31:0] expected);
        reg [31:0] value;
        bus_read_word(address, value);
        check(value === expected, $sformatf("read %h = %h, expected %h", address, value, expected));
    endtask

    // Answer to a strobe already driven, waited for up to 20000 clocks.
    task automatic first_access_after_reset(input bit is_data, input [31:0] expected);
        integer clocks;
        last_latency = -1;
        for (clocks = 1; clocks <= 20000 && last_latency < 0; clocks = clocks + 1) begin
            @(negedge clk);
            if (bus_done) begin
                last_latency = clocks;
                // the read-back window is refused while the SDRAM is set up again
                check(bus_error === is_data, $sformatf("access after the reset ends gave bus_error %b", bus_error));
                if (!is_data)
                    check(bus_rdata === expected, $sformatf("read %h after the reset", bus_rdata));
            end
            if (last_latency < 0)
                @(posedge clk);
        end
        $display("    access in the first clock after the reset answered in %0d clocks", last_latency);
        check(last_latency > 0, "no bus_done for the access in the first clock after the reset");
        check(last_latency <= BUS_LIMIT, $sformatf("bus_done after %0d clocks", last_latency));
    endtask

    task automatic wait_clocks(input integer count);
        repeat (count) @(posedge clk);
    endtask

    // ===========================================================
    // Capture helpers
    // ===========================================================

    integer capture_start_frame;
    integer capture_last_index;

    // Trigger at clock offset trigger_offset of a frame, and note the
    // frame in which the capture must start.
    task automatic trigger_capture(input integer trigger_offset);
        bus_access(1'b1, CAP_COMMAND, 32'd1, 200, trigger_offset);
        check(last_error === 1'b0, "trigger answered with error");
        capture_start_frame = issue_frame + 1;
    endtask

    task automatic wait_start_frame();
        while (!(frame_start && frame_number == capture_start_frame))
            @(negedge clk);
    endtask

    // arm with the given tuners, trigger and wait for the start frame
    task automatic start_capture(input integer first, input integer second, input integer trigger_offset);
        bus_write_word(CAP_CTRL, {23'd0, 1'b1, 1'b0, second[2:0], 1'b0, first[2:0]});
        trigger_capture(trigger_offset);
        wait_start_frame();
    endtask

    // Write performed offset clocks from the clock in which the unit sees
    // the frame start of the given frame, negative for earlier clocks.
    // bus_access aligns on the time base of the clock before its strobe,
    // from which frame_start is registered, so the clock is checked
    // against the monitor below.
    integer watched_frame      = -1;
    time    watched_start_time = 0;
    time    write_strobe_time  = 0;

    always @(posedge clk) begin
        if (frame_start && frame_number == watched_frame)
            watched_start_time = $time;
        if (bus_write)
            write_strobe_time = $time;
    end

    task automatic place_write(input [15:0] address, input [31:0] data, input integer frame,
                               input integer offset);
        integer placed;
        watched_frame      = frame;
        watched_start_time = 0;
        bus_access(1'b1, address, data, 200, offset < 0 ? offset + 128 : offset);
        check(last_error === 1'b0, $sformatf("write %h answered with error", address));
        while (watched_start_time == 0)
            @(posedge clk);

        // The times are unsigned, so the difference is taken from 8 clocks ahead.
        placed = (write_strobe_time + 8 * CLOCK_PERIOD - watched_start_time) / CLOCK_PERIOD;
        placed = placed - 8;
        check(placed == offset, $sformatf("write %h performed %0d clocks from the frame %0d start, %0d intended",
                                          address, placed, frame, offset));
    endtask

    // Stop at clock offset stop_offset after the first tuner strobe that
    // gives a sample count of the wanted parity, and return the last
    // index that was taken while running.
    task automatic stop_capture(input integer stop_offset, input integer parity);
        @(negedge clk);
        while (!(tuner_strobe && (tuner_index - 16 * capture_start_frame + 1) % 2 == parity))
            @(negedge clk);
        capture_last_index = tuner_index;
        repeat (stop_offset) @(negedge clk);
        bus_write_word(CAP_COMMAND, 32'd2);
    endtask

    // Read back every word and compare it with the capture word layout.
    task automatic read_back(input integer first, input integer second, input integer words,
                             input integer start_index, input bit use_alias = 1'b0);
        integer address;
        integer k;
        integer mismatches;
        reg [31:0] value;
        reg [15:0] expected_low;
        reg [15:0] expected_high;
        mismatches = 0;
        data_latency_max = 0;
        bus_write_word(CAP_READ_ADDR, 32'd0);
        for (address = 0; address < words; address = address + 2) begin
            k = start_index + address / 4;
            expected_low  = sample_word(address % 4 < 2 ? first : second, k, address % 2);
            expected_high = sample_word(address % 4 < 2 ? first : second, k, 1);
            if (use_alias && (address / 2) % 128 == 0)
                bus_write_word(CAP_READ_ADDR, address);
            bus_read_word(use_alias ? 16'h0980 + (address / 2) % 128 : CAP_READ_DATA, value);
            if (value !== {expected_high, expected_low}) begin
                mismatches = mismatches + 1;
                check(1'b0, $sformatf("word %0d: read %h, expected %h", address, value,
                                      {expected_high, expected_low}));
            end
        end
        $display("    read back %0d words, %0d pairs differ, longest CAP_READ_DATA answer %0d clocks",
                 words, mismatches, data_latency_max);
    endtask

    // One CAP_READ_DATA read whose strobe is placed by the refresh timer,
    // offset clocks before the refresh falls due or, with after_due,
    // offset clocks after. The priming read before it leaves the row of
    // prime_address open.
    integer timed_latency;

    task automatic timed_read(input integer address, input integer prime_address, input bit after_due,
                              input integer offset, input integer first, input integer second,
                              input integer start_index);
        reg [31:0] value;
        reg [31:0] expected;
        integer    k;
        @(negedge clk);
        while (dut.refresh_count != (after_due ? 150 : offset + 150))
            @(negedge clk);
        bus_write_word(CAP_READ_ADDR, prime_address);
        bus_read_word(CAP_READ_DATA, value);
        bus_write_word(CAP_READ_ADDR, address);

        @(negedge clk);
        if (after_due) begin
            while (dut.refresh_due !== 1'b1)
                @(negedge clk);
            repeat (offset) @(negedge clk);
        end else begin
            while (dut.refresh_count != offset)
                @(negedge clk);
        end
        bus_read_word(CAP_READ_DATA, value);
        timed_latency = last_latency;

        k = start_index + address / 4;
        expected = {sample_word(address % 4 < 2 ? first : second, k, 1),
                    sample_word(address % 4 < 2 ? first : second, k, 0)};
        check(value === expected, $sformatf("word %0d, strobe %0d clocks %s the refresh is due: read %h, expected %h",
                                            address, offset, after_due ? "after" : "before", value, expected));
    endtask

    // Compare the words that the model holds, taking the bursts in
    // command order and the stream in word order.
    task automatic check_stored(input integer first, input integer second, input integer words,
                                input integer start_index, input integer first_write);
        integer word;
        integer burst;
        integer lane;
        integer k;
        integer mismatches;
        reg [15:0] expected;
        reg [15:0] stored;
        mismatches = 0;
        for (word = 0; word < words; word = word + 1) begin
            burst = first_write + word / 8;
            k     = start_index + word / 4;
            lane  = word % 4;
            expected = sample_word(lane < 2 ? first : second, k, lane % 2);
            stored   = sdram.memory[(write_bank[burst] << 22) | (write_row[burst] << 9) |
                                  ((write_column[burst] + word % 8) & 511)];
            if (stored !== expected) begin
                mismatches = mismatches + 1;
                check(1'b0, $sformatf("stored word %0d: %h, expected %h", word, stored, expected));
            end
        end
        $display("    stored %0d words, %0d differ", words, mismatches);
    endtask

    // Holds the controller off the SDRAM for the given clocks, as a bus
    // that never frees would, so that the FIFO fills.
    task automatic stall_writes(input integer clocks);
        force dut.write_ready = 1'b0;
        wait_clocks(clocks);
        release dut.write_ready;
    endtask

    // Waits for capture_done after the last stop and gives its delay in
    // clocks from the stop strobe.
    integer done_clocks;

    task automatic wait_done(input integer limit);
        integer clocks;
        clocks = 0;
        while (capture_done !== 1'b1 && clocks < limit) begin
            @(posedge clk);
            clocks = clocks + 1;
        end
        check(capture_done === 1'b1, $sformatf("capture_done not set within %0d clocks of the stop", limit));
        done_clocks = (done_time - stop_strobe_time) / CLOCK_PERIOD;
    endtask

    // ===========================================================
    // Tests
    // ===========================================================

    integer    offset;
    integer    other_bank;
    integer    words_expected;

    // Wait for done, then compare the words of the capture that started in
    // capture_start_frame and took outputs up to capture_last_index.
    task automatic check_capture(input integer first, input integer second, input integer first_write);
        wait_done(2000);
        words_expected = 4 * (capture_last_index - 16 * capture_start_frame + 1);
        expect_register(CAP_START_FRAME, capture_start_frame);
        expect_register(CAP_WORDS, words_expected);
        check_stored(first, second, words_expected, 16 * capture_start_frame, first_write);
    endtask
    integer    first_write;
    integer    violations_before;
    integer    refreshes_before;
    integer    mode_commands_before;
    integer    long_clocks;
    integer    activates_before;
    integer    writes_at_done;
    integer    overlaps_before;
    integer    starts_before;
    integer    placement;
    integer    previous_start;
    time       capture_time;
    reg [31:0] value;
    reg [31:0] status;

    initial begin
        if ($test$plusargs("wrong_expectation"))
            wrong_expectation = 1'b1;
        for (offset = 0; offset < 4; offset = offset + 1)
            open_row[offset] = 0;

        repeat (20) @(posedge clk);
        rst_core <= 1'b0;

        // -------------------------------------------------------
        test_begin("power_up");

        // bus served during the initialization wait, read-back window too
        bus_read_word(CAP_STATUS, value);
        bus_access(1'b0, CAP_READ_DATA, 32'd0, 20000);
        $display("    CAP_READ_DATA during the initialization answered in %0d clocks", last_latency);
        wait (sdram.mode_set === 1'b1);
        check($time > 100_000_000, $sformatf("mode register set at %0t, before 100 us", $time));
        check(sdram.cas_latency == 3, $sformatf("CAS latency %0d", sdram.cas_latency));
        check(sdram.burst_length == 8, $sformatf("burst length %0d", sdram.burst_length));
        check(sdram.violations == 0, $sformatf("%0d SDRAM violations", sdram.violations));
        wait_clocks(20);
        test_end();

        // -------------------------------------------------------
        test_begin("registers");

        expect_register(CAP_STATUS, 32'h0000_0020);
        expect_register(CAP_START_FRAME, 32'd0);
        expect_register(CAP_WORDS, 32'd0);

        bus_write_word(CAP_CTRL, 32'h0000_0053);
        expect_register(CAP_CTRL, 32'h0000_0053);
        bus_write_word(CAP_CTRL, 32'hffff_ffff);
        expect_register(CAP_CTRL, 32'h0000_0177);
        expect_register(CAP_STATUS, 32'h0000_0021);
        bus_write_word(CAP_CTRL, 32'h0000_0024);
        expect_register(CAP_CTRL, 32'h0000_0024);
        expect_register(CAP_STATUS, 32'h0000_0020);

        // commands without arm change nothing
        bus_write_word(CAP_COMMAND, 32'h0000_0003);
        wait_clocks(300);
        expect_register(CAP_STATUS, 32'h0000_0020);
        check(capture_running === 1'b0, "capture_running without arm");
        bus_read_word(CAP_COMMAND, value);

        // read-only registers ignore writes without error
        bus_write_word(CAP_STATUS, 32'hffff_ffff);
        bus_write_word(CAP_START_FRAME, 32'hffff_ffff);
        bus_write_word(CAP_WORDS, 32'hffff_ffff);
        bus_write_word(CAP_READ_DATA, 32'hffff_ffff);
        expect_register(CAP_STATUS, 32'h0000_0020);
        expect_register(CAP_START_FRAME, 32'd0);
        expect_register(CAP_WORDS, 32'd0);

        bus_write_word(CAP_READ_ADDR, 32'h00ab_cdee);
        expect_register(CAP_READ_ADDR, 32'h00ab_cdee);
        bus_write_word(CAP_READ_ADDR, 32'h0000_0002);
        expect_register(CAP_READ_ADDR, 32'h0000_0002);

        // read-back of unwritten memory advances the address by 2
        bus_read_word(CAP_READ_DATA, value);
        expect_register(CAP_READ_ADDR, 32'h0000_0004);

        for (offset = 7; offset < 128; offset = offset + 1) begin
            bus_read_word(16'h0900 + offset, value, 1'b1);
            bus_write_word(16'h0900 + offset, 32'hffff_ffff, 1'b1);
        end

        // aliases of CAP_READ_DATA, writes to them ignored
        bus_write_word(CAP_READ_ADDR, 32'd0);
        for (offset = 128; offset < 256; offset = offset + 1)
            bus_write_word(16'h0900 + offset, 32'hffff_ffff);
        expect_register(CAP_READ_ADDR, 32'd0);
        for (offset = 128; offset < 256; offset = offset + 1)
            bus_read_word(16'h0900 + offset, value);
        expect_register(CAP_READ_ADDR, 32'd0);
        expect_register(CAP_CTRL, 32'h0000_0024);
        check(stray_dones == 0, $sformatf("%0d bus_done strobes without a request", stray_dones));
        test_end();

        // -------------------------------------------------------
        test_begin("capture");

        violations_before = sdram.violations;
        refreshes_before  = refreshes;
        activates_before  = activates;
        first_write       = write_index;
        start_capture(1, 4, 77);
        capture_time = $time;
        wait_clocks(2);
        check(capture_running === 1'b1, "capture_running low after the start frame boundary");
        bus_read_word(CAP_STATUS, status);
        check(status[1] === 1'b1, $sformatf("CAP_STATUS %h, running not set", status));

        // refused read-back while running, aliases too
        bus_read_word(CAP_READ_DATA, value, 1'b1);
        bus_read_word(16'h09c5, value, 1'b1);

        // about 50 us, an odd number of samples
        wait_clocks(6000);
        stop_capture(3, 1);
        wait_clocks(200);
        words_expected = 4 * (capture_last_index - 16 * capture_start_frame + 1);
        $display("    start frame %0d, indices %0d to %0d, %0d words, %0d us",
                 capture_start_frame, 16 * capture_start_frame, capture_last_index,
                 words_expected, ($time - capture_time) / 1_000_000);

        bus_read_word(CAP_STATUS, status);
        check(status[4:1] === 4'b0100, $sformatf("CAP_STATUS %h after stop", status));
        check(capture_running === 1'b0, "capture_running after stop");
        check(capture_done === 1'b1, "capture_done not set after stop");
        expect_register(CAP_START_FRAME, capture_start_frame);
        expect_register(CAP_WORDS, words_expected);
        test_end();

        // -------------------------------------------------------
        test_begin("stored_words");
        check_stored(1, 4, words_expected, 16 * capture_start_frame, first_write);
        test_end();

        // -------------------------------------------------------
        test_begin("read_back");
        read_back(1, 4, words_expected, 16 * capture_start_frame);
        expect_register(CAP_READ_ADDR, words_expected + words_expected % 2);
        test_end();

        // -------------------------------------------------------
        test_begin("sdram_timing");
        $display("    %0d activates, %0d refreshes, %0d writes, %0d reads during capture and read-back",
                 activates - activates_before, refreshes - refreshes_before,
                 write_commands, read_commands);
        $display("    longest refresh interval %0d clocks", refresh_interval_max);
        check(sdram.violations == 0, $sformatf("%0d SDRAM violations", sdram.violations));
        check(dq_contention == 0, $sformatf("%0d SDRAM edges with both sides driving DQ", dq_contention));
        check(activates - activates_before >= 5, "fewer than 5 row activations");
        check(refreshes - refreshes_before >= 5, "fewer than 5 refreshes");
        test_end();

        // -------------------------------------------------------
        test_begin("second_capture");

        // tuners in the other order, an even sample count
        first_write = write_index;
        start_capture(5, 0, 3);
        wait_clocks(900);
        stop_capture(5, 0);
        wait_clocks(200);
        words_expected = 4 * (capture_last_index - 16 * capture_start_frame + 1);
        expect_register(CAP_START_FRAME, capture_start_frame);
        expect_register(CAP_WORDS, words_expected);
        check_stored(5, 0, words_expected, 16 * capture_start_frame, first_write);
        read_back(5, 0, words_expected, 16 * capture_start_frame + (wrong_expectation ? 1 : 0), 1'b1);
        test_end();

        // -------------------------------------------------------
        test_begin("reset_mid_capture");

        violations_before = sdram.violations;
        start_capture(2, 3, 40);
        wait_clocks(1500);
        @(posedge clk);
        rst_capture <= 1'b1;
        fork
            begin
                // an access in the first clock after the reset ends
                repeat (64) @(posedge clk);
                rst_capture <= 1'b0;
                bus_address <= CAP_STATUS;
                bus_read    <= 1'b1;
                @(posedge clk);
                bus_read <= 1'b0;
            end
            begin
                // an access inside the reset
                wait_clocks(20);
                bus_read_word(CAP_STATUS, value, 1'b1);
            end
        join
        first_access_after_reset(1'b0, 32'd0);
        check(capture_running === 1'b0, "capture_running after the reset");
        expect_register(CAP_WORDS, 32'd0);
        expect_register(CAP_START_FRAME, 32'd0);
        wait_clocks(10);
        check(stray_dones == 0, $sformatf("%0d bus_done strobes without a request", stray_dones));
        test_end();

        // -------------------------------------------------------
        test_begin("read_after_reset");

        // read-back window in the first clock after a reset
        mode_commands_before = mode_commands;
        @(posedge clk);
        rst_capture <= 1'b1;
        repeat (64) @(posedge clk);
        rst_capture <= 1'b0;
        bus_address <= CAP_READ_DATA;
        bus_read    <= 1'b1;
        @(posedge clk);
        bus_read <= 1'b0;
        first_access_after_reset(1'b1, 32'd0);
        $display("    SDRAM model reports %0d violations across the two resets",
                 sdram.violations - violations_before);
        test_end();

        // -------------------------------------------------------
        test_begin("capture_after_reset");

        while (mode_commands == mode_commands_before) @(posedge clk);
        wait_clocks(100);
        violations_before = sdram.violations;
        first_write = write_index;
        start_capture(0, 5, 100);
        wait_clocks(1000);
        stop_capture(1, 0);
        wait_clocks(200);
        words_expected = 4 * (capture_last_index - 16 * capture_start_frame + 1);
        expect_register(CAP_START_FRAME, capture_start_frame);
        expect_register(CAP_WORDS, words_expected);
        read_back(0, 5, words_expected, 16 * capture_start_frame);
        check(sdram.violations == violations_before,
              $sformatf("%0d SDRAM violations", sdram.violations - violations_before));
        test_end();

        // -------------------------------------------------------
        test_begin("long_capture");

        // Row changes drift against the refresh timer by about 63 clocks
        // each, so a long run meets every refresh phase.
        violations_before    = sdram.violations;
        activates_before     = activates;
        refresh_interval_max = 0;
        if (!$value$plusargs("long_clocks=%d", long_clocks))
            long_clocks = 50000;
        start_capture(3, 2, 64);
        wait_clocks(long_clocks);
        stop_capture(2, 0);
        wait_clocks(200);
        words_expected = 4 * (capture_last_index - 16 * capture_start_frame + 1);
        expect_register(CAP_WORDS, words_expected);
        bus_read_word(CAP_STATUS, status);
        check(status[4:1] === 4'b0100, $sformatf("CAP_STATUS %h after stop", status));
        $display("    %0d words, %0d activates, longest refresh interval %0d clocks",
                 words_expected, activates - activates_before, refresh_interval_max);
        check(sdram.violations == violations_before,
              $sformatf("%0d SDRAM violations", sdram.violations - violations_before));
        test_end();

        // -------------------------------------------------------
        test_begin("read_meets_refresh");

        // Reads of the long capture's words with the strobe swept across
        // the refresh timer, into the open row and into another bank,
        // which needs a precharge and an activate.
        violations_before    = sdram.violations;
        refresh_interval_max = 0;
        for (other_bank = 0; other_bank < 2; other_bank = other_bank + 1) begin : sweep
            integer step;
            integer address;
            integer latency_before;
            integer latency_after;
            latency_before = 0;
            latency_after  = 0;
            for (step = 0; step < 66; step = step + 1) begin
                address = 1024 + 2 * ((step * 389) % 5000);
                if (address % 512 == 0)
                    address = address + 2;
                timed_read(address, other_bank ? address ^ 512 : address - 2, step >= 41,
                           step >= 41 ? step - 41 : step, 3, 2, 16 * capture_start_frame);
                if (step < 41 && timed_latency > latency_before)
                    latency_before = timed_latency;
                if (step >= 41 && timed_latency > latency_after)
                    latency_after = timed_latency;
            end
            $display("    %s: longest answer %0d clocks with the strobe 0 to 40 clocks before the refresh is due, %0d with it 0 to 24 after",
                     other_bank ? "other bank" : "open row", latency_before, latency_after);
        end
        $display("    longest refresh interval %0d clocks", refresh_interval_max);
        check(sdram.violations == violations_before,
              $sformatf("%0d SDRAM violations", sdram.violations - violations_before));
        test_end();

        // -------------------------------------------------------
        test_begin("done_after_drain");

        // About 600 words wait in the FIFO when the stop is decoded. Done
        // must come only once every one of them is in the SDRAM.
        violations_before = sdram.violations;
        first_write = write_index;
        start_capture(1, 4, 20);
        wait_clocks(300);
        stall_writes(1250);
        stop_capture(1, 1);
        words_expected = 4 * (capture_last_index - 16 * capture_start_frame + 1);
        bus_read_word(CAP_STATUS, status);
        check(status[3:1] === 3'b000, $sformatf("CAP_STATUS %h while the FIFO drains", status));
        wait_done(20000);
        writes_at_done = write_commands;
        check_stored(1, 4, words_expected, 16 * capture_start_frame, first_write);
        wait_clocks(300);
        check(write_commands == writes_at_done,
              $sformatf("%0d write bursts after capture_done", write_commands - writes_at_done));
        expect_register(CAP_WORDS, words_expected);
        bus_read_word(CAP_STATUS, status);
        check(status[4:1] === 4'b0100, $sformatf("CAP_STATUS %h after the drain", status));
        $display("    %0d words, done %0d clocks after the stop strobe", words_expected, done_clocks);
        check(sdram.violations == violations_before,
              $sformatf("%0d SDRAM violations", sdram.violations - violations_before));
        test_end();

        // -------------------------------------------------------
        test_begin("done_after_overflow");

        // The FIFO fills in 511 tuner outputs, 4088 clocks, and the stop
        // comes right after the hold ends, so the whole FIFO drains after
        // the stop. This gives the longest delay from the end of a
        // capture to done.
        violations_before = sdram.violations;
        start_capture(2, 3, 20);
        wait_clocks(300);
        stall_writes(4400);
        stop_capture(0, 0);
        wait_done(20000);
        writes_at_done = write_commands;
        wait_clocks(300);
        check(write_commands == writes_at_done,
              $sformatf("%0d write bursts after capture_done", write_commands - writes_at_done));
        bus_read_word(CAP_STATUS, status);
        check(status[4:1] === 4'b1100, $sformatf("CAP_STATUS %h after the drain", status));
        bus_read_word(CAP_WORDS, value);
        $display("    %0d words, done %0d clocks after the stop strobe, %0d allowed", value, done_clocks,
                 DRAIN_LIMIT);
        check(done_clocks <= DRAIN_LIMIT, $sformatf("done %0d clocks after the stop", done_clocks));
        check(sdram.violations == violations_before,
              $sformatf("%0d SDRAM violations", sdram.violations - violations_before));
        test_end();

        // -------------------------------------------------------
        test_begin("read_in_drain");

        // Reads of words just written while the FIFO drains, each placed
        // at one of the 16 clocks after a WRITE command, so that a write
        // burst into the same row is due when the read is served. The
        // burst must wait until the read data has left DQ.
        violations_before = sdram.violations;
        overlaps_before   = dq_overlaps;
        read_write_gap    = 1000;
        start_capture(0, 5, 20);
        wait_clocks(300);
        stall_writes(2500);
        stop_capture(1, 1);
        data_latency_max = 0;
        for (offset = 0; offset < 16; offset = offset + 1) begin : phase
            integer commands;
            integer address;
            commands = write_commands;
            while (write_commands == commands)
                @(posedge pin_clk);
            address = dut.words_written - 24;
            bus_write_word(CAP_READ_ADDR, address);
            repeat (offset) @(posedge clk);
            bus_read_word(CAP_READ_DATA, value);
            check(value === {sample_word(address % 4 < 2 ? 0 : 5, 16 * capture_start_frame + address / 4, 1),
                             sample_word(address % 4 < 2 ? 0 : 5, 16 * capture_start_frame + address / 4, 0)},
                  $sformatf("word %0d read in the drain: %h", address, value));
        end
        wait_done(20000);
        $display("    closest WRITE %0d clocks after a READ, %0d DQ overlaps, longest CAP_READ_DATA answer %0d clocks",
                 read_write_gap, dq_overlaps - overlaps_before, data_latency_max);
        check(read_write_gap >= 12, $sformatf("WRITE %0d clocks after a READ", read_write_gap));
        check(dq_overlaps == overlaps_before,
              $sformatf("%0d times both sides drove DQ", dq_overlaps - overlaps_before));
        check(sdram.violations == violations_before,
              $sformatf("%0d SDRAM violations", sdram.violations - violations_before));
        test_end();

        // -------------------------------------------------------
        test_begin("done_after_full");

        // The word count is moved to 64 words short of the memory size, so
        // the capture fills the memory in 16 tuner outputs. Full must come
        // only after the last burst has left the pins, and the outputs
        // still in the FIFO are dropped.
        violations_before = sdram.violations;
        start_capture(3, 0, 20);
        wait_clocks(300);
        @(negedge clk);
        while (dut.state !== 4'd7)
            @(negedge clk);
        @(negedge clk);
        force dut.words_written = 25'h0ff_ffc0;
        @(negedge clk);
        release dut.words_written;
        while (capture_running === 1'b1)
            @(posedge clk);
        stop_strobe_time = $time;
        wait_done(2000);
        writes_at_done = write_commands;
        check(done_time >= last_write_command + 8 * CLOCK_PERIOD,
              $sformatf("done %0d clocks after the last WRITE, before its last word",
                        (done_time - last_write_command) / CLOCK_PERIOD));
        wait_clocks(300);
        check(write_commands == writes_at_done,
              $sformatf("%0d write bursts after capture_done", write_commands - writes_at_done));
        bus_read_word(CAP_STATUS, status);
        check(status[4:1] === 4'b0010, $sformatf("CAP_STATUS %h after the memory filled", status));
        expect_register(CAP_WORDS, 32'h0100_0000);
        $display("    done %0d clocks after running ended, %0d after the last WRITE", done_clocks,
                 (done_time - last_write_command) / CLOCK_PERIOD);
        check(sdram.violations == violations_before,
              $sformatf("%0d SDRAM violations", sdram.violations - violations_before));
        test_end();

        // -------------------------------------------------------
        test_begin("trigger_in_drain");

        // A trigger before done is ignored, because a start would reset the
        // FIFO under the words still waiting in it.
        first_write = write_index;
        start_capture(4, 1, 20);
        wait_clocks(300);
        stall_writes(1250);
        stop_capture(1, 0);
        words_expected = 4 * (capture_last_index - 16 * capture_start_frame + 1);
        starts_before = capture_starts;
        bus_write_word(CAP_CTRL, 32'h0000_0114);
        bus_write_word(CAP_COMMAND, 32'd1);
        wait_done(20000);
        wait_clocks(400);
        check(capture_starts == starts_before, "capture started by a trigger before done");
        bus_read_word(CAP_STATUS, status);
        check(status[4:0] === 5'b01001, $sformatf("CAP_STATUS %h after a trigger before done", status));
        expect_register(CAP_WORDS, words_expected);
        check_stored(4, 1, words_expected, 16 * capture_start_frame, first_write);
        bus_write_word(CAP_CTRL, 32'h0000_0014);
        test_end();

        // -------------------------------------------------------
        test_begin("stop_at_start");

        // A stop from two clocks before to two clocks after the clock in
        // which the capture would start. Up to that clock it cancels the
        // trigger and leaves the capture armed, which a second trigger then
        // shows. After it the capture ends before any output of its frame.
        for (placement = -2; placement <= 2; placement = placement + 1) begin
            bus_write_word(CAP_CTRL, 32'h0000_0141);
            bus_read_word(CAP_START_FRAME, value);
            previous_start = value;
            starts_before  = capture_starts;
            trigger_capture(20);
            place_write(CAP_COMMAND, 32'd2, capture_start_frame, placement);
            wait_clocks(20);
            bus_read_word(CAP_STATUS, status);
            $display("    stop at %0d: CAP_STATUS %h, %0d capture starts", placement, status,
                     capture_starts - starts_before);

            if (placement <= 0) begin
                check(capture_starts == starts_before, $sformatf("stop at %0d: capture started", placement));
                check(status[2:0] === 3'b001 && status[5] === 1'b1,
                      $sformatf("stop at %0d: CAP_STATUS %h, expected armed and not running", placement, status));
                expect_register(CAP_START_FRAME, previous_start);
                expect_register(CAP_CTRL, 32'h0000_0141);

                // second trigger, still armed with tuners 1 and 4
                first_write   = write_index;
                starts_before = capture_starts;
                trigger_capture(20);
                wait_start_frame();
                wait_clocks(300);
                check(capture_starts == starts_before + 1,
                      $sformatf("stop at %0d: no capture from the second trigger", placement));
                stop_capture(0, placement & 1);
                check_capture(1, 4, first_write);
            end else begin
                check(capture_starts == starts_before + 1, $sformatf("stop at %0d: no capture start", placement));
                wait_done(2000);
                expect_register(CAP_START_FRAME, capture_start_frame);
                expect_register(CAP_WORDS, 32'd0);
            end
            bus_read_word(CAP_STATUS, status);
            check(status[4:0] === 5'b01000,
                  $sformatf("stop at %0d: CAP_STATUS %h after done, expected stopped", placement, status));
            expect_register(CAP_CTRL, 32'h0000_0041);
        end
        test_end();

        // -------------------------------------------------------
        test_begin("trigger_at_start");

        // A second trigger from two clocks before to two clocks after the
        // start clock. It has no further effect: one capture starts, the
        // arm bit clears, and no capture follows the stop.
        for (placement = -2; placement <= 2; placement = placement + 1) begin
            bus_write_word(CAP_CTRL, 32'h0000_0141);
            first_write   = write_index;
            starts_before = capture_starts;
            trigger_capture(20);
            place_write(CAP_COMMAND, 32'd1, capture_start_frame, placement);
            wait_clocks(300);
            check(capture_starts == starts_before + 1,
                  $sformatf("trigger at %0d: %0d capture starts, one expected", placement,
                            capture_starts - starts_before));
            expect_register(CAP_CTRL, 32'h0000_0041);
            stop_capture(0, 0);
            check_capture(1, 4, first_write);
            wait_clocks(300);
            check(capture_starts == starts_before + 1,
                  $sformatf("trigger at %0d: a capture started after the stop", placement));
            bus_read_word(CAP_STATUS, status);
            check(status[4:0] === 5'b01000,
                  $sformatf("trigger at %0d: CAP_STATUS %h after done, expected stopped", placement, status));
        end
        test_end();

        // -------------------------------------------------------
        test_begin("ctrl_write_at_start");

        // CAP_CTRL from tuners 0 and 1 to tuners 3 and 4, armed, written
        // from two clocks before to two clocks after the start clock. A
        // write before that clock gives the capture its tuners and loses
        // its arm bit to the start. From that clock on the write is taken
        // after the start and arms the next capture with its tuners.
        for (placement = -2; placement <= 2; placement = placement + 1) begin
            bus_write_word(CAP_CTRL, 32'h0000_0110);
            first_write   = write_index;
            starts_before = capture_starts;
            trigger_capture(20);
            place_write(CAP_CTRL, 32'h0000_0143, capture_start_frame, placement);
            wait_clocks(20);
            check(capture_starts == starts_before + 1, $sformatf("write at %0d: no capture start", placement));
            bus_read_word(CAP_STATUS, status);
            $display("    write at %0d: CAP_STATUS %h in the capture", placement, status);
            check(status[1:0] === (placement < 0 ? 2'b10 : 2'b11),
                  $sformatf("write at %0d: CAP_STATUS %h in the capture", placement, status));
            expect_register(CAP_CTRL, placement < 0 ? 32'h0000_0043 : 32'h0000_0143);
            expect_register(CAP_START_FRAME, capture_start_frame);

            wait_clocks(300);
            stop_capture(0, 0);
            if (placement < 0)
                check_capture(3, 4, first_write);
            else
                check_capture(0, 1, first_write);
            bus_read_word(CAP_STATUS, status);
            check(status[4:0] === (placement < 0 ? 5'b01000 : 5'b01001),
                  $sformatf("write at %0d: CAP_STATUS %h after done", placement, status));

            // the next trigger starts a capture only when armed
            first_write   = write_index;
            starts_before = capture_starts;
            trigger_capture(20);
            wait_start_frame();
            wait_clocks(300);
            if (placement < 0) begin
                check(capture_starts == starts_before,
                      $sformatf("write at %0d: capture started without arm", placement));
            end else begin
                check(capture_starts == starts_before + 1,
                      $sformatf("write at %0d: no capture from the next trigger", placement));
                stop_capture(0, 1);
                check_capture(3, 4, first_write);
            end
            bus_read_word(CAP_STATUS, status);
            check(status[4:0] === 5'b01000,
                  $sformatf("write at %0d: CAP_STATUS %h after the next trigger", placement, status));
            expect_register(CAP_CTRL, 32'h0000_0043);
        end
        test_end();

        // -------------------------------------------------------
        test_begin("dq_delay");
        $display("    DQ_DELAY %0d: %0d edges through the input delay, %0d not %0d ps late",
                 DQ_DELAY, dq_delay_edges, dq_delay_wrong, 25 * DQ_DELAY);
        check(dq_delay_edges > 100 && dq_delay_wrong == 0,
              $sformatf("%0d of %0d DQ edges not delayed by %0d ps", dq_delay_wrong, dq_delay_edges, 25 * DQ_DELAY));
        test_end();

        $display("%0d passed, %0d failed", tests_passed, tests_failed);
        $finish;
    end

    // runaway guard
    initial begin
        #(5_000_000_000);
        $display("timeout");
        $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
        $finish;
    end

endmodule
