module rosetown_core #(
    parameter int NUM_LANES = 8
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        rx_clk,
    input  logic [47:0] rx_data,
    input  logic [2:0]  rx_ctrl,
    output logic        tx_clk,
    output logic [11:0] tx_data,
    output logic [2:0]  tx_ctrl,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        tap_tck,
    input  logic        tap_tms,
    input  logic        tap_tdi,
    output logic        tap_tdo,
    input  logic        tap_trst_n
);

    logic                       core_reset_n;
    logic                       rx_clock;
    logic                       rx_reset_n;
    logic [47:0]                capture_data;
    logic                       capture_valid;
    logic                       capture_first;
    logic                       capture_config;
    logic                       fifo_valid;
    logic [47:0]                fifo_data;
    logic                       fifo_first;
    logic                       fifo_config;
    logic                       fifo_lost;
    logic                       fifo_read;
    logic                       write_enable;
    logic [4:0]                 write_index;
    logic [47:0]                write_data;
    logic                       swap;
    logic                       pass_valid;
    logic                       pass_last;
    logic [3:0]                 pass_index;
    logic                       lane_wake;
    logic                       sorter_wake;
    logic [NUM_LANES*144-1:0]   windows;
    logic [NUM_LANES*20-1:0]    results;
    logic [NUM_LANES-1:0]       result_valid;
    logic [NUM_LANES-1:0]       result_last;
    logic [159:0]               list;
    logic                       list_valid;
    logic                       packet_valid;
    logic                       packet_header;
    logic                       packet_abort;
    logic                       packet_dropped;
    logic                       slice_discarded;
    logic                       slice_refused;
    logic                       packet_busy;
    logic                       bus_read;
    logic                       read_outstanding;
    logic [NUM_LANES-1:0]       config_select;
    logic [8:0]                 config_address;
    logic [47:0]                config_data;
    logic                       config_wake;
    logic                       config_write;
    logic                       config_read;
    logic [NUM_LANES*48-1:0]    lane_read_data;
    logic [NUM_LANES-1:0]       lane_read_valid;
    logic                       list_read_request;
    logic [7:0]                 list_read_address;
    logic [63:0]                list_read_data;
    logic                       list_read_valid;
    logic                       spy_read_request;
    logic [9:0]                 spy_read_address;
    logic [63:0]                spy_read_data;
    logic                       spy_read_valid;
    logic [1:0]                 spy_state_request;
    logic [1:0]                 spy_state;
    logic                       record_valid;
    logic                       record_end;
    logic                       record_abort;
    logic                       play_allow;
    logic                       play_valid;
    logic [4:0]                 play_index;
    logic [47:0]                play_word;
    logic                       readback_ready;
    logic [11:0]                readback_address;
    logic [63:0]                readback_data;
    logic                       readback_done;
    logic                       list_write;
    logic [191:0]               list_data;
    logic [31:0]                lists_sent;
    logic                       tx_busy;
    logic                       slice_pending;
    logic [11:0]                tx_word;
    logic                       bist_request;
    logic                       bist_grant;
    logic                       bist_running;
    logic                       bist_done;
    logic [14:0]                bist_bus;
    logic [NUM_LANES-1:0]       lane_bist_fail;
    logic [3:0]                 spy_bist_fail;
    logic                       list_bist_fail;
    logic [19:0]                bist_status;
    logic                       bist_start;

    // resets, the receive side released after the core side
    reset_synchronizer u_core_reset_synchronizer (
        .clock      (core_clk),
        .reset_in_n (rst_n),
        .test_mode  (test_mode),
        .reset_out_n(core_reset_n)
    );

    clock_mux u_rx_clock_mux (
        .clock_0(rx_clk),
        .clock_1(core_clk),
        .select (test_mode),
        .clock  (rx_clock)
    );

    reset_synchronizer u_rx_reset_synchronizer (
        .clock      (rx_clock),
        .reset_in_n (core_reset_n),
        .test_mode  (test_mode),
        .reset_out_n(rx_reset_n)
    );

    // input bus
    rx_capture u_rx_capture (
        .clock         (rx_clock),
        .reset_n       (rx_reset_n),
        .rx_data       (rx_data),
        .rx_ctrl       (rx_ctrl),
        .capture_data  (capture_data),
        .capture_valid (capture_valid),
        .capture_first (capture_first),
        .capture_config(capture_config)
    );

    rx_fifo u_rx_fifo (
        .write_clock  (rx_clock),
        .write_reset_n(rx_reset_n),
        .read_clock   (core_clk),
        .read_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .write_data   (capture_data),
        .write_valid  (capture_valid),
        .write_first  (capture_first),
        .write_config (capture_config),
        .read_enable  (fifo_read),
        .read_valid   (fifo_valid),
        .read_data    (fifo_data),
        .read_first   (fifo_first),
        .read_config  (fifo_config),
        .read_lost    (fifo_lost)
    );

    // framing and pass sequencing
    slice_ctrl #(
        .NUM_LANES(NUM_LANES)
    ) u_slice_ctrl (
        .clock           (core_clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .fifo_valid      (fifo_valid),
        .fifo_data       (fifo_data),
        .fifo_first      (fifo_first),
        .fifo_config     (fifo_config),
        .fifo_lost       (fifo_lost),
        .fifo_read       (fifo_read),
        .write_enable    (write_enable),
        .write_index     (write_index),
        .write_data      (write_data),
        .swap            (swap),
        .pass_valid      (pass_valid),
        .pass_last       (pass_last),
        .pass_index      (pass_index),
        .lane_wake       (lane_wake),
        .sorter_wake     (sorter_wake),
        .packet_valid    (packet_valid),
        .packet_header   (packet_header),
        .packet_abort    (packet_abort),
        .packet_dropped  (packet_dropped),
        .slice_discarded (slice_discarded),
        .slice_refused   (slice_refused),
        .packet_busy     (packet_busy),
        .bus_read        (bus_read),
        .read_outstanding(read_outstanding),
        .spy_state       (spy_state),
        .record_valid    (record_valid),
        .record_end      (record_end),
        .record_abort    (record_abort),
        .play_allow      (play_allow),
        .play_valid      (play_valid),
        .play_index      (play_index),
        .play_word       (play_word),
        .tx_busy         (tx_busy),
        .slice_pending   (slice_pending),
        .bist_request    (bist_request),
        .bist_running    (bist_running),
        .bist_grant      (bist_grant)
    );

    // tower grid and calibration lanes
    tower_grid #(
        .NUM_LANES(NUM_LANES)
    ) u_tower_grid (
        .clock       (core_clk),
        .reset_n     (core_reset_n),
        .scan_en     (scan_en),
        .write_enable(write_enable),
        .write_index (write_index),
        .write_data  (write_data),
        .swap        (swap),
        .pass_index  (pass_index),
        .windows     (windows)
    );

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
        calib_lane #(
            .NUM_LANES (NUM_LANES),
            .LANE_INDEX(lane)
        ) u_lane (
            .clock            (core_clk),
            .reset_n          (core_reset_n),
            .scan_en          (scan_en),
            .window           (windows[144*lane +: 144]),
            .pass_valid       (pass_valid),
            .pass_last        (pass_last),
            .pass_index       (pass_index),
            .lane_wake        (lane_wake),
            .config_select    (config_select[lane]),
            .config_wake      (config_wake),
            .config_write     (config_write),
            .config_read      (config_read),
            .config_address   (config_address),
            .config_data      (config_data),
            .config_read_data (lane_read_data[48*lane +: 48]),
            .config_read_valid(lane_read_valid[lane]),
            .result           (results[20*lane +: 20]),
            .result_valid     (result_valid[lane]),
            .result_last      (result_last[lane]),
            .bist_bus         (bist_bus),
            .bist_fail        (lane_bist_fail[lane])
        );
    end

    sorter #(
        .NUM_LANES(NUM_LANES)
    ) u_sorter (
        .clock       (core_clk),
        .reset_n     (core_reset_n),
        .scan_en     (scan_en),
        .results     (results),
        .result_valid(result_valid[0]),
        .result_last (result_last[0]),
        .wake        (sorter_wake),
        .list        (list),
        .list_valid  (list_valid)
    );

    // configuration packets and registers
    cfg_decoder #(
        .NUM_LANES(NUM_LANES)
    ) u_cfg_decoder (
        .clock            (core_clk),
        .reset_n          (core_reset_n),
        .scan_en          (scan_en),
        .packet_valid     (packet_valid),
        .packet_header    (packet_header),
        .packet_data      (write_data),
        .packet_abort     (packet_abort),
        .packet_dropped   (packet_dropped),
        .slice_discarded  (slice_discarded),
        .slice_refused    (slice_refused),
        .packet_busy      (packet_busy),
        .bus_read         (bus_read),
        .read_outstanding (read_outstanding),
        .config_select    (config_select),
        .config_address   (config_address),
        .config_data      (config_data),
        .config_wake      (config_wake),
        .config_write     (config_write),
        .config_read      (config_read),
        .lane_read_data   (lane_read_data),
        .lane_read_valid  (lane_read_valid),
        .list_read_request(list_read_request),
        .list_read_address(list_read_address),
        .list_read_data   (list_read_data),
        .list_read_valid  (list_read_valid),
        .spy_read_request (spy_read_request),
        .spy_read_address (spy_read_address),
        .spy_read_data    (spy_read_data),
        .spy_read_valid   (spy_read_valid),
        .spy_state_request(spy_state_request),
        .spy_state        (spy_state),
        .lists_sent       (lists_sent),
        .bist_done        (bist_done),
        .readback_ready   (readback_ready),
        .readback_address (readback_address),
        .readback_data    (readback_data),
        .readback_done    (readback_done)
    );

    // output bus
    tx_formatter u_tx (
        .clock           (core_clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .list            (list),
        .list_valid      (list_valid),
        .slice_pending   (slice_pending),
        .readback_ready  (readback_ready),
        .readback_address(readback_address),
        .readback_data   (readback_data),
        .readback_done   (readback_done),
        .list_write      (list_write),
        .list_data       (list_data),
        .lists_sent      (lists_sent),
        .tx_busy         (tx_busy),
        .tx_clk          (tx_clk),
        .tx_data         (tx_word),
        .tx_ctrl         (tx_ctrl)
    );

    // spy and list buffers
    spy_buffer u_spy_buffer (
        .clock        (core_clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .state_request(spy_state_request),
        .state        (spy_state),
        .record_valid (record_valid),
        .record_index (write_index),
        .record_word  (write_data),
        .record_end   (record_end),
        .record_abort (record_abort),
        .play_allow   (play_allow),
        .play_valid   (play_valid),
        .play_index   (play_index),
        .play_word    (play_word),
        .read_request (spy_read_request),
        .read_address (spy_read_address),
        .read_data    (spy_read_data),
        .read_valid   (spy_read_valid),
        .bist_bus     (bist_bus),
        .bist_fail    (spy_bist_fail),
        .bist_done    (bist_done)
    );

    list_buffer u_list_buffer (
        .clock       (core_clk),
        .reset_n     (core_reset_n),
        .scan_en     (scan_en),
        .list_write  (list_write),
        .list_data   (list_data),
        .read_request(list_read_request),
        .read_address(list_read_address),
        .read_data   (list_read_data),
        .read_valid  (list_read_valid),
        .bist_bus    (bist_bus),
        .bist_fail   (list_bist_fail)
    );

    // memory test and test access port
    mbist #(
        .NUM_LANES(NUM_LANES)
    ) u_mbist (
        .clock    (core_clk),
        .reset_n  (core_reset_n),
        .scan_en  (scan_en),
        .start    (bist_start),
        .request  (bist_request),
        .grant    (bist_grant),
        .running  (bist_running),
        .done     (),
        .fail_any (),
        .fails    ({list_bist_fail, spy_bist_fail, lane_bist_fail}),
        .bist_bus (bist_bus),
        .bist_done(bist_done),
        .status   (bist_status)
    );

    tap u_tap (
        .tck         (tap_tck),
        .trst_n      (tap_trst_n),
        .tms         (tap_tms),
        .tdi         (tap_tdi),
        .tdo         (tap_tdo),
        .mbist_start (bist_start),
        .mbist_status(bist_status)
    );

    // scan chain k starts at rx_data[k] and ends at scan_out[k], which is joined to its chain after synthesis and tied low until then
    assign scan_out      = '0;
    assign tx_data[11:8] = tx_word[11:8];

    for (genvar chain = 0; chain < 8; chain++) begin : g_scan_output
        scan_output_mux u_scan_output_mux (
            .functional_data(tx_word[chain]),
            .scan_data      (scan_out[chain]),
            .test_mode      (test_mode),
            .data_out       (tx_data[chain])
        );
    end

endmodule
