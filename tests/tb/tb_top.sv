// ---------------------------------------------------------------
// tb_top.sv    Top-level testbench and stimulus interpreter
// ---------------------------------------------------------------
`timescale 1ps/1ps

`ifndef DUT
`define DUT butwal_chan_top
`endif

module tb_top;
    import tb_pkg::*;

    // ===========================================================
    // Board
    // ===========================================================

    logic ref_clk = 1'b0;
    always #20000 ref_clk = ~ref_clk;

    wire        adc_a_dco;
    wire [5:0]  adc_a_data;
    wire        adc_a_ovr;
    wire        adc_b_dco;
    wire [5:0]  adc_b_data;
    wire        adc_b_ovr;
    wire [9:0]  link_data;
    wire        qspi_sck;
    wire        qspi_cs_n;
    wire [3:0]  qspi_io;
    wire        host_irq_n;
    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_dqm;
    wire [15:0] sdram_dq;

    pullup (host_irq_n);

    adc_driver #(.NAME("a")) adc_a (.dco(adc_a_dco), .data(adc_a_data), .ovr(adc_a_ovr));
    adc_driver #(.NAME("b")) adc_b (.dco(adc_b_dco), .data(adc_b_data), .ovr(adc_b_ovr));
    qspi_host  host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));
    link_rx    rx (.lanes(link_data));

    // The SDRAM clock and commands reach the memory one typical output
    // and board delay late (assumed, from the SDRAM budget), which puts the
    // read data eye on the capture edge. Data lines are not delayed, so
    // write data keeps its hold margin.
`ifdef LOOPBACK_DUT
    localparam SDRAM_OUTPUT_DELAY = 0;
`else
    localparam SDRAM_OUTPUT_DELAY = 2750 + 500;
