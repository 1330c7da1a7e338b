module spy_miter (
    input logic        clock,
    input logic        reset_n,
    input logic [1:0]  state_request,
    input logic        record_valid,
    input logic [4:0]  record_index,
    input logic [47:0] record_word,
    input logic        record_end,
    input logic        record_abort,
    input logic        play_allow,
    input logic        read_request,
    input logic [9:0]  read_address,
    input logic [14:0] bist_bus,
    input logic        bist_done
);

    logic [1:0]  ungated_state,      gated_state;
    logic        ungated_play_valid, gated_play_valid;
    logic [4:0]  ungated_play_index, gated_play_index;
    logic [47:0] ungated_play_word,  gated_play_word;
    logic [63:0] ungated_read_data,  gated_read_data;
    logic        ungated_read_valid, gated_read_valid;
    logic [3:0]  ungated_bist_fail,  gated_bist_fail;

    // joined to the sram models and registers after flattening
    logic [63:0]  sram_data_0, sram_data_1, sram_data_2, sram_data_3;
    logic [139:0] ungated_access_0, ungated_access_1, ungated_access_2, ungated_access_3;
    logic [139:0] gated_access_0, gated_access_1, gated_access_2, gated_access_3;
    logic [3:0]   ungated_sram_clock, gated_sram_clock;
    logic [93:0]  ungated_control, gated_control;
    logic [20:0]  ungated_collar, gated_collar;

    spy_buffer_ungated ungated (
        .clock        (clock),
        .reset_n      (reset_n),
        .scan_en      (1'b0),
        .state_request(state_request),
        .state        (ungated_state),
        .record_valid (record_valid),
        .record_index (record_index),
        .record_word  (record_word),
        .record_end   (record_end),
        .record_abort (record_abort),
        .play_allow   (play_allow),
        .play_valid   (ungated_play_valid),
        .play_index   (ungated_play_index),
        .play_word    (ungated_play_word),
        .read_request (read_request),
        .read_address (read_address),
        .read_data    (ungated_read_data),
        .read_valid   (ungated_read_valid),
        .bist_bus     (bist_bus),
        .bist_fail    (ungated_bist_fail),
        .bist_done    (bist_done)
    );

    spy_buffer gated (
        .clock        (clock),
        .reset_n      (reset_n),
        .scan_en      (1'b0),
        .state_request(state_request),
        .state        (gated_state),
        .record_valid (record_valid),
        .record_index (record_index),
        .record_word  (record_word),
        .record_end   (record_end),
        .record_abort (record_abort),
        .play_allow   (play_allow),
        .play_valid   (gated_play_valid),
        .play_index   (gated_play_index),
        .play_word    (gated_play_word),
        .read_request (read_request),
        .read_address (read_address),
        .read_data    (gated_read_data),
        .read_valid   (gated_read_valid),
        .bist_bus     (bist_bus),
        .bist_fail    (gated_bist_fail),
        .bist_done    (bist_done)
    );

    proof_clock clock_rules (
        .clock  (clock),
        .reset_n(reset_n)
    );

`ifndef FREE_BUS
    bist_bus_rule bus_rule (
        .clock   (clock),
        .reset_n (reset_n),
        .bist_bus(bist_bus)
    );
`endif

    // outputs
    always @* begin
        state_equal:      assert (ungated_state == gated_state);
        play_valid_equal: assert (ungated_play_valid == gated_play_valid);
        play_index_equal: assert (ungated_play_index == gated_play_index);
        play_word_equal:  assert (ungated_play_word == gated_play_word);
        read_data_equal:  assert (ungated_read_data == gated_read_data);
        read_valid_equal: assert (ungated_read_valid == gated_read_valid);
        bist_fail_equal:  assert (ungated_bist_fail == gated_bist_fail);
    end

    // sram clocks and accesses
    always @* begin
        sram_clock_equal: assert (ungated_sram_clock == gated_sram_clock);
        access_0_equal:   assert (ungated_access_0 == gated_access_0);
        access_1_equal:   assert (ungated_access_1 == gated_access_1);
        access_2_equal:   assert (ungated_access_2 == gated_access_2);
        access_3_equal:   assert (ungated_access_3 == gated_access_3);
    end

    // registers on the control clock
    always @* begin
        control_equal: assert (ungated_control == gated_control);
    end

    // reachability
    always @* begin
        if (reset_n) begin
            play_seen:      cover (gated_play_valid);
            read_seen:      cover (gated_read_valid && (gated_read_data != 64'd0));
            fail_seen:      cover (gated_bist_fail[0]);
            collar_differs: cover (ungated_collar != gated_collar);
        end
    end

endmodule
