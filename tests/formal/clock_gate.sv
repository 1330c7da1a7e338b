module clock_gate (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    logic enable_latched;

    // latch open while the clock is low
    always_latch begin
        if (!clock) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gated_clock = clock & enable_latched;

endmodule

module clock_gate_open (
    input  logic clock,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clock
);

    assign gated_clock = clock;

endmodule