`endif

    logic        pin_sdram_clk;
    logic        pin_sdram_cke;
    logic        pin_sdram_cs_n;
    logic [2:0]  pin_sdram_command;
    logic [1:0]  pin_sdram_ba;
    logic [12:0] pin_sdram_a;
    logic [1:0]  pin_sdram_dqm;

    always @(sdram_clk)
        pin_sdram_clk <= #(SDRAM_OUTPUT_DELAY) sdram_clk;
    always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a or sdram_dqm) begin
        pin_sdram_cke     <= #(SDRAM_OUTPUT_DELAY) sdram_cke;
        pin_sdram_cs_n    <= #(SDRAM_OUTPUT_DELAY) sdram_cs_n;
        pin_sdram_command <= #(SDRAM_OUTPUT_DELAY) {sdram_ras_n, sdram_cas_n, sdram_we_n};
        pin_sdram_ba      <= #(SDRAM_OUTPUT_DELAY) sdram_ba;
        pin_sdram_a       <= #(SDRAM_OUTPUT_DELAY) sdram_a;
        pin_sdram_dqm     <= #(SDRAM_OUTPUT_DELAY) sdram_dqm;
    end

    sdram_model sdram (
        .clk   (pin_sdram_clk),
        .cke   (pin_sdram_cke),
        .cs_n  (pin_sdram_cs_n),
        .ras_n (pin_sdram_command[2]),
        .cas_n (pin_sdram_command[1]),
        .we_n  (pin_sdram_command[0]),
        .ba    (pin_sdram_ba),
        .a     (pin_sdram_a),
        .dqm   (pin_sdram_dqm),
        .dq    (sdram_dq)
    );

    `DUT dut (
        .ref_clk     (ref_clk),
        .adc_a_dco   (adc_a_dco),
        .adc_a_data  (adc_a_data),
        .adc_a_ovr   (adc_a_ovr),
        .adc_b_dco   (adc_b_dco),
        .adc_b_data  (adc_b_data),
        .adc_b_ovr   (adc_b_ovr),
        .link_data   (link_data),
        .qspi_sck    (qspi_sck),
        .qspi_cs_n   (qspi_cs_n),
        .qspi_io     (qspi_io),
        .host_irq_n  (host_irq_n),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    // ===========================================================
    // Tokens
    // ===========================================================

    // Lines are cut into at most eight words with $sscanf, which
    // Icarus handles, rather than character by character.
    string tokens [0:7];
    int    token_count = 0;

    // Icarus compares automatic strings wrongly, so the words that are
    // compared live in module scope.
    string command;
    string adc_port_name;
    string adc_action_name;
    string reset_domain_name;

    // reset domains as the monitor numbers them
    function automatic int domain_index();
        if (reset_domain_name == "engine")  return 0;
        if (reset_domain_name == "link")    return 1;
        if (reset_domain_name == "port_a")  return 2;
        if (reset_domain_name == "port_b")  return 3;
        if (reset_domain_name == "capture") return 4;
        return -1;
    endfunction

    function automatic void split(string line);
        string word0, word1, word2, word3, word4, word5, word6, word7;
        int    count;
        word0 = ""; word1 = ""; word2 = ""; word3 = "";
        word4 = ""; word5 = ""; word6 = ""; word7 = "";
        count = $sscanf(line, "%s %s %s %s %s %s %s %s",
                        word0, word1, word2, word3, word4, word5, word6, word7);
        tokens[0] = word0;
        tokens[1] = word1;
        tokens[2] = word2;
        tokens[3] = word3;
        tokens[4] = word4;
        tokens[5] = word5;
        tokens[6] = word6;
        tokens[7] = word7;

        // the return value of $sscanf differs between simulators on a
        // short line, so the words are counted instead
        token_count = 0;
        for (count = 0; count < 8; count++)
            if (tokens[count] != "" && token_count == count)
                token_count++;
        command = word0;
        if (token_count > 0 && command.substr(0, 0) == "#")
            token_count = 0;
    endfunction

    function automatic longint number(string token);
        longint value;
        void'($sscanf(token, "%d", value));
        return value;
    endfunction

    function automatic logic [31:0] hex(string token);
        logic [31:0] value;
        void'($sscanf(token, "%h", value));
        return value;
    endfunction

    // A frame given as +N counts from the newest frame seen on the link.
    function automatic longint frame_of(string token);
        if (token.substr(0, 0) == "+")
            return rx.current_frame + number(token.substr(1, token.len() - 1));
        return number(token);
    endfunction

    function automatic bit is_commit(logic [15:0] address);
        return address == 16'h02F0 || address == 16'h05F0 || address == 16'h0901;
    endfunction

    // ===========================================================
    // Commands
    // ===========================================================

    string  case_dir;
    string  cases_dir;
    string  out_dir;
    longint timeout_us = 2000;

    task automatic wait_until(longint when);
        if (when > $time)
            #(when - $time);
    endtask

    task automatic wait_link();
        longint limit;
        limit = $time + 200_000_000;
        while (!rx.frame_known && $time < limit)
            #100_000;
        if (!rx.frame_known)
            error("link frame timing not found within 200 us");
    endtask

    // Data words go through host.words, one transaction at a time. The
    // status read after a commit is skipped once after "quiet", where a
    // case needs the next access close behind the commit.
    bit quiet = 0;

    // The SDRAM is not refreshed in a capture reset, so a refresh that
    // falls due in one is excused if the controller initializes again.
    localparam longint CAPTURE_RESET_PS = 140 * 8000;

    task automatic host_write(logic [15:0] address, int count, longint key_time, int cut);
        logic [7:0] status;
        host.write(address, count, key_time, cut);
        if (address == 16'h0002 && cut < 0 && host.words[0][5])
            sdram.excuse_refresh(host.last_key, host.last_key + CAPTURE_RESET_PS);
        if (is_commit(address) && cut < 0 && !quiet)
            host.status(status);
        quiet = 0;
    endtask

    task automatic host_read(logic [15:0] address, int first, longint key_time);
        int count;
        int word;
        count = token_count - first > 0 ? token_count - first : 1;
        host.read(address, count, key_time);
        for (word = 0; word < count && first + word < token_count; word++)
            if (tokens[first + word] != "-" && host.words[word] !== hex(tokens[first + word]))
                error($sformatf("host read %04x is %08x, expected %s", address + word, host.words[word],
                                tokens[first + word]));
    endtask

    task automatic adc_command();
        longint value;
        bit     port_a;
        adc_port_name   = tokens[1];
        adc_action_name = tokens[2];
        port_a = adc_port_name == "a";
        value  = token_count > 3 ? number(tokens[3]) : 0;
        if (adc_port_name != "a" && adc_port_name != "b")
            error($sformatf("adc port %s", adc_port_name));
        else if (adc_action_name == "start")
            if (port_a) adc_a.start(); else adc_b.start();
        else if (adc_action_name == "stop")
            if (port_a) adc_a.stop(); else adc_b.stop();
        else if (adc_action_name == "phase")
            if (port_a) adc_a.set_phase(value); else adc_b.set_phase(value);
        else if (adc_action_name == "period")
            if (port_a) adc_a.set_period(value); else adc_b.set_period(value);
        else if (adc_action_name == "drift")
            if (port_a) adc_a.set_drift(value); else adc_b.set_drift(value);
        else if (adc_action_name == "drop")
            if (port_a) adc_a.drop(int'(value)); else adc_b.drop(int'(value));
        else if (adc_action_name == "runt")
            if (port_a) adc_a.runt(); else adc_b.runt();
        else if (adc_action_name == "marks")
            if (port_a) adc_a.set_marks(value != 0); else adc_b.set_marks(value != 0);
        else if (adc_action_name == "swap")
            if (port_a) adc_a.set_swap(value != 0); else adc_b.set_swap(value != 0);
        else if (adc_action_name == "lead" && token_count > 4 && value >= 0 && value < 6)
            if (port_a) adc_a.set_lead(int'(value), int'(number(tokens[4])));
            else        adc_b.set_lead(int'(value), int'(number(tokens[4])));
        else
            error($sformatf("adc action %s", adc_action_name));
    endtask

    task automatic poll(logic [15:0] address, logic [31:0] mask, logic [31:0] value, longint limit_us);
        longint limit;
        bit     done;
        limit = $time + limit_us * 1_000_000;
        done  = 0;
        while (!done) begin
            host.read(address, 1, -1);
            if ((host.words[0] & mask) == value)
                done = 1;
            else if ($time > limit) begin
                error($sformatf("poll of %04x timed out at %08x", address, host.words[0]));
                done = 1;
            end else
                #20_000_000;
        end
    endtask

    task automatic check_known();
        logic [33:0] outputs;
        outputs = {link_data, host_irq_n, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                   sdram_we_n, sdram_ba, sdram_a, sdram_dqm};
        if ($isunknown(outputs))
            error($sformatf("unknown control output: link %b irq %b sdram clk %b cke %b cs ras cas we %b ba %b a %b dqm %b",
                            outputs[33:24], outputs[23], outputs[22], outputs[21], outputs[20:17],
                            outputs[16:15], outputs[14:2], outputs[1:0]));
        else
            log_event("outputs known");
    endtask

    // The interrupt pin is open drain with a pull-up on the board. It
    // follows IRQ_STATUS and IRQ_ENABLE a clock after they change, which
    // a write makes a few clocks after its last nibble, so the pin is
    // sampled 100 ns after the transaction.
    task automatic check_irq(logic level);
        #100_000;
        if (host_irq_n !== level)
            error($sformatf("host_irq_n is %b, expected %b", host_irq_n, level));
        else
            log_event($sformatf("irq pin %b", level));
    endtask

    // The next access after this wait is the first one that follows the
    // interrupt, so the pin is looked at every core clock.
    task automatic wait_irq(logic level, longint limit_us);
        longint limit;
        limit = $time + limit_us * 1_000_000;
        while (host_irq_n !== level && $time < limit)
            #8000;
        if (host_irq_n !== level)
            error($sformatf("host_irq_n not %b within %0d us", level, limit_us));
        else
            log_event($sformatf("irq pin %b seen", level));
    endtask

    task automatic execute();
        logic [7:0] status;
        int         position;

        command = tokens[0];
        if (command == "samples") begin
            adc_port_name = tokens[1];
            if (adc_port_name == "a")
                adc_a.load({cases_dir, "/", tokens[2]}, int'(number(tokens[3])));
            else
                adc_b.load({cases_dir, "/", tokens[2]}, int'(number(tokens[3])));
        end else if (command == "adc")
            adc_command();
        else if (command == "sck") begin
            host.period = number(tokens[1]);
            host.phase  = number(tokens[2]);
            log_event($sformatf("host sck %0d %0d", host.period, host.phase));
        end else if (command == "qspi_timing") begin
            host.pin_delay = number(tokens[1]);
            host.setup     = number(tokens[2]);
            host.hold      = number(tokens[3]);
        end else if (command == "qspi_release") begin
            host.release_lag = number(tokens[1]);
        end else if (command == "stall") begin
            host.stall_cycle = int'(number(tokens[1]));
            host.stall_time  = number(tokens[2]);
        end else if (command == "wait")
            #(number(tokens[1]) * 1000);
        else if (command == "wait_link")
            wait_link();
        else if (command == "wait_core")
            wait_core();
        else if (command == "at_frame")
            wait_until(rx.frame_time(frame_of(tokens[1])) + number(tokens[2]));
        else if (command == "write") begin
            for (position = 2; position < token_count; position++)
                host.words[position - 2] = hex(tokens[position]);
            host_write(hex(tokens[1]), token_count - 2, -1, -1);
        end else if (command == "write_at") begin
            host.words[0] = hex(tokens[4]);
            host_write(hex(tokens[3]), 1, rx.frame_time(frame_of(tokens[1])) + number(tokens[2]), -1);
        end else if (command == "write_after") begin
            host.words[0] = hex(tokens[3]);
            host_write(hex(tokens[2]), 1, host.last_key + number(tokens[1]), -1);
        end else if (command == "write_cut") begin
            host.words[0] = hex(tokens[2]);
            host_write(hex(tokens[1]), 1, -1, 6 + int'(number(tokens[3])));
        end else if (command == "read")
            host_read(hex(tokens[1]), 2, -1);
        else if (command == "read_burst")
            host.read(hex(tokens[1]), int'(number(tokens[2])), -1);
        else if (command == "read_burst_at")
            host.read(hex(tokens[3]), int'(number(tokens[4])), rx.frame_time(frame_of(tokens[1])) + number(tokens[2]));
        else if (command == "read_burst_core")
            read_core(number(tokens[1]), number(tokens[2]), hex(tokens[3]), int'(number(tokens[4])));
        else if (command == "read_after")
            host_read(hex(tokens[2]), 3, host.last_key + number(tokens[1]));
        else if (command == "read_masked") begin
            host.read(hex(tokens[1]), 1, -1);
            if ((host.words[0] & hex(tokens[2])) !== hex(tokens[3]))
                error($sformatf("host read %s is %08x, expected %s under mask %s", tokens[1], host.words[0],
                                tokens[3], tokens[2]));
        end else if (command == "read_nonzero") begin
            host.read(hex(tokens[1]), 1, -1);
            if (host.words[0] === 32'd0)
                error($sformatf("host read %s is zero", tokens[1]));
        end else if (command == "irq")
            check_irq(number(tokens[1]) != 0);
        else if (command == "wait_irq")
            wait_irq(number(tokens[1]) != 0, number(tokens[2]));
        else if (command == "stall_capture")
            stall_capture(number(tokens[1]));
        else if (command == "poll")
            poll(hex(tokens[1]), hex(tokens[2]), hex(tokens[3]), number(tokens[4]));
        else if (command == "status") begin
            host.status(status);
            if (token_count > 2 && (status & hex(tokens[2])) !== hex(tokens[1]))
                error($sformatf("host status %02x, expected %s under mask %s", status, tokens[1], tokens[2]));
        end else if (command == "quiet")
            quiet = 1;
        else if (command == "core_reset")
            core_reset(number(tokens[1]));
        else if (command == "core_reset_after")
            core_reset_after(number(tokens[1]), number(tokens[2]));
        else if (command == "read_cut")
            host.read(hex(tokens[1]), 1, -1, int'(number(tokens[2])));
        else if (command == "arm_release")
            arm_release(number(tokens[1]));
        else if (command == "read_reset" || command == "write_reset") begin
            reset_domain_name = tokens[1];
            at_reset(domain_index(), number(tokens[2]), hex(tokens[3]), hex(tokens[4]), command == "read_reset");
        end
        else if (command == "clock_fault")
            clock_fault(number(tokens[1]) != 0);
        else if (command == "pll_restart")
            pll_restart();
        else if (command == "late_commit_answer")
            late_commit_answer();
        else if (command == "late_read_answer")
            late_read_answer();
        else if (command == "late_check")
            late_check();
        else if (command == "stop_read_answer")
            stop_read_answer();
        else if (command == "resume_read_answer")
            resume_read_answer();
        else if (command == "stop_read_check")
            stop_read_check();
        else if (command == "check_known")
            check_known();
        else if (command == "mark") begin
            string text;
            text = "mark";
            for (position = 1; position < token_count; position++)
                text = {text, " ", tokens[position]};
            log_event(text);
        end else
            error($sformatf("unknown stimulus command %s", command));
    endtask

    // ===========================================================
    // Core reset and reset monitor
    // ===========================================================

    // The GPLL model loses lock only through RST, so a core reset is
    // made by holding RST through the hierarchy. Neither the stand-in
    // top nor a synthesized netlist has that path.
`ifdef LOOPBACK_DUT
    `define TB_NO_PROBES
`endif
`ifdef NETLIST
    `define TB_NO_PROBES
`endif

`ifdef TB_NO_PROBES
    task automatic core_reset(longint hold_ns);
        error("core_reset needs the RTL top");
    endtask

    task automatic core_reset_after(longint delay_ns, longint hold_ns);
        error("core_reset_after needs the RTL top");
    endtask

    task automatic arm_release(longint offset);
        error("arm_release needs the RTL top");
    endtask

    task automatic wait_core();
        error("wait_core needs the RTL top");
    endtask

    task automatic at_reset(int index, longint offset, logic [15:0] address, logic [31:0] data, bit read);
        error("read_reset and write_reset need the RTL top");
    endtask

    task automatic late_commit_answer();
        error("late_commit_answer needs the RTL top");
    endtask

    task automatic late_read_answer();
        error("late_read_answer needs the RTL top");
    endtask

    task automatic late_check();
        error("late_check needs the RTL top");
    endtask

    task automatic stop_read_answer();
        error("stop_read_answer needs the RTL top");
    endtask

    task automatic resume_read_answer();
        error("resume_read_answer needs the RTL top");
    endtask

    task automatic stop_read_check();
        error("stop_read_check needs the RTL top");
    endtask

    task automatic stall_capture(longint hold_ns);
        error("stall_capture needs the RTL top");
    endtask

    task automatic clock_fault(bit enable);
        error("clock_fault needs the RTL top");
    endtask

    task automatic read_core(longint frame, longint offset, logic [15:0] address, int count);
        error("read_burst_core needs the RTL top");
    endtask

    task automatic pll_restart();
        error("pll_restart needs the RTL top");
    endtask
`else
    // The capture controller is kept from starting a write burst, as a
    // bus that never frees would, so the capture FIFO fills.
    task automatic stall_capture(longint hold_ns);
        log_event($sformatf("capture stall %0d", hold_ns));
        force dut.sdram_capture.write_ready = 1'b0;
        #(hold_ns * 1000);
        release dut.sdram_capture.write_ready;
        log_event("capture stall released");
    endtask

    // The memory model cannot see a second driver on DQ, so its read data
    // is checked here against the controller's own enable. The data lines
    // have no board delay in this testbench.
    bit dq_both = 0;

    always @(dut.sdram_dq_tristate[0] or sdram.dq_drive)
        if (dut.sdram_dq_tristate[0] === 1'b0 && sdram.dq_drive) begin
            if (!dq_both)
                error("SDRAM DQ driven by the controller and the memory at once");
            dq_both = 1;
        end else
            dq_both = 0;

    // the core leaves reset once the power-up sequence and the phase
    // calibration are done, whose length depends on the clock phases
    task automatic wait_core();
        wait (dut.rst_core === 1'b1);
        wait (dut.rst_core === 1'b0);
    endtask

    longint core_reset_start = -1;

    // Refresh stops while the core is held, so a refresh that falls due
    // between the loss of lock and 140 core clocks after the release is
    // excused, as for a capture reset.
    task automatic core_reset(longint hold_ns);
        core_reset_start = $time;
        log_event($sformatf("core reset hold %0d", hold_ns));
        sdram.excuse_refresh($time, $time + 64'd1_000_000_000);
        force dut.clock_reset.gpll.RST = 1'b1;
        #(hold_ns * 1000);

        // RST goes back to the sequencer's pll_reset, which a PLL restart
        // later in the run must reach.
        release dut.clock_reset.gpll.RST;
        fork
            begin
                @(negedge dut.rst_core);
                sdram.excuse_refresh(core_reset_start, $time + CAPTURE_RESET_PS);
                log_event("core reset released");
            end
        join_none
    endtask

    longint later_delay;
    longint later_hold;

    task automatic core_reset_after(longint delay_ns, longint hold_ns);
        later_delay = delay_ns;
        later_hold  = hold_ns;
        fork
            begin
                #(later_delay * 1000);
                core_reset(later_hold);
            end
        join_none
    endtask

    // A failed phase calibration and a divider check that never decides,
    // made by holding the early calibration reading and both results of
    // the divider check low until the fault is lifted
    task automatic clock_fault(bit enable);
        log_event($sformatf("clock fault %0d", enable));
        if (enable) begin
            force dut.clock_reset.early_same  = 1'b0;
            force dut.clock_reset.parity_good = 1'b0;
            force dut.clock_reset.parity_bad  = 1'b0;
        end else begin
            release dut.clock_reset.early_same;
            release dut.clock_reset.parity_good;
            release dut.clock_reset.parity_bad;
        end
    endtask

    // PLL restart through RESET bit 0. It is logged as a core reset, which
    // the checker cuts the run at, and refresh is excused as for core_reset.
    task automatic pll_restart();
        core_reset_start = $time;
        log_event("core reset hold 0");
        sdram.excuse_refresh($time, $time + 64'd1_000_000_000);
        host.words[0] = 32'h0000_0001;
        host_write(16'h0002, 1, -1, -1);
        fork
            begin
                @(negedge dut.rst_core);
                sdram.excuse_refresh(core_reset_start, $time + CAPTURE_RESET_PS);
                log_event("core reset released");
            end
        join_none
    endtask

    // The next host transaction lowers CS_N at once and gives its first
    // SCK edge offset ps after the power-up sequencer frees the core. The
    // sequencer does so nine reference clocks after it starts the edge
    // clock when the divider check passes at once, which leaves time to
    // place an edge ahead of the release.
    localparam longint SEQUENCER_RELEASE_PS = 9 * 40000;

    longint release_offset;

    task automatic arm_release(longint offset);
        release_offset   = offset;
        host.start_armed = 1;
        host.start_time  = -1;
        fork
            begin
                @(negedge dut.clock_reset.link_stop);
                host.start_time = $time + SEQUENCER_RELEASE_PS + release_offset;
                log_event($sformatf("core release expected %0d", $time + SEQUENCER_RELEASE_PS));
            end
        join_none
    endtask

    // Every reset edge is logged at the core edge that first samples the
    // new level, so a lookup logged at that edge is the first clock after
    // a release.
    localparam int     PROBES  = 8;
    localparam longint CORE_PS = 8000;

    logic [PROBES-1:0] probe_now;
    logic [PROBES-1:0] probe_last = '1;
    longint            probe_last_change [PROBES];
    longint            probe_rise [PROBES];

    // reset release that a placed access waits for
    int                watch_index   = -1;
    longint            watch_after;
    longint            watch_offset;
    longint            watch_release = -1;

    initial
        for (int domain = 0; domain < PROBES; domain++) begin
            probe_last_change[domain] = -1;
            probe_rise[domain]        = -1;
        end

    function automatic string probe_name(int domain);
        case (domain)
            0:       return "engine";
            1:       return "link";
            2:       return "port_a";
            3:       return "port_b";
            4:       return "capture";
            5:       return "engine_clock";
            6:       return "host";
            default: return "core";
        endcase
    endfunction

    always @(*)
        probe_now = {dut.rst_core, dut.rst_host, dut.rst_engine, dut.reset_active};

    // The host port must leave qspi_io alone for the whole core reset,
    // also while the core clock is stopped.
    bit io_in_reset = 0;

    always @(dut.qspi_io_oe or dut.rst_core)
        if (dut.rst_core === 1'b1 && dut.qspi_io_oe === 1'b1 && !io_in_reset) begin
            io_in_reset = 1;
            error("host port drives qspi_io in a core reset");
        end else if (dut.rst_core !== 1'b1)
            io_in_reset = 0;

    // bus lookups, taken when host_regs leaves BUS_LOOKUP
    localparam logic [2:0] BUS_LOOKUP = 3'd5;

    longint      lookup_time = -1;
    logic [15:0] lookup_address;
    bit          lookup_write;
    logic [4:0]  lookup_closed;
    logic [13:0] port_ctrl_last [2];

    // Domain whose reset closes an access (specification, section 12,
    // and Interface, section 5.7), or -1
    function automatic int closing_domain(logic [15:0] address, bit write);
        if (address == 16'h05F0)
            return write ? 0 : -1;
        if (address >= 16'h0400 && address < 16'h0580 && address[3:0] >= 4'd2 && address[3:0] <= 4'd4)
            return write ? -1 : 0;
        if (address == 16'h0800 || address == 16'h0802)
            return 1;
        if (address >= 16'h0100 && address < 16'h0140)
            return 2;
        if (address >= 16'h0140 && address < 16'h0180)
            return 3;
        if (address >= 16'h0900 && address < 16'h0A00)
            return 4;
        return -1;
    endfunction

    always @(posedge dut.clk_core) begin
        int domain;

        // reset edges
        for (domain = 0; domain < PROBES; domain++)
            if (probe_now[domain] !== probe_last[domain]) begin
                log_event($sformatf("reset %s %s", probe_name(domain), probe_now[domain] ? "on" : "off"));
                probe_last_change[domain] = $time;
                if (probe_now[domain])
                    probe_rise[domain] = $time;
                else if (domain == watch_index && watch_release >= 0) begin
                    if ($time != watch_release)
                        error($sformatf("reset %s released at %0d, expected at %0d", probe_name(domain), $time,
                                        watch_release));
                    watch_release = -1;
                end
            end
        probe_last = probe_now;

        // bus accesses
        if (dut.host_regs.bus_state == BUS_LOOKUP && !(dut.host_regs.in_chans && dut.host_regs.copy_active)) begin
            lookup_time    = $time;
            lookup_address = dut.host_regs.address;
            lookup_write   = dut.host_regs.writing;
            lookup_closed  = dut.reset_active | {4'd0, dut.host_regs.reset_engine_hold};
        end
        if (dut.bus_done && lookup_time >= 0) begin
            domain = closing_domain(lookup_address, lookup_write);
            log_event($sformatf("bus %04x %s lookup %0d closed %05b error %0d", lookup_address,
                                lookup_write ? "w" : "r", lookup_time, lookup_closed, dut.bus_error));
            if (domain >= 0 && lookup_closed[domain] && !dut.bus_error)
                error($sformatf("access %04x accepted while %s is in reset", lookup_address, probe_name(domain)));
            lookup_time = -1;
        end

        // host edges next to a host logic release
        if (probe_now[6] === 1'b0 && probe_last_change[6] >= 0 && $time - probe_last_change[6] <= 4 * CORE_PS
                && dut.qspi_slave.sck_rise)
            log_event("qspi edge");
        if (probe_now[6] === 1'b1 && dut.qspi_slave.sck_rise)
            log_event("qspi edge in reset");

        // no transfer reaches logic in reset
        if (dut.commit_strobe && dut.reset_active[0])
            error("commit offered to the engines in reset");
        if (dut.engine_cluster.context_manager.take_commit && dut.rst_engine)
            error("commit taken while the engines are in reset");
        if ((dut.cap_bus_write || dut.cap_bus_read) && dut.rst_capture)
            error("capture access issued in a capture reset");
        if (dut.train_request && dut.rst_link)
            error("training request issued in a link reset");
        if (dut.qspi_io_oe && dut.rst_host)
            error("host port drives qspi_io in reset");
        if ((dut.bus_write || dut.bus_read) && dut.rst_host)
            error("host bus access in reset");
        for (domain = 0; domain < 2; domain++) begin
            if (dut.port_ctrl[domain] !== port_ctrl_last[domain] && !$isunknown(port_ctrl_last[domain])
                    && dut.reset_active[2 + domain] && !dut.rst_host)
                error($sformatf("PORT_CTRL of port %s written in its reset", domain ? "b" : "a"));
            port_ctrl_last[domain] = dut.port_ctrl[domain];
        end
    end

    // An access placed against the release of the reset that the last
    // write requested. The transaction starts at once and holds its key
    // edge until the domain is seen in reset, then gives it offset ps
    // after the core edge that will first see the domain released, or as
    // soon as it can. That edge comes 64 clocks after the domain is seen
    // in reset, and for the engines 3 or 4 clocks later (engine_lead).
    // The forked waits use module variables (watch_*, declared with the
    // probes), because Verilator loses the automatic ones of a task that
    // has returned.
    localparam int RESET_CLOCKS = 64;

    // Engine release lead. The engines leave reset through the engine
    // clock, and the clocks that adds depend on the phase of the engine
    // clock at the core edge that ends the hold, which repeats every 4
    // core clocks. A copy of that path (engine_reset_pipe and
    // engine_reset_seen of clock_reset) is let go 32 clocks ahead of the
    // hold, at the same phase, and gives the clocks before the release.
    logic       lead_hold   = 1'b1;
    logic [1:0] lead_engine = 2'b11;
    logic [1:0] lead_core   = 2'b11;
    int         lead_clocks;

    always @(posedge dut.clock_reset.clk_engine or posedge lead_hold)
        if (lead_hold)
            lead_engine <= 2'b11;
        else
            lead_engine <= {lead_engine[0], 1'b0};

    always @(posedge dut.clk_core)
        lead_core <= {lead_core[0], lead_engine[1]};

    // Called at the core edge that first sees the engines in reset, whose
    // hold ends 63 clocks later
    task automatic engine_lead();
        repeat (RESET_CLOCKS - 1 - 32) @(posedge dut.clk_core);
        lead_hold   <= 1'b0;
        lead_clocks = 0;
        do begin
            @(posedge dut.clk_core);
            lead_clocks++;
        end while (lead_core[1] !== 1'b0 && lead_clocks < 16);
        lead_hold <= 1'b1;
    endtask

    task automatic at_reset(int index, longint offset, logic [15:0] address, logic [31:0] data, bit read);
        if (index < 0) begin
            error($sformatf("no reset domain %s", reset_domain_name));
            return;
        end
        watch_index      = index;
        watch_after      = host.last_key;
        watch_offset     = offset;
        watch_release    = -1;
        host.key_armed   = 1;
        host.key_release = -1;
        fork
            begin
                wait (probe_rise[watch_index] > watch_after);
                if (watch_index == 0) begin
                    engine_lead();
                    watch_release = probe_rise[watch_index] + (RESET_CLOCKS - 1 + lead_clocks) * CORE_PS;
                end else
                    watch_release = probe_rise[watch_index] + RESET_CLOCKS * CORE_PS;
                host.key_release = watch_release + watch_offset;
                log_event($sformatf("release of %s expected %0d", probe_name(watch_index), watch_release));
            end
        join_none
        if (read)
            host_read(address, 4, -1);
        else begin
            host.words[0] = data;
            host_write(address, 1, -1, -1);
        end
    endtask

    // Late context manager answer. The answer to the next offer is kept
    // from host_regs until the host opens its next offer, and is then
    // given inside that offer's wait, a clock ahead of the offer's own
    // answer. The hook forces host_regs' registered copy of the answer
    // (answer_accept, answer_refuse, answer_tag), one picosecond after each
    // core clock edge, to what the register would hold.
    int         late_commit_step = 0;
    logic       late_accept;
    logic       late_refuse;
    logic [5:0] late_tag;
    logic       next_accept;
    logic       next_refuse;
    logic [5:0] next_tag;
    logic       held_accept;
    logic       held_refuse;
    logic [5:0] held_tag;

    task automatic late_commit_answer();
        late_accept      = 1'b0;
        late_refuse      = 1'b0;
        late_tag         = dut.host_regs.answer_tag;
        late_commit_step = 1;
        force dut.host_regs.answer_accept = late_accept;
        force dut.host_regs.answer_refuse = late_refuse;
        force dut.host_regs.answer_tag    = late_tag;
        log_event("late commit answer armed");
    endtask

    always @(posedge dut.clk_core)
        if (late_commit_step != 0) begin
            next_accept = dut.commit_accept;
            next_refuse = dut.commit_refuse;
            next_tag    = dut.commit_answer_tag;
            if (late_commit_step == 1 && (next_accept || next_refuse)) begin
                held_accept      = next_accept;
                held_refuse      = next_refuse;
                held_tag         = next_tag;
                next_accept      = 1'b0;
                next_refuse      = 1'b0;
                next_tag         = late_tag;
                late_commit_step = 2;
                log_event($sformatf("late commit answer held, tag %0d", held_tag));
            end else if (late_commit_step == 2 && dut.commit_strobe) begin
                next_accept      = held_accept;
                next_refuse      = held_refuse;
                next_tag         = held_tag;
                late_commit_step = 3;
                log_event($sformatf("late commit answer given in the wait of tag %0d", dut.commit_tag));
            end else if (late_commit_step == 3 && (next_accept || next_refuse)) begin
                late_commit_step = 4;
            end else if (late_commit_step == 4) begin
                late_commit_step = 0;
            end
            #1;
            late_accept = next_accept;
            late_refuse = next_refuse;
            late_tag    = next_tag;
            if (late_commit_step != 0) begin
                force dut.host_regs.answer_accept = late_accept;
                force dut.host_regs.answer_refuse = late_refuse;
                force dut.host_regs.answer_tag    = late_tag;
            end else begin
                release dut.host_regs.answer_accept;
                release dut.host_regs.answer_refuse;
                release dut.host_regs.answer_tag;
                log_event("late commit answer released");
            end
        end

    // Late engine status answer. The engine's request synchronizer
    // (engine_cluster.read_sync) is held at its value, so the next status
    // read stays open in the context manager past its time-out, until three
    // clocks after the second engine status read reaches the registers.
    int   late_read_step = 0;
    int   late_read_count = 0;
    logic request_held;

    task automatic late_read_answer();
        request_held    = dut.engine_cluster.read_sync;
        late_read_step  = 1;
        late_read_count = 0;
        force dut.engine_cluster.read_sync = request_held;
        log_event("late read answer armed");
    endtask

    always @(posedge dut.clk_core)
        if (late_read_step == 1 && dut.bus_read && dut.bus_address[15:9] == 7'h02 &&
                dut.bus_address[3:0] >= 4'd2 && dut.bus_address[3:0] <= 4'd4) begin
            late_read_count++;
            if (late_read_count == 2) begin
                late_read_step = 2;
                repeat (3) @(posedge dut.clk_core);
                release dut.engine_cluster.read_sync;
                late_read_step = 0;
                log_event("late read answer released");
            end
        end

    task automatic late_check();
        if (late_commit_step != 0)
            error($sformatf("late commit answer still at step %0d", late_commit_step));
        if (late_read_step != 0)
            error($sformatf("late read answer still at step %0d", late_read_step));
    endtask

    // Stopped engine status answer. The engine's request synchronizer
    // (engine_cluster.read_sync) is held at its value from the command
    // until resume_read_answer, across the engine reset and every read in
    // between, so the engine answers no status request meanwhile.
    int   stop_read_step = 0;
    int   stop_read_resets = 0;
    int   stop_read_acks = 0;
    logic stop_read_held;

    task automatic stop_read_answer();
        stop_read_held   = dut.engine_cluster.read_sync;
        stop_read_step   = 1;
        stop_read_resets = 0;
        stop_read_acks   = 0;
        force dut.engine_cluster.read_sync = stop_read_held;
        log_event("read answer stopped");
    endtask

    task automatic resume_read_answer();
        if (stop_read_step != 1)
            error("resume_read_answer without a stopped answer");
        release dut.engine_cluster.read_sync;
        stop_read_step = 2;
        log_event($sformatf("read answer resumed after %0d engine resets and %0d acknowledges",
                            stop_read_resets, stop_read_acks));
    endtask

    always @(posedge dut.reset_active[0])
        if (stop_read_step == 1)
            stop_read_resets++;

    always @(dut.engine_cluster.read_ack)
        if (stop_read_step == 1)
            stop_read_acks++;

    task automatic stop_read_check();
        if (stop_read_step != 2)
            error($sformatf("stopped read answer at step %0d", stop_read_step));
        if (stop_read_resets == 0)
            error("no engine reset while the read answer was stopped");
        if (stop_read_acks != 0)
            error($sformatf("%0d status acknowledges while the read answer was stopped", stop_read_acks));
    endtask

    // A read whose key edge is placed offset ps after the core edge that
    // starts frame F of the time base. The time base is sampled on a
    // falling edge, half a clock after the edge that started its clock.
    task automatic read_core(longint frame, longint offset, logic [15:0] address, int count);
        longint start;
        @(negedge dut.clk_core);
        start = $time - CORE_PS / 2 + (128 * frame - longint'(dut.timebase)) * CORE_PS;
        host.read(address, count, start + offset);
    endtask

    // Report accesses in the clock in which the report unit takes them,
    // and the engine reset level that it sees, each with the time base
    logic report_engine_last = 1'b1;

    always @(posedge dut.clk_core) begin
        if (dut.report_read || dut.report_write)
            log_event($sformatf("report %s %02x %08x at %0d", dut.report_write ? "w" : "r", dut.report_address,
                                dut.report_wdata, dut.timebase));
        if (dut.reset_active[0] !== report_engine_last) begin
            log_event($sformatf("report engine %s at %0d", dut.reset_active[0] ? "on" : "off", dut.timebase));
            report_engine_last = dut.reset_active[0];
        end
        if (dut.report_publish)
            log_event($sformatf("report publish at %0d", dut.timebase));
    end

    // capture writes in the clock in which the capture unit takes them
    always @(posedge dut.clk_core)
        if (dut.cap_bus_write)
            log_event($sformatf("capture w %04x %08x at %0d", dut.cap_bus_address, dut.cap_bus_wdata,
                                dut.timebase));
`endif

`ifndef TB_NO_PROBES
    crossing_monitor crossings ();
`endif

    // ===========================================================
    // Run
    // ===========================================================

    task automatic finish_run(string reason);
        log_event($sformatf("done %s errors %0d warnings %0d words %0d eye %0d sdram %0d refresh %0d writes %0d reads %0d turnaround %0d",
                            reason, error_count, warning_count, rx.word_count, rx.eye_errors,
                            sdram.violations, sdram.refresh_count, sdram.writes, sdram.reads,
                            sdram.read_write_gap));
        $display("tb: %s, %0d errors, %0d link words", reason, error_count, rx.word_count);
        $fclose(events_fd);
        if (rx.words_fd != 0)
            $fclose(rx.words_fd);
        $finish;
    endtask

    initial begin
        string line;
        int    stimulus;
        int    code;

        if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("out=%s", out_dir)) begin
            $display("tb: +case=<dir> and +out=<dir> are required");
            $fatal(1);
        end
        if (!$value$plusargs("cases=%s", cases_dir))
            cases_dir = {case_dir, "/.."};
        void'($value$plusargs("timeout_us=%d", timeout_us));

        events_fd   = $fopen({out_dir, "/events.txt"}, "w");
        rx.words_fd = $fopen({out_dir, "/link.txt"}, "w");
        stimulus    = $fopen({case_dir, "/stimulus.txt"}, "r");
        if (events_fd == 0 || rx.words_fd == 0 || stimulus == 0) begin
            $display("tb: cannot open the case or output files");
            $fatal(1);
        end
        log_event($sformatf("start %s", case_dir));

        fork
            begin
                #(timeout_us * 1_000_000);
                error($sformatf("timeout after %0d us", timeout_us));
                finish_run("timeout");
            end
        join_none

        adc_a.start();
        adc_b.start();
        while (!$feof(stimulus)) begin
            code = $fgets(line, stimulus);
            if (code == 0)
                break;
            split(line);
            if (token_count == 0)
                continue;
            if (tokens[0] == "end")
                break;
            execute();
        end
        finish_run("end");
    end

endmodule
