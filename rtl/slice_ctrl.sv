module slice_ctrl #(
    parameter int NUM_LANES = 10
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        fifo_valid,
    input  logic [47:0] fifo_data,
    input  logic        fifo_first,
    input  logic        fifo_config,
    input  logic        fifo_lost,
    output logic        fifo_read,
    output logic        write_enable,
    output logic [4:0]  write_index,
    output logic [47:0] write_data,
    output logic        swap,
    output logic        pass_valid,
    output logic        pass_last,
    output logic [3:0]  pass_index,
    output logic        lane_wake,
    output logic        sorter_wake,
    output logic        packet_valid,
    output logic        packet_header,
    output logic        packet_abort,
    output logic        packet_dropped,
    output logic        slice_discarded,
    output logic        slice_refused,
    input  logic        packet_busy,
    input  logic        bus_read,
    input  logic        read_outstanding,
    input  logic [1:0]  spy_state,
    output logic        record_valid,
    output logic        record_end,
    output logic        record_abort,
    output logic        play_allow,
    input  logic        play_valid,
    input  logic [4:0]  play_index,
    input  logic [47:0] play_word,
    input  logic        tx_busy,
    output logic        slice_pending,
    input  logic        bist_request,
    input  logic        bist_running,
    output logic        bist_grant
);

    localparam int PASSES    = (60 + NUM_LANES - 1) / NUM_LANES;
    localparam int LAST_STEP = PASSES + 12;

    localparam logic [1:0] FRAME_NONE   = 2'd0;
    localparam logic [1:0] FRAME_SLICE  = 2'd1;
    localparam logic [1:0] FRAME_PACKET = 2'd2;

    localparam logic [1:0] SPY_RECORD   = 2'd1;
    localparam logic [1:0] SPY_PLAYBACK = 2'd3;

    logic [1:0] frame;
    logic [1:0] frame_next;
    logic [4:0] slice_count;
    logic       recording;
    logic       played_open;
    logic       swap_pending;
    logic       pending_played;
    logic [4:0] step;
    logic [4:0] step_next;
    logic       compute_played;
    logic       playback;
    logic       record_state;
    logic       bist_busy;
    logic       open_slice;
    logic       open_packet;
    logic       frame_stop;
    logic       slice_end;
    logic       packet_end;
    logic       compute_in_flight;
    logic       rx_in_flight;
    logic       played_hold;
    logic       fill_busy;
    logic       head_header;
    logic       head_slice;
    logic       head_packet_word;
    logic       stall;
    logic       pop;
    logic       take_header;
    logic       take_slice;
    logic       take_slice_word;
    logic       take_packet_word;
    logic       slice_complete;
    logic       grid_write;
    logic       word_load;
    logic       word_clock;
    logic       swap_start;
    logic       pipeline_busy;
    logic       idle;

    // modes
    assign playback     = spy_state == SPY_PLAYBACK;
    assign record_state = spy_state == SPY_RECORD;
    assign bist_busy    = bist_request | bist_running;

    // an input-bus slice is dropped as soon as playback starts
    assign open_slice  = (frame == FRAME_SLICE) & ~playback;
    assign open_packet = frame == FRAME_PACKET;

    // the open frame ends when a first word or a lost mark reaches the head, even while the head waits, and when a memory test is requested
    assign frame_stop = (fifo_valid & (fifo_first | fifo_lost)) | bist_busy;
    assign slice_end  = open_slice & frame_stop;
    assign packet_end = open_packet & frame_stop;

    // in flight until the sram has sampled the address of the last pass
    assign compute_in_flight = (step != 5'd0) & (step <= 5'(PASSES + 3));
    assign rx_in_flight      = ~playback & ((swap_pending & ~pending_played) | (compute_in_flight & ~compute_played));
    assign played_hold       = (swap_start & pending_played) | (compute_in_flight & compute_played);
    assign fill_busy         = swap_pending | played_open;

    // stalls of the fifo read
    assign head_header      = fifo_first & fifo_config;
    assign head_slice       = fifo_first & ~fifo_config;
    assign head_packet_word = head_header | (open_packet & ~fifo_first);

    always_comb begin
        stall = 1'b0;
        if (fill_busy && ((head_slice && !playback && !bist_busy) || (open_slice && !fifo_first && !fifo_lost))) begin
            stall = 1'b1;
        end
        if (head_header && played_hold) begin
            stall = 1'b1;
        end
        // a header waits while the decoder starts a lane read, whose strobe in the next cycle needs the bus as loaded
        if (head_header && bus_read) begin
            stall = 1'b1;
        end
        // a slice's first word waits while a packet word is decoded, so a spy control write has set the state it meets
        if (head_slice && packet_valid) begin
            stall = 1'b1;
        end
        // played words go first into the word register
        if (head_packet_word && play_valid) begin
            stall = 1'b1;
        end
    end

    assign fifo_read = fifo_valid & ~stall;
    assign pop       = fifo_read;

    // framing
    assign take_header      = pop & head_header & ~bist_busy & ~rx_in_flight;
    assign take_slice       = pop & head_slice & ~playback & ~bist_busy;
    assign take_slice_word  = pop & open_slice & ~frame_stop;
    assign take_packet_word = pop & open_packet & ~frame_stop;
    assign slice_complete   = take_slice_word & (slice_count == 5'd31);
    assign grid_write       = take_slice | take_slice_word | play_valid;

    always_comb begin
        frame_next = frame;
        if (slice_end || packet_end || slice_complete || (playback && frame == FRAME_SLICE)) begin
            frame_next = FRAME_NONE;
        end
        if (take_header) begin
            frame_next = FRAME_PACKET;
        end
        if (take_slice) begin
            frame_next = FRAME_SLICE;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame       <= FRAME_NONE;
            slice_count <= '0;
            recording   <= 1'b0;
        end else begin
            frame <= frame_next;
            if (take_slice) begin
                slice_count <= 5'd1;
                recording   <= record_state;
            end else begin
                if (take_slice_word) begin
                    slice_count <= slice_count + 5'd1;
                end
                if (!record_state) begin
                    recording <= 1'b0;
                end
            end
        end
    end

    // packet framing and counts for the decoder
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            packet_valid    <= 1'b0;
            packet_header   <= 1'b0;
            packet_abort    <= 1'b0;
            packet_dropped  <= 1'b0;
            slice_discarded <= 1'b0;
            slice_refused   <= 1'b0;
        end else begin
            packet_valid    <= take_header | take_packet_word;
            packet_header   <= take_header;
            packet_abort    <= packet_end;
            packet_dropped  <= (pop & head_header & ~take_header) | (pop & fifo_lost & ~fifo_first);
            slice_discarded <= slice_end;
            slice_refused   <= pop & head_slice & ~playback & bist_busy;
        end
    end

    // spy record feed, the end following the last word
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            record_valid <= 1'b0;
            record_end   <= 1'b0;
            record_abort <= 1'b0;
        end else begin
            record_valid <= (take_slice & record_state) | (take_slice_word & recording & record_state);
            record_end   <= record_valid & (write_index == 5'd31);
            record_abort <= (frame == FRAME_SLICE) & recording & (slice_end | ~record_state);
        end
    end

    // word register, shared by the grid, the spy buffer and the decoder
    assign word_load = grid_write | take_header | take_packet_word;

    clock_gate u_word_clock_gate (
        .clock      (clock),
        .enable     (word_load),
        .test_enable(scan_en),
        .gated_clock(word_clock)
    );

    always_ff @(posedge word_clock or negedge reset_n) begin
        if (!reset_n) begin
            write_index <= '0;
            write_data  <= '0;
        end else if (play_valid) begin
            write_index <= play_index;
            write_data  <= play_word;
        end else begin
            write_index <= take_slice ? 5'd0 : slice_count;
            write_data  <= fifo_data;
        end
    end

    // fill bank
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_enable   <= 1'b0;
            played_open    <= 1'b0;
            swap_pending   <= 1'b0;
            pending_played <= 1'b0;
        end else begin
            write_enable <= grid_write;
            if (play_valid && play_index == 5'd31) begin
                played_open    <= 1'b0;
                swap_pending   <= 1'b1;
                pending_played <= 1'b1;
            end else if (slice_complete) begin
                swap_pending   <= 1'b1;
                pending_played <= 1'b0;
            end else begin
                if (play_valid && play_index == 5'd0) begin
                    played_open <= 1'b1;
                end
                if (swap_start) begin
                    swap_pending <= 1'b0;
                end
            end
        end
    end

    // swap once the previous slice has left the pipeline and no packet is in progress
    assign swap_start = swap_pending & (step == 5'd0) & ~packet_busy & ~packet_valid;

    always_comb begin
        step_next = step;
        if (swap_start) begin
            step_next = 5'd1;
        end else if (step == 5'(LAST_STEP)) begin
            step_next = 5'd0;
        end else if (step != 5'd0) begin
            step_next = step + 5'd1;
        end
    end

    // pass sequencing and wake timing
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            step           <= '0;
            compute_played <= 1'b0;
            swap           <= 1'b0;
            pass_valid     <= 1'b0;
            pass_last      <= 1'b0;
            pass_index     <= '0;
            lane_wake      <= 1'b0;
            sorter_wake    <= 1'b0;
        end else begin
            step        <= step_next;
            swap        <= swap_start;
            pass_valid  <= (step_next >= 5'd2) & (step_next <= 5'(PASSES + 1));
            pass_last   <= step_next == 5'(PASSES + 1);
            lane_wake   <= (step_next >= 5'd1) & (step_next <= 5'(PASSES + 8));
            sorter_wake <= (step_next >= 5'd7) & (step_next <= 5'(PASSES + 12));
            if (swap_start) begin
                compute_played <= pending_played;
            end
            if ((step_next >= 5'd2) && (step_next <= 5'(PASSES + 1))) begin
                pass_index <= 4'(step_next - 5'd2);
            end
        end
    end

    // readback frames wait only for complete slices from the input bus
    assign slice_pending = (swap_pending & ~pending_played) | ((step != 5'd0) & ~compute_played);
    assign pipeline_busy = open_slice | played_open | swap_pending | (step != 5'd0);

    // playback pacing and memory test grant
    assign idle = ~pipeline_busy & ~packet_busy & ~packet_valid & ~read_outstanding & ~tx_busy;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            play_allow <= 1'b0;
            bist_grant <= 1'b0;
        end else begin
            play_allow <= ~bist_busy & ~packet_busy & ~packet_valid & ~open_slice & ~fill_busy;
            bist_grant <= bist_running | (bist_request & (bist_grant | idle));
        end
    end

endmodule
