module spy_buffer (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic [1:0]  state_request,
    output logic [1:0]  state,
    input  logic        record_valid,
    input  logic [4:0]  record_index,
    input  logic [47:0] record_word,
    input  logic        record_end,
    input  logic        record_abort,
    input  logic        play_allow,
    output logic        play_valid,
    output logic [4:0]  play_index,
    output logic [47:0] play_word,
    input  logic        read_request,
    input  logic [9:0]  read_address,
    output logic [63:0] read_data,
    output logic        read_valid,
    input  logic [14:0] bist_bus,
    output logic [3:0]  bist_fail,
    input  logic        bist_done
);

    localparam logic [1:0] OFF      = 2'd0;
    localparam logic [1:0] RECORD   = 2'd1;
    localparam logic [1:0] PLAYBACK = 2'd3;

    logic        state_change;
    logic        play_idle;
    logic        empty_buffer;
    logic [4:0]  record_slot;
    logic [4:0]  record_slot_advanced;
    logic [5:0]  slots_recorded;
    logic [5:0]  slots_after_finish;
    logic [15:0] slices_recorded;
    logic [15:0] slices_recorded_next;
    logic        capturing;
    logic        record_accept;
    logic        record_finish;
    logic [4:0]  oldest_slot;
    logic [4:0]  play_slot;
    logic [4:0]  play_slot_advanced;
    logic        play_loading;
    logic [5:0]  play_timer;
    logic        play_start;
    logic        play_issue;
    logic [1:0]  stream_sram;
    logic        stream_issue;
    logic [3:0]  stream_access_next;
    logic [3:0]  stream_access;
    logic        stream_write;
    logic [7:0]  stream_address;
    logic [63:0] write_data;
    logic        read_pending;
    logic [9:0]  read_address_held;
    logic [1:0]  read_sram;
    logic        read_issue;
    logic [3:0]  read_access_next;
    logic [3:0]  read_access;
    logic [3:0]  clock_enable;
    logic        play_stage_a;
    logic        play_stage_b;
    logic        play_stage_c;
    logic [4:0]  play_index_a;
    logic [4:0]  play_index_b;
    logic [4:0]  play_index_c;
    logic        read_stage_b;
    logic        read_stage_c;
    logic        write_data_clock;
    logic        play_output_clock;
    logic        read_output_enable;
    logic        read_output_clock;
    logic [3:0][63:0] read_register;
    logic        control_busy;
    logic        control_clock;

    // control clock
    // The control registers hold still unless a request, a recorded word, a playback, a read, an access or a BIST end
    // is under way, or a pipeline register still differs from the value it loads next. The gate opens in every such
    // cycle, so gating changes no register's value.
    assign control_busy = (state_request != state) | (state == PLAYBACK) | record_valid | capturing | bist_done
                        | play_loading | play_stage_a | play_stage_b | play_stage_c | play_valid
                        | (play_index_a != play_timer[5:1]) | (play_index_b != play_index_a)
                        | (play_index_c != play_index_b)
                        | (|stream_access) | stream_write | (stream_address != {play_slot, play_timer[5:3]})
                        | read_request | read_pending | (|read_access) | read_stage_b | read_stage_c | read_valid
                        | (|clock_enable);

    clock_gate u_control_clock_gate (
        .clock      (clock),
        .enable     (control_busy),
        .test_enable(scan_en),
        .gated_clock(control_clock)
    );

    // spy state
    assign play_idle    = ~play_loading & ~play_stage_a & ~play_stage_b & ~play_stage_c;
    assign state_change = (state != PLAYBACK) | play_idle;
    assign empty_buffer = bist_done | (state_change & (state != RECORD) & (state_request == RECORD));

    always_ff @(posedge control_clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= OFF;
        end else if (state_change) begin
            state <= state_request;
        end
    end

    // recording
    assign record_accept = record_valid & (state == RECORD) & (capturing | (record_index == 5'd0));
    assign record_finish = record_end & capturing & (state == RECORD);

    // an end and the next slice's first word can share a cycle, so the word takes the advanced slot
    assign record_slot_advanced = record_slot + 5'(record_finish);
    assign slots_after_finish   = slots_recorded + 6'(record_finish);
    assign slices_recorded_next = slices_recorded + 16'(record_finish);

    always_ff @(posedge control_clock or negedge reset_n) begin
        if (!reset_n) begin
            capturing       <= 1'b0;
            record_slot     <= '0;
            slots_recorded  <= '0;
            slices_recorded <= '0;
        end else begin
            capturing       <= (state == RECORD) & ((record_valid & (record_index == 5'd0)) | (capturing & ~record_end & ~record_abort));
            slices_recorded <= slices_recorded_next;
            if (empty_buffer) begin
                record_slot    <= '0;
                slots_recorded <= '0;
            end else begin
                record_slot <= record_slot_advanced;
                // the oldest slot stops counting once its first word is overwritten
                if (record_accept && (slots_after_finish == 6'd32)) begin
                    slots_recorded <= 6'd31;
                end else begin
                    slots_recorded <= slots_after_finish;
                end
            end
        end
    end

    // playback pacing
    assign oldest_slot        = record_slot - slots_recorded[4:0];
    assign play_slot_advanced = (play_slot + 5'd1 == record_slot) ? oldest_slot : play_slot + 5'd1;

    assign play_start = (state == PLAYBACK) & (state_request == PLAYBACK) & play_allow & (slots_recorded != 6'd0) & (~play_loading | (play_timer == 6'd63));
    assign play_issue = play_loading & ~play_timer[0];

    always_ff @(posedge control_clock or negedge reset_n) begin
        if (!reset_n) begin
            play_slot    <= '0;
            play_loading <= 1'b0;
            play_timer   <= '0;
        end else begin
            if (state_change && (state != PLAYBACK) && (state_request == PLAYBACK)) begin
                play_slot <= oldest_slot;
            end else if (play_loading && (play_timer == 6'd63)) begin
                play_slot <= play_slot_advanced;
            end
            if (play_start) begin
                play_loading <= 1'b1;
                play_timer   <= '0;
            end else if (play_loading) begin
                play_loading <= (play_timer != 6'd63);
                play_timer   <= play_timer + 6'd1;
            end
        end
    end

    // port requests
    assign stream_issue = record_accept | play_issue;
    assign stream_sram  = record_accept ? record_index[1:0] : play_timer[2:1];
    assign read_sram    = read_address_held[1:0];

    always_comb begin
        stream_access_next = '0;
        read_access_next   = '0;
        stream_access_next[stream_sram] = stream_issue;
        read_issue = read_pending & ~stream_access_next[read_sram];
        read_access_next[read_sram] = read_issue;
    end

    always_ff @(posedge control_clock or negedge reset_n) begin
        if (!reset_n) begin
            stream_access     <= '0;
            stream_write      <= 1'b0;
            stream_address    <= '0;
            read_pending      <= 1'b0;
            read_address_held <= '0;
            read_access       <= '0;
            clock_enable      <= '0;
        end else begin
            stream_access  <= stream_access_next;
            stream_write   <= record_accept;
            stream_address <= record_accept ? {record_slot_advanced, record_index[4:2]} : {play_slot, play_timer[5:3]};
            read_pending   <= read_request | (read_pending & ~read_issue);
            if (read_request) begin
                read_address_held <= read_address;
            end
            read_access  <= read_access_next;
            // open each sram clock for its access and, after a read, for the read-data register
            clock_enable <= stream_access_next | read_access_next | (stream_access & {4{~stream_write}}) | read_access;
        end
    end

    // write word with the slice count
    clock_gate u_write_data_clock_gate (
        .clock      (clock),
        .enable     (record_valid),
        .test_enable(scan_en),
        .gated_clock(write_data_clock)
    );

    always_ff @(posedge write_data_clock or negedge reset_n) begin
        if (!reset_n) begin
            write_data <= '0;
        end else begin
            write_data <= {slices_recorded_next, record_word};
        end
    end

    // srams with their collars
    for (genvar k = 0; k < 4; k++) begin : g_sram
        logic        sram_clock;
        logic        bist_active;
        logic        collar_clock;
        logic        bist_enable;
        logic        bist_access;
        logic        bist_write;
        logic        bist_read;
        logic [7:0]  bist_address;
        logic [63:0] bist_write_data;
        logic [63:0] sram_read_data;
        logic [63:0] read_data_held;

        clock_gate u_sram_clock_gate (
            .clock      (clock),
            .enable     (clock_enable[k] | bist_active),
            .test_enable(scan_en),
            .gated_clock(sram_clock)
        );

        sram_256x64 u_sram (
            .clock          (sram_clock),
            .enable         (stream_access[k] | read_access[k]),
            .write          (stream_access[k] & stream_write),
            .address        (read_access[k] ? read_address_held[9:2] : stream_address),
            .write_data     (write_data),
            .read_data      (sram_read_data),
            .bist_enable    (bist_enable),
            .bist_access    (bist_access),
            .bist_write     (bist_write),
            .bist_read      (bist_read),
            .bist_address   (bist_address),
            .bist_write_data(bist_write_data)
        );

        always_ff @(posedge sram_clock or negedge reset_n) begin
            if (!reset_n) begin
                read_data_held <= '0;
            end else begin
                read_data_held <= sram_read_data;
            end
        end

        assign read_register[k] = read_data_held;

        // the collar's own gate, opened by the bus's mode bit as in the lanes
        clock_gate u_collar_gate (
            .clock      (clock),
            .enable     (bist_bus[14] | bist_active),
            .test_enable(scan_en),
            .gated_clock(collar_clock)
        );

        mbist_collar #(
            .WIDTH(64)
        ) u_collar (
            .clock               (collar_clock),
            .reset_n             (reset_n),
            .bist_bus            (bist_bus),
            .read_data           (read_data_held),
            .active              (bist_active),
            .sram_bist_enable    (bist_enable),
            .sram_bist_access    (bist_access),
            .sram_bist_write     (bist_write),
            .sram_bist_read      (bist_read),
            .sram_bist_address   (bist_address),
            .sram_bist_write_data(bist_write_data),
            .fail                (bist_fail[k])
        );
    end

    // read pipelines
    always_ff @(posedge control_clock or negedge reset_n) begin
        if (!reset_n) begin
            play_stage_a <= 1'b0;
            play_stage_b <= 1'b0;
            play_stage_c <= 1'b0;
            play_index_a <= '0;
            play_index_b <= '0;
            play_index_c <= '0;
            play_valid   <= 1'b0;
            read_stage_b <= 1'b0;
            read_stage_c <= 1'b0;
            read_valid   <= 1'b0;
        end else begin
            play_stage_a <= play_issue;
            play_stage_b <= play_stage_a;
            play_stage_c <= play_stage_b;
            play_index_a <= play_timer[5:1];
            play_index_b <= play_index_a;
            play_index_c <= play_index_b;
            play_valid   <= play_stage_c;
            read_stage_b <= |read_access;
            read_stage_c <= read_stage_b;
            read_valid   <= read_stage_c;
        end
    end

    // played words
    clock_gate u_play_output_clock_gate (
        .clock      (clock),
        .enable     (play_stage_c),
        .test_enable(scan_en),
        .gated_clock(play_output_clock)
    );

    always_ff @(posedge play_output_clock or negedge reset_n) begin
        if (!reset_n) begin
            play_index <= '0;
            play_word  <= '0;
        end else begin
            play_index <= play_index_c;
            play_word  <= read_register[play_index_c[1:0]][47:0];
        end
    end

    // configuration read data, zero outside read_valid
    assign read_output_enable = read_stage_c | read_valid;

    clock_gate u_read_output_clock_gate (
        .clock      (clock),
        .enable     (read_output_enable),
        .test_enable(scan_en),
        .gated_clock(read_output_clock)
    );

    always_ff @(posedge read_output_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_data <= '0;
        end else if (read_stage_c) begin
            read_data <= read_register[read_sram];
        end else begin
            read_data <= '0;
        end
    end

endmodule
