// ---------------------------------------------------------------
// butwal_chan_top.v    Two-port cable upstream channelizer
// ---------------------------------------------------------------

module butwal_chan_top (
    input  wire        ref_clk,

    input  wire        adc_a_dco,
    input  wire [5:0]  adc_a_data,
    input  wire        adc_a_ovr,
    input  wire        adc_b_dco,
    input  wire [5:0]  adc_b_data,
    input  wire        adc_b_ovr,

    output wire [9:0]  link_data,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        host_irq_n,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_dqm,
    inout  wire [15:0] sdram_dq
);

    // ===========================================================
    // Clocks and resets
    // ===========================================================

    wire       clk_link_edge;
    wire       clk_core;
    wire       clk_engine;
    wire       clk_phase_60;
    wire       clk_phase_120;
    wire       pll_lock;
    wire       rst_core;
    wire       rst_core_early;
    wire       rst_engine;
    wire       rst_link;
    wire       rst_capture;
    wire [1:0] rst_port;
    wire [1:0] rst_port_early;
    wire [4:0] reset_request;
    wire [4:0] reset_active;
    wire       phase_cal_fail;
    wire       pll_restart;
    wire       latency_unsure;

    clock_reset clock_reset (
        .ref_clk       (ref_clk),
        .clk_link_edge (clk_link_edge),
        .clk_core      (clk_core),
        .clk_engine    (clk_engine),
        .clk_phase_60  (clk_phase_60),
        .clk_phase_120 (clk_phase_120),
        .pll_lock      (pll_lock),
        .rst_core      (rst_core),
        .rst_core_early(rst_core_early),
        .rst_engine    (rst_engine),
        .rst_link      (rst_link),
        .rst_capture   (rst_capture),
        .rst_port      (rst_port),
        .rst_port_early(rst_port_early),
        .reset_request (reset_request),
        .reset_active  (reset_active),
        .restart_request(pll_restart),
        .phase_cal_fail(phase_cal_fail),
        .latency_unsure(latency_unsure)
    );

    // Each unit takes the last stage of the core reset from its own copy,
    // which releases in the same clock as rst_core.
    wire rst_top;
    wire rst_cluster;
    wire rst_host;
    wire rst_link_tx;
    wire [1:0] rst_core_port;

    reset_copy reset_top     (.clk(clk_core), .early(rst_core_early), .rst(rst_top));
    reset_copy reset_cluster (.clk(clk_core), .early(rst_core_early), .rst(rst_cluster));
    reset_copy reset_host    (.clk(clk_core), .early(rst_core_early), .rst(rst_host));
    reset_copy reset_link_tx (.clk(clk_core), .early(rst_core_early), .rst(rst_link_tx));
    reset_copy reset_port_a  (.clk(clk_core), .early(rst_core_early), .rst(rst_core_port[0]));
    reset_copy reset_port_b  (.clk(clk_core), .early(rst_core_early), .rst(rst_core_port[1]));

    // port domain resets, copied beside each port in the clock of the hold
    wire [1:0] rst_port_local;

    reset_copy hold_port_a (.clk(clk_core), .early(rst_port_early[0]), .rst(rst_port_local[0]));
    reset_copy hold_port_b (.clk(clk_core), .early(rst_port_early[1]), .rst(rst_port_local[1]));

    // Each port's output registers sit by the tuners, far from its
    // start-up logic, so they take the port's reset from a copy of their
    // own, equal clock for clock to rst_core || rst_port.
    wire [1:0] rst_port_output;

    reset_copy output_port_a (.clk(clk_core), .early(rst_core_early || rst_port_early[0]),
                              .rst(rst_port_output[0]));
    reset_copy output_port_b (.clk(clk_core), .early(rst_core_early || rst_port_early[1]),
                              .rst(rst_port_output[1]));

    // ===========================================================
    // Time base
    // ===========================================================

    reg  [36:0] time_count;
    reg         frame_start;
    wire [31:0] timebase     = time_count[31:0];
    wire [29:0] frame_number = time_count[36:7];

    // frame strobe registered ahead of its clock, because it fans out widely
    always @(posedge clk_core)
        if (rst_top) begin
            time_count  <= 37'd0;
            frame_start <= 1'b1;
        end else begin
            time_count  <= time_count + 37'd1;
            frame_start <= (time_count[6:0] == 7'd127);
        end

    // ===========================================================
    // ADC ports
    // ===========================================================

    wire [25:0] pair        [0:1];
    wire [1:0]  port_up;
    wire [1:0]  evt_overrange;
    wire [1:0]  evt_slip;
    wire [1:0]  evt_lost;
    wire [15:0] port_status [0:1];
    wire [31:0] port_phase  [0:1];
    wire [31:0] port_errors [0:1];
    wire [13:0] port_ctrl   [0:1];

    // local time bases beside each port
    wire [6:0] port_time  [0:1];
    wire [1:0] port_frame;

    time_base time_port_a (.clk(clk_core), .rst(rst_core_port[0]), .count(port_time[0]), .frame_start(port_frame[0]));
    time_base time_port_b (.clk(clk_core), .rst(rst_core_port[1]), .count(port_time[1]), .frame_start(port_frame[1]));

    adc_port adc_port_a (
        .dco               (adc_a_dco),
        .data              (adc_a_data),
        .ovr               (adc_a_ovr),
        .clk_core          (clk_core),
        .clk_phase_60      (clk_phase_60),
        .clk_phase_120     (clk_phase_120),
        .rst_core          (rst_core_port[0]),
        .rst_port          (rst_port_local[0]),
        .rst_output        (rst_port_output[0]),
        .timebase          ({25'd0, port_time[0]}),
        .frame_start       (port_frame[0]),
        .cfg_bit_swap      (port_ctrl[0][0]),
        .cfg_pattern_check (port_ctrl[0][1]),
        .cfg_lane_slip     (port_ctrl[0][13:2]),
        .clocks_unsure     (latency_unsure),
        .pair              (pair[0]),
        .port_up           (port_up[0]),
        .evt_overrange     (evt_overrange[0]),
        .evt_slip          (evt_slip[0]),
        .evt_lost          (evt_lost[0]),
        .status            (port_status[0]),
        .phase             (port_phase[0]),
        .pattern_errors    (port_errors[0])
    );

    adc_port adc_port_b (
        .dco               (adc_b_dco),
        .data              (adc_b_data),
        .ovr               (adc_b_ovr),
        .clk_core          (clk_core),
        .clk_phase_60      (clk_phase_60),
        .clk_phase_120     (clk_phase_120),
        .rst_core          (rst_core_port[1]),
        .rst_port          (rst_port_local[1]),
        .rst_output        (rst_port_output[1]),
        .timebase          ({25'd0, port_time[1]}),
        .frame_start       (port_frame[1]),
        .cfg_bit_swap      (port_ctrl[1][0]),
        .cfg_pattern_check (port_ctrl[1][1]),
        .cfg_lane_slip     (port_ctrl[1][13:2]),
        .clocks_unsure     (latency_unsure),
        .pair              (pair[1]),
        .port_up           (port_up[1]),
        .evt_overrange     (evt_overrange[1]),
        .evt_slip          (evt_slip[1]),
        .evt_lost          (evt_lost[1]),
        .status            (port_status[1]),
        .phase             (port_phase[1]),
        .pattern_errors    (port_errors[1])
    );

    // ===========================================================
    // Wideband tuners
    // ===========================================================

    wire [191:0] tuner_ftw;
    wire [5:0]   tuner_ftw_load;
    wire [5:0]   tuner_strobe;
    wire [95:0]  tuner_i;
    wire [95:0]  tuner_q;
    wire [5:0]   tuner_up;

    genvar t;
    generate
        for (t = 0; t < 6; t = t + 1) begin : tuner
            wire       rst_tuner;
            wire [6:0] tuner_time;
            wire       tuner_frame;

            reset_copy reset_tuner (.clk(clk_core), .early(rst_core_early), .rst(rst_tuner));
            time_base  time_tuner  (.clk(clk_core), .rst(rst_tuner), .count(tuner_time), .frame_start(tuner_frame));

            wideband_tuner wideband_tuner (
                .clk         (clk_core),
                .rst         (rst_tuner),
                .timebase    ({25'd0, tuner_time}),
                .frame_start (tuner_frame),
                .pair        (pair[t / 3]),
                .port_up     (port_up[t / 3]),
                .ftw         (tuner_ftw[32*t +: 32]),
                .ftw_load    (tuner_ftw_load[t]),
                .out_strobe  (tuner_strobe[t]),
                .out_i       (tuner_i[16*t +: 16]),
                .out_q       (tuner_q[16*t +: 16]),
                .out_up      (tuner_up[t])
            );
        end
    endgenerate

    // index of the strobed outputs
    reg  [31:0] tuner_count;
    wire [31:0] tuner_index = tuner_count;

    always @(posedge clk_core)
        if (rst_top)
            tuner_count <= 32'd0;
        else if (tuner_strobe[0])
            tuner_count <= tuner_count + 32'd1;

    // ===========================================================
    // Channel engines
    // ===========================================================

    wire        commit_strobe;
    wire [4:0]  commit_channel;
    wire [63:0] commit_entry;
    wire        commit_sequence;
    wire [5:0]  commit_tag;
    wire        commit_accept;
    wire        commit_refuse;
    wire [5:0]  commit_answer_tag;
    wire [23:0] commit_pending;
    wire        stat_strobe;
    wire [4:0]  stat_channel;
    wire [1:0]  stat_select;
    wire        stat_tag;
    wire        stat_done;
    wire        stat_error;
    wire [31:0] stat_data;
    wire        stat_answer_tag;
    wire        slot_strobe;
    wire [29:0] slot_frame;
    wire [1:0]  slot_quarter;
    wire [4:0]  slot_channel;
    wire [39:0] slot_word;
    wire        slot_miss;
    wire [29:0] ccount_frame;
    wire [95:0] ccount;
    wire        engines_ready;
    wire [15:0] tag_errors;
    wire        record_take;
    wire        record_valid;
    wire [63:0] record_data;
    wire        record_lost;

    engine_cluster engine_cluster (
        .clk_core       (clk_core),
        .rst_core       (rst_cluster),
        .clk_engine     (clk_engine),
        .rst_engine     (rst_engine),
        .tuner_strobe   (tuner_strobe[0]),
        .tuner_index    (tuner_index),
        .tuner_i        (tuner_i),
        .tuner_q        (tuner_q),
        .tuner_up       (tuner_up),
        .commit_strobe  (commit_strobe),
        .commit_channel (commit_channel),
        .commit_entry   (commit_entry),
        .commit_sequence(commit_sequence),
        .commit_tag     (commit_tag),
        .commit_accept  (commit_accept),
        .commit_refuse  (commit_refuse),
        .commit_answer_tag(commit_answer_tag),
        .commit_pending (commit_pending),
        .stat_strobe    (stat_strobe),
        .stat_channel   (stat_channel),
        .stat_select    (stat_select),
        .stat_tag       (stat_tag),
        .stat_done      (stat_done),
        .stat_error     (stat_error),
        .stat_data      (stat_data),
        .stat_answer_tag(stat_answer_tag),
        .slot_strobe    (slot_strobe),
        .slot_frame     (slot_frame),
        .slot_quarter   (slot_quarter),
        .slot_channel   (slot_channel),
        .slot_word      (slot_word),
        .slot_miss      (slot_miss),
        .record_take    (record_take),
        .record_valid   (record_valid),
        .record_data    (record_data),
        .record_lost    (record_lost),
        .ccount_frame   (ccount_frame),
        .ccount         (ccount),
        .engines_ready  (engines_ready),
        .tag_errors     (tag_errors)
    );

    // ===========================================================
    // Link
    // ===========================================================

    wire        train_request;
    wire        capture_running;
    wire [23:0] tcount;
    wire [39:0] link_word;
    wire        link_training;
    wire [31:0] link_misses;

    link_framer link_framer (
        .clk             (clk_core),
        .rst             (rst_link),
        .timebase        (timebase),
        .train_request   (train_request),
        .port_up         (port_up),
        .capture_running (capture_running),
        .tcount          (tcount),
        .slot_strobe     (slot_strobe),
        .slot_frame      (slot_frame),
        .slot_quarter    (slot_quarter),
        .slot_channel    (slot_channel),
        .slot_word       (slot_word),
        .slot_miss       (slot_miss),
        .ccount_frame    (ccount_frame),
        .ccount          (ccount),
        .link_word       (link_word),
        .training        (link_training),
        .misses          (link_misses)
    );

    link_tx link_tx (
        .clk_core      (clk_core),
        .clk_link_edge (clk_link_edge),
        .rst           (rst_link_tx),
        .link_word     (link_word),
        .link_data     (link_data)
    );

    // ===========================================================
    // Host port
    // ===========================================================

    wire [3:0]  qspi_io_out;
    wire        qspi_io_oe;
    wire [15:0] bus_address;
    wire [31:0] bus_wdata;
    wire        bus_write;
    wire        bus_read;
    wire [31:0] bus_rdata;
    wire        bus_done;
    wire        bus_error;

    // The core reset is set asynchronously when the PLL loses lock, so it
    // releases the host lines even while the core clock is stopped.
    wire slave_io_oe;

    assign qspi_io_oe = slave_io_oe && !rst_core;
    assign qspi_io    = qspi_io_oe ? qspi_io_out : 4'bzzzz;

    qspi_slave qspi_slave (
        .clk         (clk_core),
        .rst         (rst_host),
        .sck         (qspi_sck),
        .cs_n        (qspi_cs_n),
        .io_in       (qspi_io),
        .io_out      (qspi_io_out),
        .io_oe       (slave_io_oe),
        .bus_address (bus_address),
        .bus_wdata   (bus_wdata),
        .bus_write   (bus_write),
        .bus_read    (bus_read),
        .bus_rdata   (bus_rdata),
        .bus_done    (bus_done),
        .bus_error   (bus_error)
    );

    wire [15:0] cap_bus_address;
    wire [31:0] cap_bus_wdata;
    wire        cap_bus_write;
    wire        cap_bus_read;
    wire        cap_bus_stop;
    wire [31:0] cap_bus_rdata;
    wire        cap_bus_done;
    wire        cap_bus_error;
    wire        capture_done;
    wire        host_irq;
    wire        report_read;
    wire        report_write;
    wire [7:0]  report_address;
    wire [31:0] report_wdata;
    wire [31:0] report_rdata;
    wire        report_done;
    wire        report_error;
    wire        report_publish;

    host_regs host_regs (
        .clk             (clk_core),
        .rst             (rst_host),
        .bus_address     (bus_address),
        .bus_wdata       (bus_wdata),
        .bus_write       (bus_write),
        .bus_read        (bus_read),
        .bus_rdata       (bus_rdata),
        .bus_done        (bus_done),
        .bus_error       (bus_error),
        .frame_start     (frame_start),
        .frame_number    (frame_number),
        .pll_lock        (pll_lock),
        .phase_cal_fail  (phase_cal_fail),
        .reset_request   (reset_request),
        .reset_active    (reset_active),
        .pll_restart     (pll_restart),
        .port_up         (port_up),
        .port_ctrl_a     (port_ctrl[0]),
        .port_ctrl_b     (port_ctrl[1]),
        .port_status_a   (port_status[0]),
        .port_status_b   (port_status[1]),
        .port_phase_a    (port_phase[0]),
        .port_phase_b    (port_phase[1]),
        .port_errors_a   (port_errors[0]),
        .port_errors_b   (port_errors[1]),
        .evt_overrange   (evt_overrange),
        .evt_slip        (evt_slip),
        .evt_lost        (evt_lost),
        .tuner_ftw       (tuner_ftw),
        .tuner_ftw_load  (tuner_ftw_load),
        .tcount          (tcount),
        .commit_strobe   (commit_strobe),
        .commit_channel  (commit_channel),
        .commit_entry    (commit_entry),
        .commit_sequence (commit_sequence),
        .commit_tag      (commit_tag),
        .commit_accept   (commit_accept),
        .commit_refuse   (commit_refuse),
        .commit_answer_tag(commit_answer_tag),
        .commit_pending  (commit_pending),
        .ccount          (ccount),
        .stat_strobe     (stat_strobe),
        .stat_channel    (stat_channel),
        .stat_select     (stat_select),
        .stat_tag        (stat_tag),
        .stat_done       (stat_done),
        .stat_error      (stat_error),
        .stat_data       (stat_data),
        .stat_answer_tag (stat_answer_tag),
        .engines_ready   (engines_ready),
        .tag_errors      (tag_errors),
        .train_request   (train_request),
        .link_training   (link_training),
        .link_misses     (link_misses),
        .capture_running (capture_running),
        .capture_done    (capture_done),
        .cap_bus_address (cap_bus_address),
        .cap_bus_wdata   (cap_bus_wdata),
        .cap_bus_write   (cap_bus_write),
        .cap_bus_read    (cap_bus_read),
        .cap_bus_stop    (cap_bus_stop),
        .cap_bus_rdata   (cap_bus_rdata),
        .cap_bus_done    (cap_bus_done),
        .cap_bus_error   (cap_bus_error),
        .report_read     (report_read),
        .report_write    (report_write),
        .report_address  (report_address),
        .report_wdata    (report_wdata),
        .report_rdata    (report_rdata),
        .report_done     (report_done),
        .report_error    (report_error),
        .report_publish  (report_publish),
        .irq             (host_irq)
    );

    assign host_irq_n = host_irq ? 1'b0 : 1'bz;

    // ===========================================================
    // Power report
    // ===========================================================

    // STATUS[9], the engine domain in reset as the core sees it
    report_unit report_unit (
        .clk          (clk_core),
        .rst_early    (rst_core_early),
        .record_valid (record_valid),
        .record_data  (record_data),
        .record_take  (record_take),
        .record_lost  (record_lost),
        .engine_reset (reset_active[0]),
        .bus_read     (report_read),
        .bus_write    (report_write),
        .bus_address  (report_address),
        .bus_wdata    (report_wdata),
        .bus_done     (report_done),
        .bus_error    (report_error),
        .bus_rdata    (report_rdata),
        .publish      (report_publish)
    );

    // ===========================================================
    // Capture
    // ===========================================================

    wire [15:0] sdram_dq_out;
    wire [15:0] sdram_dq_tristate;
    wire [15:0] sdram_dq_in;

    // DQ buffers instantiated, so that each tristate register drives its T
    // input with no inverter between them and can go into the I/O cell
    genvar dq_bit;
    generate
        for (dq_bit = 0; dq_bit < 16; dq_bit = dq_bit + 1) begin : sdram_dq_buffer
            BB buffer (
                .I (sdram_dq_out[dq_bit]),
                .T (sdram_dq_tristate[dq_bit]),
                .O (sdram_dq_in[dq_bit]),
                .B (sdram_dq[dq_bit])
            );
        end
    endgenerate

    sdram_capture sdram_capture (
        .clk             (clk_core),
        .rst             (rst_capture),
        .frame_start     (frame_start),
        .frame_number    (frame_number),
        .tuner_strobe    (tuner_strobe[0]),
        .tuner_index     (tuner_index),
        .tuner_i         (tuner_i),
        .tuner_q         (tuner_q),
        .bus_address     (cap_bus_address),
        .bus_wdata       (cap_bus_wdata),
        .bus_write       (cap_bus_write),
        .bus_read        (cap_bus_read),
        .bus_stop        (cap_bus_stop),
        .bus_rdata       (cap_bus_rdata),
        .bus_done        (cap_bus_done),
        .bus_error       (cap_bus_error),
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
        .dq_in           (sdram_dq_in),
        .dq_out          (sdram_dq_out),
        .dq_tristate     (sdram_dq_tristate)
    );

endmodule
