module cfg_decoder #(
    parameter int NUM_LANES = 10
) (
    input  logic                    clock,
    input  logic                    reset_n,
    input  logic                    scan_en,
    input  logic                    packet_valid,
    input  logic                    packet_header,
    input  logic [47:0]             packet_data,
    input  logic                    packet_abort,
    input  logic                    packet_dropped,
    input  logic                    slice_discarded,
    input  logic                    slice_refused,
    output logic                    packet_busy,
    output logic                    bus_read,
    output logic                    read_outstanding,
    output logic [NUM_LANES-1:0]    config_select,
    output logic [8:0]              config_address,
    output logic [47:0]             config_data,
    output logic                    config_wake,
    output logic                    config_write,
    output logic                    config_read,
    input  logic [NUM_LANES*48-1:0] lane_read_data,
    input  logic [NUM_LANES-1:0]    lane_read_valid,
    output logic                    list_read_request,
    output logic [7:0]              list_read_address,
    input  logic [63:0]             list_read_data,
    input  logic                    list_read_valid,
    output logic                    spy_read_request,
    output logic [9:0]              spy_read_address,
    input  logic [63:0]             spy_read_data,
    input  logic                    spy_read_valid,
    output logic [1:0]              spy_state_request,
    input  logic [1:0]              spy_state,
    input  logic [31:0]             lists_sent,
    input  logic                    bist_done,
    output logic                    readback_ready,
    output logic [11:0]             readback_address,
    output logic [63:0]             readback_data,
    input  logic                    readback_done
);

    localparam logic [3:0] OPERATION_WRITE = 4'd0;
    localparam logic [3:0] OPERATION_READ  = 4'd1;
    localparam logic [3:0] TARGET_LIST     = 4'd12;
    localparam logic [3:0] TARGET_SPY      = 4'd13;
    localparam logic [3:0] TARGET_CHIP     = 4'd14;
    localparam logic [3:0] TARGET_ALL      = 4'd15;

    localparam logic [47:0] IDENTITY = {32'h5254_4341, 8'd1, 8'(NUM_LANES)};

    logic [3:0]           header_operation;
    logic [3:0]           header_target;
    logic [11:0]          header_address;
    logic                 header_lane;
    logic                 header_write;
    logic                 header_read;
    logic                 start_write;
    logic                 start_read;
    logic                 write_word;
    logic                 write_active;
    logic [3:0]           write_target;
    logic [3:0]           write_remaining;
    logic [11:0]          write_address;
    logic                 write_lane_target;
    logic                 bus_write;
    logic                 bus_loaded;
    logic                 read_wake;
    logic                 spy_write;
    logic [1:0]           spy_request;
    logic [NUM_LANES-1:0] lane_one_hot;
    logic                 read_waiting;
    logic                 read_now;
    logic                 bist_ended;
    logic [47:0]          chip_data;
    logic [47:0]          lane_data;
    logic                 source_valid;
    logic [63:0]          source_data;
    logic                 packets_dropped_count;
    logic                 reads_dropped_count;
    logic [1:0]           slices_discarded_count;
    logic [15:0]          packets_dropped;
    logic [15:0]          reads_dropped;
    logic [15:0]          slices_discarded;
    logic [16:0]          slices_discarded_sum;
    logic                 clock_enable;
    logic                 gated_clock;

    // header fields
    assign header_operation = packet_data[47:44];
    assign header_target    = packet_data[43:40];
    assign header_address   = packet_data[11:0];
    assign header_lane      = header_target < 4'(NUM_LANES);
    assign header_write     = (header_operation == OPERATION_WRITE) & (header_lane | (header_target == TARGET_CHIP) | (header_target == TARGET_ALL));
    assign header_read      = (header_operation == OPERATION_READ) & (header_lane | (header_target == TARGET_LIST) | (header_target == TARGET_SPY) | (header_target == TARGET_CHIP));
    assign start_write      = packet_valid & packet_header & header_write;
    assign start_read       = packet_valid & packet_header & header_read & ~read_outstanding;
    assign write_word       = packet_valid & ~packet_header & write_active;

    // lane accesses on the configuration bus
    assign write_lane_target = (write_target < 4'(NUM_LANES)) | (write_target == TARGET_ALL);
    assign bus_write         = write_word & write_lane_target & (write_address[11:9] == 3'd0);
    assign bus_read          = start_read & header_lane & (header_address[11:9] == 3'd0);

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_select
        assign lane_one_hot[lane] = header_target == 4'(lane);
    end

    // read sources
    always_comb begin
        lane_data = '0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            lane_data = lane_data | lane_read_data[lane*48 +: 48];
        end
    end

    always_comb begin
        case (header_address)
            12'h000: chip_data = IDENTITY;
            12'h001: chip_data = {44'd0, spy_state, spy_request};
            12'h002: chip_data = {slices_discarded, reads_dropped, packets_dropped};
            12'h003: chip_data = {16'd0, lists_sent};
            12'h004: chip_data = {47'd0, bist_ended};
            default: chip_data = '0;
        endcase
    end

    assign source_valid = (|lane_read_valid) | list_read_valid | spy_read_valid;

    always_comb begin
        source_data = {16'd0, lane_data};
        if (list_read_valid) begin
            source_data = list_read_data;
        end
        if (spy_read_valid) begin
            source_data = spy_read_data;
        end
    end

    // reads that need no access are answered at once
    assign read_now = start_read & ~bus_read & ~((header_target == TARGET_LIST) & (header_address < 12'd255)) & ~((header_target == TARGET_SPY) & (header_address < 12'd1024));

    // counts
    assign packets_dropped_count  = packet_dropped | (packet_valid & packet_header & ~header_write & ~header_read);
    assign reads_dropped_count    = packet_valid & packet_header & header_read & read_outstanding;
    assign slices_discarded_count = {1'b0, slice_discarded} + {1'b0, slice_refused};
    assign slices_discarded_sum   = {1'b0, slices_discarded} + {15'd0, slices_discarded_count};

    // asleep between packets
    assign clock_enable = packet_valid | packet_abort | packet_dropped | slice_discarded | slice_refused | readback_done | bist_done | config_write | read_waiting;

    clock_gate u_clock_gate (
        .clock      (clock),
        .enable     (clock_enable),
        .test_enable(scan_en),
        .gated_clock(gated_clock)
    );

    // write packets
    always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            write_active    <= 1'b0;
            write_target    <= '0;
            write_remaining <= '0;
            write_address   <= '0;
            spy_request     <= '0;
        end else begin
            if (start_write) begin
                write_active    <= 1'b1;
                write_target    <= header_target;
                write_remaining <= packet_data[39:36];
                write_address   <= header_address;
            end else if (packet_abort || (packet_valid && packet_header)) begin
                write_active <= 1'b0;
            end else if (write_word) begin
                write_active    <= write_remaining != 4'd0;
                write_remaining <= write_remaining - 4'd1;
                write_address   <= write_address + 12'd1;
            end
            if (spy_write) begin
                spy_request <= packet_data[1:0];
            end
        end
    end

    // the spy buffer takes a new state in the cycle of its write, so the next first word meets it
    assign spy_write         = write_word & (write_target == TARGET_CHIP) & (write_address == 12'h001);
    assign spy_state_request = spy_write ? packet_data[1:0] : spy_request;

    // configuration bus, one word a cycle
    // The lanes are selected from the header on, and a written word wakes them in its own cycle, so their gates are
    // open for the strobe in the next. A read wakes them for the two cycles of its address and strobe, and its
    // select, address and wake hold until its strobe because the next header waits one cycle in the FIFO (bus_read).
    always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            config_select  <= '0;
            config_address <= '0;
            config_data    <= '0;
            bus_loaded     <= 1'b0;
            read_wake      <= 1'b0;
            config_write   <= 1'b0;
            config_read    <= 1'b0;
        end else begin
            if (start_write || bus_read) begin
                config_select <= (header_target == TARGET_ALL) ? '1 : lane_one_hot;
            end
            if (bus_write) begin
                config_address <= write_address[8:0];
                config_data    <= packet_data;
            end else if (bus_read) begin
                config_address <= header_address[8:0];
            end
            bus_loaded   <= bus_read;
            read_wake    <= bus_read | bus_loaded;
            config_write <= bus_write;
            config_read  <= bus_loaded;
        end
    end

    assign config_wake = bus_write | read_wake;

    // reads and the readback register
    always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            read_outstanding  <= 1'b0;
            read_waiting      <= 1'b0;
            list_read_request <= 1'b0;
            spy_read_request  <= 1'b0;
            readback_ready    <= 1'b0;
            readback_address  <= '0;
            readback_data     <= '0;
        end else begin
            list_read_request <= start_read & (header_target == TARGET_LIST) & (header_address < 12'd255);
            spy_read_request  <= start_read & (header_target == TARGET_SPY) & (header_address < 12'd1024);
            if (start_read) begin
                read_outstanding <= 1'b1;
                read_waiting     <= ~read_now;
                readback_address <= header_address;
            end else if (readback_done) begin
                read_outstanding <= 1'b0;
            end
            if (read_now) begin
                readback_ready <= 1'b1;
                readback_data  <= (header_target == TARGET_CHIP) ? {16'd0, chip_data} : '0;
            end else if (read_waiting && source_valid) begin
                read_waiting   <= 1'b0;
                readback_ready <= 1'b1;
                readback_data  <= source_data;
            end else if (readback_done) begin
                readback_ready <= 1'b0;
            end
        end
    end

    assign list_read_address = readback_address[7:0];
    assign spy_read_address  = readback_address[9:0];

    // set by the end of a memory test, which clears every sram
    always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            bist_ended <= 1'b0;
        end else if (bist_done) begin
            bist_ended <= 1'b1;
        end
    end

    // counters, each stopping at its top
    always_ff @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
            packets_dropped  <= '0;
            reads_dropped    <= '0;
            slices_discarded <= '0;
        end else begin
            if (packets_dropped_count && packets_dropped != 16'hFFFF) begin
                packets_dropped <= packets_dropped + 16'd1;
            end
            if (reads_dropped_count && reads_dropped != 16'hFFFF) begin
                reads_dropped <= reads_dropped + 16'd1;
            end
            slices_discarded <= slices_discarded_sum[16] ? 16'hFFFF : slices_discarded_sum[15:0];
        end
    end

    assign packet_busy = write_active | config_write | read_waiting;

endmodule
