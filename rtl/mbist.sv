module mbist #(
    parameter int NUM_LANES = 10
) (
    input  logic                 clock,
    input  logic                 reset_n,
    input  logic                 scan_en,
    input  logic                 start,
    output logic                 request,
    input  logic                 grant,
    output logic                 running,
    output logic                 done,
    output logic                 fail_any,
    input  logic [NUM_LANES+4:0] fails,
    output logic [14:0]          bist_bus,
    output logic                 bist_done,
    output logic [19:0]          status
);

    localparam int SRAM_COUNT = NUM_LANES + 5;

    localparam logic [2:0] IDLE   = 3'd0;
    localparam logic [2:0] WAIT   = 3'd1;
    localparam logic [2:0] LEAD   = 3'd2;
    localparam logic [2:0] MARCH  = 3'd3;
    localparam logic [2:0] TRAIL  = 3'd4;
    localparam logic [2:0] SETTLE = 3'd5;

    logic                  start_synchronized;
    logic                  start_previous;
    logic                  start_edge;
    logic                  busy;
    logic                  finish;
    logic                  sequencer_clock;
    logic [2:0]            phase;
    logic [2:0]            element;
    logic [7:0]            count;
    logic                  second;
    logic                  single;
    logic                  write_access;
    logic                  descending;
    logic [14:0]           bus_next;
    logic [SRAM_COUNT-1:0] fail_bits;
    logic [16:0]           fail_field;

    // start from the tap clock domain
    synchronizer #(
        .WIDTH      (1),
        .RESET_VALUE(1'b1)
    ) u_start_synchronizer (
        .clock   (clock),
        .reset_n (reset_n),
        .data_in (start),
        .data_out(start_synchronized)
    );

    // the edge detector also resets to 1, so a start already high when reset ends is no edge
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            start_previous <= 1'b1;
        end else begin
            start_previous <= start_synchronized;
        end
    end

    assign start_edge = start_synchronized & ~start_previous;

    assign finish = (phase == SETTLE) & count[2];

    // busy and the end pulse stay on the ungated clock. the tap synchronizes busy and done as one pair, so done rises
    // a cycle before busy falls and falls a cycle after busy rises, and the pair never shows neither across a test
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            busy      <= 1'b0;
            bist_done <= 1'b0;
        end else begin
            if (busy) begin
                busy <= ~finish;
            end else begin
                busy <= start_edge;
            end
            bist_done <= finish;
        end
    end

    // sequencer clocked only while busy
    clock_gate u_sequencer_clock_gate (
        .clock      (clock),
        .enable     (busy),
        .test_enable(scan_en),
        .gated_clock(sequencer_clock)
    );

    // march c- operations
    assign single       = (element == 3'd0) | (element == 3'd5);
    assign write_access = (element == 3'd0) | second;
    assign descending   = (element == 3'd3) | (element == 3'd4);

    always_comb begin
        bus_next = '0;
        if ((phase == LEAD) || (phase == TRAIL)) begin
            bus_next[14] = 1'b1;
        end else if (phase == MARCH) begin
            bus_next[14]  = 1'b1;
            bus_next[13]  = 1'b1;
            bus_next[12]  = write_access;
            bus_next[11]  = ~write_access;
            bus_next[10]  = element[0];
            bus_next[9]   = ~write_access;
            bus_next[8]   = ~element[0];
            bus_next[7:0] = descending ? ~count : count;
        end
    end

    // phases of a test
    always_ff @(posedge sequencer_clock or negedge reset_n) begin
        if (!reset_n) begin
            phase     <= IDLE;
            element   <= '0;
            count     <= '0;
            second    <= 1'b0;
            request   <= 1'b0;
            running   <= 1'b0;
            bist_bus  <= '0;
            done      <= 1'b0;
            fail_any  <= 1'b0;
            fail_bits <= '0;
        end else begin
            bist_bus <= bus_next;
            case (phase)
                IDLE: begin
                    // the gate opens only once busy is set, so this is a new start
                    phase     <= WAIT;
                    request   <= 1'b1;
                    done      <= 1'b0;
                    fail_any  <= 1'b0;
                    fail_bits <= '0;
                end
                WAIT: begin
                    if (grant) begin
                        phase   <= LEAD;
                        request <= 1'b0;
                        running <= 1'b1;
                        count   <= '0;
                    end
                end
                LEAD: begin
                    count <= count + 8'd1;
                    if (count[1:0] == 2'd3) begin
                        phase   <= MARCH;
                        count   <= '0;
                        element <= '0;
                        second  <= 1'b0;
                    end
                end
                MARCH: begin
                    if (single || second) begin
                        second <= 1'b0;
                        count  <= count + 8'd1;
                        if (count == 8'd255) begin
                            element <= element + 3'd1;
                            if (element == 3'd5) begin
                                phase <= TRAIL;
                            end
                        end
                    end else begin
                        second <= 1'b1;
                    end
                end
                TRAIL: begin
                    count <= count + 8'd1;
                    if (count[1:0] == 2'd3) begin
                        phase <= SETTLE;
                        count <= '0;
                    end
                end
                default: begin
                    // settle, load the status, then end a cycle later
                    count <= count + 8'd1;
                    if (count[1:0] == 2'd3) begin
                        done      <= 1'b1;
                        fail_any  <= |fails;
                        fail_bits <= fails;
                    end
                    if (finish) begin
                        phase   <= IDLE;
                        running <= 1'b0;
                    end
                end
            endcase
        end
    end

    // status to the tap
    assign fail_field = 17'(fail_bits);

    assign status = {fail_field, fail_any, busy, done};

endmodule
