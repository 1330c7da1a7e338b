module tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    output logic        mbist_start,
    input  logic [19:0] mbist_status
);

    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam logic [3:0] SELECT_DR        = 4'd2;
    localparam logic [3:0] CAPTURE_DR       = 4'd3;
    localparam logic [3:0] SHIFT_DR         = 4'd4;
    localparam logic [3:0] EXIT1_DR         = 4'd5;
    localparam logic [3:0] PAUSE_DR         = 4'd6;
    localparam logic [3:0] EXIT2_DR         = 4'd7;
    localparam logic [3:0] UPDATE_DR        = 4'd8;
    localparam logic [3:0] SELECT_IR        = 4'd9;
    localparam logic [3:0] CAPTURE_IR       = 4'd10;
    localparam logic [3:0] SHIFT_IR         = 4'd11;
    localparam logic [3:0] EXIT1_IR         = 4'd12;
    localparam logic [3:0] PAUSE_IR         = 4'd13;
    localparam logic [3:0] EXIT2_IR         = 4'd14;
    localparam logic [3:0] UPDATE_IR        = 4'd15;

    localparam logic [3:0] IDCODE        = 4'b0001;
    localparam logic [3:0] MBIST_CONTROL = 4'b0100;
    localparam logic [3:0] MBIST_STATUS  = 4'b0101;

    localparam logic [31:0] IDCODE_VALUE = 32'h17CA_1001;

    logic [3:0]  tap_state;
    logic [3:0]  tap_state_next;
    logic [3:0]  instruction_shift;
    logic [3:0]  instruction;
    logic [31:0] data_shift;
    logic [1:0]  status_synchronized;
    logic        status_done;
    logic        status_running;
    logic [17:0] fail_capture;
    logic [19:0] status_view;

    // 1149.1 controller
    always_comb begin
        case (tap_state)
            TEST_LOGIC_RESET: tap_state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    tap_state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        tap_state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       tap_state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         tap_state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         tap_state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         tap_state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         tap_state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        tap_state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        tap_state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       tap_state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         tap_state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         tap_state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         tap_state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         tap_state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          tap_state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tap_state <= TEST_LOGIC_RESET;
        end else begin
            tap_state <= tap_state_next;
        end
    end

    // instruction register
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= IDCODE;
            instruction       <= IDCODE;
        end else begin
            if (tap_state == CAPTURE_IR) begin
                instruction_shift <= 4'b0001;
            end else if (tap_state == SHIFT_IR) begin
                instruction_shift <= {tdi, instruction_shift[3:1]};
            end
            if (tap_state == TEST_LOGIC_RESET) begin
                instruction <= IDCODE;
            end else if (tap_state == UPDATE_IR) begin
                instruction <= instruction_shift;
            end
        end
    end

    // busy and done cross as one pair through a two-flop synchronizer. mbist changes them a core cycle apart and
    // never has both low from a start to the end of its test, so done reads as set whenever it is seen and running
    // is busy alone. the fail bits are taken straight from mbist_status while the synchronized done is 0, so the
    // last load is at the edge where it rises, after mbist set them, and they stay still until the next start
    synchronizer #(
        .WIDTH      (2),
        .RESET_VALUE(2'b00)
    ) u_status_synchronizer (
        .clock   (tck),
        .reset_n (trst_n),
        .data_in (mbist_status[1:0]),
        .data_out(status_synchronized)
    );

    assign status_done    = status_synchronized[0];
    assign status_running = status_synchronized[1] & ~status_synchronized[0];

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            fail_capture <= '0;
        end else if (!status_done) begin
            fail_capture <= mbist_status[19:2];
        end
    end

    assign status_view = {status_done ? fail_capture : 18'd0, status_running, status_done};

    // data registers share one shift register
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= '0;
        end else begin
            if (tap_state == CAPTURE_DR) begin
                case (instruction)
                    IDCODE:        data_shift <= IDCODE_VALUE;
                    MBIST_CONTROL: data_shift <= {31'd0, mbist_start};
                    MBIST_STATUS:  data_shift <= {12'd0, status_view};
                    default:       data_shift <= '0;
                endcase
            end else if (tap_state == SHIFT_DR) begin
                case (instruction)
                    IDCODE:       data_shift <= {tdi, data_shift[31:1]};
                    MBIST_STATUS: data_shift[19:0] <= {tdi, data_shift[19:1]};
                    default:      data_shift[0] <= tdi;
                endcase
            end
        end
    end

    // tdo changes on the falling edge of tck
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (tap_state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else begin
            tdo <= data_shift[0];
        end
    end

    // start bit, latched on the falling edge of tck in Update-DR as IEEE 1149.1 has it, so the request stands even
    // if tck stops low there. Test-Logic-Reset leaves it, tap_trst_n clears it
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_start <= 1'b0;
        end else if ((tap_state == UPDATE_DR) && (instruction == MBIST_CONTROL)) begin
            mbist_start <= data_shift[0];
        end
    end

endmodule
